#!/usr/bin/env bash
# =============================================================================
# probe_m6_capacity.sh
# Cases of the M6 capacity probe over one slice
# =============================================================================
set -u
cd "$(dirname "$0")/.."

export PROBE_BUILD=${PROBE_BUILD:-build/m6_probe}
export PROBE_SLICE_DB=${PROBE_SLICE_DB:-build/wcb_slice/pdn.odb}
export PROBE_SLICE_LIB=${PROBE_SLICE_LIB:-build/wcb_slice_views/wcb_slice_SS.lib}
export NUM_THREADS=4
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
mkdir -p "$PROBE_BUILD"

# A case that fails stops the probe with the end of its log
run_case() {
    local name=$1
    shift
    echo "probe: $name"
    if ! env PROBE_CASE="$name" "$@" $openroad scripts/probe_m6_capacity.tcl > "$PROBE_BUILD/$name.log" 2>&1; then
        tail -n 20 "$PROBE_BUILD/$name.log"
        exit 1
    fi
}

# A summary line that is missing from a log fails the probe
pick() {
    local name=$1 pattern=$2
    local line
    line=$(grep -E -m 1 "$pattern" "$PROBE_BUILD/$name.log")
    if [[ -z $line ]]; then
        echo "probe: no line matching '$pattern' in $PROBE_BUILD/$name.log"
        exit 1
    fi
    echo "$line"
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
run_case abstract PROBE_STEP=abstract

capacity_cases=(bloat bloat_grid plain plain_grid blockage blockage_grid swap swap_grid adjust)
run_case bloat         PROBE_ABSTRACT=bloat
run_case bloat_grid    PROBE_ABSTRACT=bloat PROBE_GRID=1
run_case plain         PROBE_ABSTRACT=plain
run_case plain_grid    PROBE_ABSTRACT=plain PROBE_GRID=1
run_case blockage      PROBE_M5=blockage
run_case blockage_grid PROBE_M5=blockage PROBE_GRID=1
run_case swap          PROBE_M5=swap
run_case swap_grid     PROBE_M5=swap PROBE_GRID=1
run_case adjust        PROBE_M6_ADJUST=1

route_cases=(bloat_route bloat_grid_route blockage_route blockage_grid_route swap_route swap_grid_route)
run_case bloat_route         PROBE_DETAILED=1
run_case bloat_grid_route    PROBE_GRID=1 PROBE_DETAILED=1
run_case blockage_route      PROBE_M5=blockage PROBE_DETAILED=1
run_case blockage_grid_route PROBE_M5=blockage PROBE_GRID=1 PROBE_DETAILED=1
run_case swap_route          PROBE_M5=swap PROBE_DETAILED=1
run_case swap_grid_route     PROBE_M5=swap PROBE_GRID=1 PROBE_DETAILED=1

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
summary=$PROBE_BUILD/summary.txt
{
    echo "M6 and M5 capacity per gcell (mean min median max), over the slice | outside it"
    for name in "${capacity_cases[@]}"; do
        m6=$(pick "$name" '^M6 +[0-9]+\.[0-9]+ +[0-9]+ ') || exit 1
        m5=$(pick "$name" '^M5 +[0-9]+\.[0-9]+ +[0-9]+ ') || exit 1
        resources=$(pick "$name" '^M6 +Horizontal ') || exit 1
        printf '%-14s %s\n%-14s %s\n%-14s %s\n' "$name" "$m6" "" "$m5" "" "$resources"
    done
    echo
    echo "Detailed route of 48 crossing nets and 48 slice pin nets"
    for name in "${route_cases[@]}"; do
        crossing=$(pick "$name" '^crossing nets: [0-9]+ of') || exit 1
        pins=$(pick "$name" '^slice pin nets:') || exit 1
        violations=$(pick "$name" '^detailed-route violations:') || exit 1
        printf '%-20s %s\n%-20s %s\n%-20s %s\n' "$name" "$crossing" "" "$pins" "" "$violations"
    done
    echo
    echo "Swap to the route view and back"
    for name in swap swap_grid; do
        centre=$(pick "$name" '^M6 tracks left at the slice centre:') || exit 1
        repair=$(pick "$name" '^repair after the swap back:') || exit 1
        printf '%-20s %s\n%-20s %s\n' "$name" "$centre" "" "$repair"
    done
    for name in swap_route swap_grid_route; do
        master=$(pick "$name" '^slice master at detailed routing: wcb_slice$') || exit 1
        slack=$(pick "$name" '^worst slack \(ns\):') || exit 1
        printf '%-20s %s\n%-20s %s\n' "$name" "$master" "" "$slack"
    done
} > "$summary"
cat "$summary"
