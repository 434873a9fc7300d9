#!/bin/bash
# Every check that runs on a landing, with a summary line at the end
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    log=build/ci/$name.log
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$result  $name ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# sign-off verdicts must be PARTIAL or better; FAIL and ERROR exit non-zero
signoff_only() {
    level=$1
    checks=$2
    signoff run -j 8 "signoff/$level.toml" --only "$checks" --out "build/signoff/ci-$level"
}

signoff_early() {
    level=$1
    netlist=$2
    signoff run -j 8 "signoff/$level.toml" --early "$netlist" --out "build/signoff/ci-$level.early"
}

step model-self-test python3 model/mie_model.py
step signoff-mie_top signoff_only mie_top lock,design,bench,coverage,mutants
step signoff-mie_slice signoff_only mie_slice lock,design,bench
step signoff-mie_version signoff_only mie_version lock,design,bench
step bench-own make bench-own BENCH_OWN_MODE=four-state
step synth-mie_slice make synth-mie_slice
step flow-mie_slice make flow-ci
step eqcheck-mie_slice make eqcheck-mie_slice
step scan-shift-mie_slice make check-scan-mie_slice
step vt-share-mie_slice make check-vt-mie_slice
step utilization-mie_slice make check-util-mie_slice
step reset-from-x make check-reset-x
step synth-mie_version make synth-mie_version
step synth-mie_top make synth-mie_top
step early-mie_slice make early-mie_slice
step early-mie_version signoff_early mie_version build/mie_version/synth/mie_version.v
step early-mie_top signoff_early mie_top build/mie_top/synth/mie_top.v

echo
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
