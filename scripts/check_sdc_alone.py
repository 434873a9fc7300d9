#!/usr/bin/env python3
"""Check that each SDC stands alone: it sources no file and calls no helper procedure."""

import argparse
import re
import sys

# commands that an SDC for chip integration may hold
ALLOWED = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "current_design", "set_units", "set_max_time_borrow", "set_sense",
    "set_ideal_network", "set_propagated_clock", "group_path", "set_clock_sense",
}


def problems(path):
    found = []
    command = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not command and (not stripped or stripped.startswith("#")):
                continue
            command += " " + stripped.rstrip("\\")
            if stripped.endswith("\\"):
                continue
            words = command.split()
            command = ""
            name = words[0]
            if name not in ALLOWED:
                found.append(f"line {number}: {name}")
            if re.search(r"\[\s*(at_mean_arrival|mean_clock_arrival|source)\b", " ".join(words)):
                found.append(f"line {number}: calls a helper")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.sdc:
        try:
            found = problems(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            status = 1
            continue
        if found:
            print(f"FAIL {path}: does not stand alone, {len(found)} lines: " + ", ".join(found[:5]))
            status = 1
        else:
            print(f"PASS {path}: stands alone")
    return status


if __name__ == "__main__":
    sys.exit(main())
