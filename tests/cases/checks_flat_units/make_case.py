#!/usr/bin/env python3
"""Generate a bad input for the flat timing check's units guard: the top's
effective SDC from its sign-off run with every clock period written in ps,
as an SDC in the project's own units would give it, while the check reads
the file in ns."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the sign-off's effective SDC of the top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        text = handle.read()
    changed, count = re.subn(r"(create_clock .*?-period )([0-9.]+)",
                             lambda match: match.group(1) + "%.6f" % (1000.0 * float(match.group(2))), text)
    if count == 0:
        raise SystemExit("no create_clock with a period in %s" % arguments.sdc)
    with open(arguments.output, "w") as handle:
        handle.write(changed)
    print("generated %s: %d clock periods written in ps" % (arguments.output, count))


if __name__ == "__main__":
    main()
