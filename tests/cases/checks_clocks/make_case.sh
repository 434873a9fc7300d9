#!/bin/sh
# Generate the clock check's bad input: a copy of a placed database, which
# has no clock tree yet. usage: make_case.sh DATABASE FOLDER
set -u
mkdir -p "$2" && cp "$1" "$2/placed.odb" || exit 1
echo "generated $2/placed.odb from $1, a placed database without a clock tree"
