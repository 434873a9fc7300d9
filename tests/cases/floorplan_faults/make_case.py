#!/usr/bin/env python3
"""Make a faulty copy of the slice's placed DEF and check that the floorplan
check rejects it: the SRAM is turned to MX and deal_data[0] is moved to the
west edge."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")


def break_def(text):
    # turn the SRAM: R0 is N in DEF, MX is FS
    text, turned = re.subn(r"(- \S+ fakeram7_64x256 \+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) )N ;",
                           r"\1FS ;", text)
    # move one data pin onto the west edge
    pattern = re.compile(r"(- deal_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\S+)",
                         re.S)
    text, moved = pattern.subn(lambda match: match.group(1) + "42" + match.group(3) + match.group(4),
                               text, count=1)
    if turned != 1 or moved != 1:
        sys.exit("could not apply the faults (turned %d, moved %d)" % (turned, moved))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the slice's placed DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, help="folder for the faulty DEF")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = break_def(handle.read())
    os.makedirs(arguments.output, exist_ok=True)
    bad_def = os.path.join(arguments.output, "turned_macro_moved_pin.def")
    with open(bad_def, "w") as handle:
        handle.write(text)

    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
                             "--level", "mie_slice", "--root", ROOT, "--def", bad_def,
                             "--netlist", arguments.netlist],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    expected = ["macro u_store.u_sram.u_macro is turned to MX",
                "pin deal_data[0] on the west edge, not east"]
    missing = [line for line in expected if line not in result.stdout]
    if result.returncode == 0 or missing:
        print("the floorplan check let the faulty DEF pass (missing: %s)" % missing)
        return 1
    print("the floorplan check rejected the faulty DEF, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
