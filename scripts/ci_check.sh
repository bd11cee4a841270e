#!/usr/bin/env bash
# =============================================================================
# ci_check.sh
# Checks run on every landing
# =============================================================================
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s)"
        tail -n 40 "$out/$name.log"
    fi
}

# Lock, design and bench
step lock          signoff lock
step top_function  signoff run signoff/wcb_top.toml   --only lock,design,bench,coverage,mutants --out "$out/top_function"   -j "$jobs"
step slice_function signoff run signoff/wcb_slice.toml --only lock,design,bench         --out "$out/slice_function" -j "$jobs"

# Kit update script, with its broken inputs
step kit_update    make kit-update-test

# Top's bump sources against its outline
step ir_sources    tclsh scripts/ir_sources.tcl --check

# Slice flow through global placement
step slice_gpl     make -f flow/Makefile NUM_THREADS="$jobs" slice-gpl
step slice_early   signoff run signoff/wcb_slice.toml --early build/wcb_slice/gpl.odb --out "$out/slice_early" -j "$jobs"
step slice_plan    make -f flow/Makefile check-floorplan-slice

# Top constraints on its synthesized netlist
step top_synth     make -f flow/Makefile NUM_THREADS="$jobs" top-synth
step top_early     signoff run signoff/wcb_top.toml --early build/wcb_top/synth.v --out "$out/top_early" -j "$jobs"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
[ "$failed" -eq 0 ]
