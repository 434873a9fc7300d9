#!/bin/sh
# Run the slice through placement with one SDC line that names nothing, in a
# scratch build folder, and expect the placement check to fail.
# usage: make_case.sh ROOT SCRATCH
set -u
root=$1
scratch=$2

rm -rf "$scratch"
mkdir -p "$scratch/build/mie_slice/synth" "$scratch/constraints"
cp "$root/build/mie_slice/synth/mie_slice.v" "$scratch/build/mie_slice/synth/" || exit 1
cp "$root"/constraints/*.sdc "$scratch/constraints/" || exit 1
printf '\n# names no pin of the slice\nset_false_path -to [get_pins u_no_such_block.state_reg/D]\n' \
  >> "$scratch/constraints/mie_slice.func.sdc"

if make -C "$root" check-mie_slice FLOW_BUILD_ROOT="$scratch/build" \
     FLOW_SDC_DIR="$scratch/constraints" > "$scratch/run.log" 2>&1; then
  echo "the placement check passed an SDC line that names nothing"
  exit 1
fi
if ! grep -q "FAIL: a constraint of mie_slice matches nothing" "$scratch/run.log"; then
  echo "the placement check failed for another reason, see $scratch/run.log"
  exit 1
fi
echo "the placement check rejected the SDC line that names nothing, as it must"
