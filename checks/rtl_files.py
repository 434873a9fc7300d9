#!/usr/bin/env python3
"""RTL files of the top as design.json lists them, under another root if given."""

import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True)
parser.add_argument("--root", help="folder that holds a copy of the RTL")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)
base = arguments.root or os.path.dirname(os.path.abspath(arguments.design))
for path in design["files"]:
    print(os.path.abspath(os.path.join(base, path)))
