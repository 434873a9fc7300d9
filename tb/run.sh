#!/bin/sh
# Build the testbench and run every entry of its runs.txt in Verilator and in the four-state simulator
#
# Usage, from anywhere: tb/run.sh [--rtl DIR] [--bench DIR] [--build DIR] [verilator|four-state|all] [PATTERN]
# The folders are relative to the repository root and default to rtl, tb and build/tb.
# The four-state simulator command comes from tools/simulator.env (FOUR_STATE_SIM and
# FOUR_STATE_RANDOM_START), or from the environment.

set -u
cd "$(dirname "$0")/.."

rtl=rtl
bench=tb
build=build/tb
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)   rtl=$2; shift 2 ;;
        --bench) bench=$2; shift 2 ;;
        --build) build=$2; shift 2 ;;
        *)       break ;;
    esac
done

mode=${1:-all}
pattern=${2:-}
period_ns=1.0
mkdir -p "$build/logs"

for folder in "$rtl/common" "$rtl/slice" "$rtl/version" "$rtl/top"; do
    if [ ! -d "$folder" ]; then
        echo "FAIL  no RTL folder $folder"
        exit 1
    fi
done
if [ ! -f "$bench/runs.txt" ]; then
    echo "FAIL  no $bench/runs.txt"
    exit 1
fi

# The include path keeps mie_tb_tests.svh from the same bench as mie_tb.sv.
files="$build/files.f"
{
    echo "+incdir+$bench"
    for name in mie_tb_pkg mie_axi_master mie_table_memory mie_mc_agent mie_xbar_checker mie_tb; do
        echo "$bench/$name.sv"
    done
    ls "$rtl"/common/*.v "$rtl"/slice/*.v "$rtl"/version/*.v "$rtl"/top/*.v sim/models/*.v
} > "$files"

if [ -f tools/simulator.env ]; then
    . tools/simulator.env
fi

failures=0
results="$build/results.txt"
: > "$results"

# Every run gets +response_trace. A bench that traces prints TRACE lines to its log,
# which are replayed through the reference model by the bench's check_trace.py, and
# that verdict joins the run's.
replay() {
    log=$1
    trace=$2
    sed -n 's/^TRACE //p' "$log" > "$trace"
    if [ ! -s "$trace" ]; then
        rm -f "$trace"
        return 0
    fi
    python3 -B "$bench/check_trace.py" "$trace" > "$trace.log" 2>&1
}

# A run passes when its last line of its own is BENCH PASS, nothing reports an error
# and a response trace, if any, agrees with the reference model.
judge() {
    log=$1
    label=$2
    replayed=$4
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && [ "$replayed" -eq 0 ] &&
            ! grep -q -e 'BENCH FAIL' -e '^%Error' -e '^ERROR' -e 'Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failures=$((failures + 1))
    fi
    figures=$(grep -h '^FIGURE' "$log" "${log%.log}.trace.log" 2>/dev/null | tr '\n' ' ')
    printf '%-5s %-12s %s %s\n' "$verdict" "$label" "$3" "$figures" | tee -a "$results"
}

run_verilator() {
    if ! verilator --binary --timing -j 2 -Wno-fatal --top-module mie_tb -f "$files" \
            --Mdir "$build/verilator" > "$build/logs/verilator_build.log" 2>&1; then
        echo "FAIL  verilator    build, see $build/logs/verilator_build.log" | tee -a "$results"
        failures=$((failures + 1))
        return
    fi
    while read -r args; do
        [ -z "$args" ] && continue
        case "$args" in *"$pattern"*) ;; *) continue ;; esac
        name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
        log="$build/logs/verilator_$name.log"
        trace="$build/logs/verilator_$name.trace"
        rm -f "$trace" "$trace.log"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 60 "$build/verilator/Vmie_tb" $args +period_ns=$period_ns +response_trace > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        replay "$log" "$trace"
        judge "$log" verilator "$args (${seconds%???????} s)" $?
    done < "$bench/runs.txt"
}

run_four_state() {
    if [ -z "${FOUR_STATE_SIM:-}" ]; then
        echo "FAIL  four-state   no simulator command: set FOUR_STATE_SIM or add tools/simulator.env" | tee -a "$results"
        failures=$((failures + 1))
        return
    fi
    seed=1
    while read -r args; do
        [ -z "$args" ] && continue
        case "$args" in *"$pattern"*) ;; *) continue ;; esac
        name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
        log="$build/logs/four_state_$name.log"
        trace="$build/logs/four_state_$name.trace"
        rm -f "$trace" "$trace.log"
        extra=""
        case "$args" in *rand+reset*) extra=$(echo "${FOUR_STATE_RANDOM_START:-}" | sed "s/SEED/$seed/g") ;; esac
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        timeout 600 $FOUR_STATE_SIM -f "$files" --top mie_tb --seed $seed $extra $args +period_ns=$period_ns \
            +response_trace > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        replay "$log" "$trace"
        judge "$log" four-state "$args (${seconds%???????} s)" $?
        seed=$((seed + 1))
    done < "$bench/runs.txt"
}

case "$mode" in
    verilator)  run_verilator ;;
    four-state) run_four_state ;;
    all)        run_verilator; run_four_state ;;
    *)          echo "usage: tb/run.sh [--rtl DIR] [--bench DIR] [--build DIR] [verilator|four-state|all] [PATTERN]"; exit 2 ;;
esac

echo "$failures failing runs; results in $results"
[ "$failures" -eq 0 ]
