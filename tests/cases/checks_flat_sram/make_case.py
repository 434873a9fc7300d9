#!/usr/bin/env python3
"""Generate a bad input for the flat timing check's SRAM derate: a copy of a
partition's mode SDC whose SRAM cell is renamed to one that the block does
not hold, so that the derate would reach no cell."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="a partition's mode SDC")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        text = handle.read()
    changed, count = re.subn(r"^(set sram_cell )(\S+)", r"\1\2_absent", text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit("expected one 'set sram_cell' line in %s, found %d" % (arguments.sdc, count))
    with open(arguments.output, "w") as handle:
        handle.write(changed)
    print("generated %s: the SRAM cell renamed" % arguments.output)


if __name__ == "__main__":
    main()
