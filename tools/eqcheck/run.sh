#!/bin/sh
# Proves the synthesized netlist of a level, or a routed one, equal to its RTL
# sh tools/eqcheck/run.sh LEVEL [SYNTH_DIR]
# Run from the project root by tools/synth.mk, which sets SYNTH_LIBS, SYNTH_RTL,
# SYNTH_BLACKBOXES, SYNTH_PARAMS and SYNTH_THREADS. For a routed netlist,
# EQCHECK_NETLIST names it, EQCHECK_WORK the folder of the run, and
# EQCHECK_REMOVE_PORTS the outputs that are compared on neither side (the scan
# outputs, which the RTL ties low).

set -eu
level=$1

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
synth_dir=$(realpath "${2:-build/$level/synth}")
netlist=${EQCHECK_NETLIST:-$synth_dir/$level.v}
work=${EQCHECK_WORK:-$synth_dir/eqcheck}
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# reference
set --
for box in $SYNTH_BLACKBOXES; do
    set -- "$@" --blackbox "$box"
done
for parameter in ${SYNTH_PARAMS:-}; do
    set -- "$@" -G "$parameter"
done
for port in ${EQCHECK_REMOVE_PORTS:-}; do
    set -- "$@" --remove-port "$port"
done
libs=
for lib in $SYNTH_LIBS; do
    set -- "$@" --lib "$lib"
    libs="$libs${libs:+, }'$lib'"
done
gatesyn ref --top "$level" --threads "$SYNTH_THREADS" "$@" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $SYNTH_RTL > "$work/ref.log" 2>&1

cp "$netlist" "$work/in/$level.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# A removed output stays in the netlist as a wire.
for port in ${EQCHECK_REMOVE_PORTS:-}; do
    python3 - "$work/in/$level.v" "$port" <<'EOF'
import re
import sys
path, port = sys.argv[1:]
with open(path) as handle:
    text = handle.read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [item.strip() for item in header.group(1).split(",") if item.strip() != port]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+%s\s*;" % re.escape(port), "wire %s;" % port, text, count=1)
if count != 1:
    sys.exit("eqcheck: no output %s in %s" % (port, path))
with open(path, "w") as handle:
    handle.write(text)
EOF
done

# An x in the reference (a read past the end of an array, say) may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# clocks and test inputs per level
case $level in
    mie_top)
        clocks="'core_clk', 'xbar_clk'"
        constants="scan_en: 0, test_mode: 0"
        more="control_rule: off"
        ;;
    *)
        clocks="'core_clk'"
        constants="scan_en: 0"
        more=
        ;;
esac

sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$libs|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$clocks|" -e "s|@CONSTANTS@|$constants|" -e "s|@MORE@|$more|" \
    -e "s|@THREADS@|$SYNTH_THREADS|" tools/eqcheck/job.yaml.in > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "eqcheck $level: equivalent" ;;
    1) echo "eqcheck $level: NOT equivalent" ;;
    *) echo "eqcheck $level: no answer (exit $status)" ;;
esac
exit $status
