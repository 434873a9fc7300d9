#!/usr/bin/env python3
"""Write the clock check's bad input: a SPEF whose capacitances are all twenty times too large."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

scaled = False
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
        if match and not scaled:
            line = f"*C_UNIT {float(match.group(1)) * 20:g} {match.group(2)}\n"
            scaled = True
        target.write(line)
if not scaled:
    sys.exit(f"no *C_UNIT line in {args.spef}")
print(f"generated {args.output} from {args.spef}, every capacitance twenty times too large")
