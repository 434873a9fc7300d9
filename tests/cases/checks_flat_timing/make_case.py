#!/usr/bin/env python3
"""Generate the flat timing check's bad input: the synthesized netlists of
every level, and parasitics that were never extracted."""

import argparse
import os

LEVELS = ["mie_top", "mie_slice", "mie_version"]
COPIES = {"mie_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "mie_version": ["u_version"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the build folder")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    netlists = [os.path.join(arguments.root, level, "synth", level + ".v") for level in LEVELS]
    unextracted = os.path.join(os.path.abspath(arguments.output), "not_extracted")
    parasitics = [os.path.join(unextracted, "mie_top.spef")]
    for level, copies in COPIES.items():
        parasitics += ["%s=%s" % (copy, os.path.join(unextracted, level + ".spef")) for copy in copies]
    for name, items in (("netlists.txt", netlists), ("parasitics.txt", parasitics)):
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write(" ".join(items) + "\n")
    print("generated %s: synthesized netlists, no parasitics" % arguments.output)


if __name__ == "__main__":
    main()
