#!/bin/bash
# Timing gap driver

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
export GAP_ROOT=$root
export GAP_RESULTS=${GAP_RESULTS:-$root/build/flow/results/sky130hd/ouzel_bdp/base}
export GAP_SPEF=${GAP_SPEF:-$root/build/signoff/ouzel_bdp/parasitics/ss_100C_1v60.spef}
export GAP_VIEWS=${GAP_VIEWS:-$root/build/flow/views}
export GAP_OUT=${GAP_OUT:-$root/build/timing_gap}
export GAP_RULES=${GAP_RULES:-$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
mkdir -p "$GAP_OUT"

stage() {
    echo "timing_gap: $1 stage, log in $GAP_OUT/$1.log"
    GAP_STAGE=$1 openroad -no_init -exit -threads "$2" "$root/scripts/timing_gap.tcl" >"$GAP_OUT/$1.log" 2>&1
    local status=$?
    grep '^timing_gap:' "$GAP_OUT/$1.log"
    if [ $status -ne 0 ] || ! grep -q "^timing_gap: $1 written" "$GAP_OUT/$1.log"; then
        echo "timing_gap: FAIL, $1 stage stopped (status $status)"
        tail -5 "$GAP_OUT/$1.log"
        return 1
    fi
}

# Start a fresh set of stage tables
if [ "${GAP_REPORT_ONLY:-0}" != 1 ]; then
    rm -f "$GAP_OUT"/{targets,routed,grt,cts}.tsv "$GAP_OUT/timing_gap.rst"

    # Choose the paths on the routed layout, then time them on both estimates
    stage routed 2 || exit 1
    stage grt 1 &
    grt=$!
    stage cts 1 &
    cts=$!
    status=0
    wait $grt || status=1
    wait $cts || status=1
    [ $status -eq 0 ] || exit 1
fi

GAP_STAGE=report tclsh "$root/scripts/timing_gap.tcl"
