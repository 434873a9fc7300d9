#!/bin/sh
# Build root of both revisions whose ECO slice sign-off run has lost its
# netlist, and otherwise links to the real one: usage make_case.sh BUILD_ROOT OUTPUT
set -e
root=$1
output=$2

# The file to leave out must exist in the real build, or the case shows nothing.
if [ ! -f "$root/signoff/mie_slice_eco/layout/final.v" ]; then
  echo "make_case.sh: no $root/signoff/mie_slice_eco/layout/final.v to leave out" >&2
  exit 1
fi

rm -rf "$output"
mkdir -p "$output/signoff/mie_slice_eco"
for entry in mie_slice mie_version mie_top eco; do
  ln -s "$root/$entry" "$output/$entry"
done
for run in "$root"/signoff/*/; do
  run=$(basename "$run")
  [ "$run" = mie_slice_eco ] || ln -s "$root/signoff/$run" "$output/signoff/$run"
done
ln -s "$root/signoff/mie_slice_eco/parasitics" "$output/signoff/mie_slice_eco/parasitics"
echo "left out $root/signoff/mie_slice_eco/layout/final.v in $output"
