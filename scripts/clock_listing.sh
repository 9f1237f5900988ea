#!/bin/sh
# Clock tree listing of a build

set -e
if [ $# -ne 2 ]; then
    echo "usage: scripts/clock_listing.sh BUILD OUT (a build folder with sign-off's run, a folder for the tables)"
    exit 1
fi
build=$(cd "$1" && pwd)
out=$2
scripts=$(cd "$(dirname "$0")" && pwd)
results=$build/flow/results/sky130hd/ouzel_bdp/base
parasitics=$build/signoff/ouzel_bdp/parasitics
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Run one session of the listing
session() {
    label=$1
    shift
    echo "clock_listing: session $label"
    if ! env "$@" LIST_VIEWS="$build/flow/views" LIST_OUT="$out/$label" \
        openroad -no_init -threads 1 -exit "$scripts/clock_listing.tcl" > "$out/$label.log" 2>&1; then
        echo "clock_listing: FAIL, session $label, see $out/$label.log"
        return 1
    fi
    grep "^clock_listing:" "$out/$label.log"
}

# Time the routed tree, the global routes and the tree after the trim
# Two one-thread sessions run at a time.
(session routed_slow LIST_ODB="$results/6_final.odb" LIST_CORNER=slow LIST_SPEF="$parasitics/ss_100C_1v60.spef" \
    && session grt_slow LIST_ODB="$results/5_1_grt.odb" LIST_CORNER=slow \
    && session cts_slow LIST_ODB="$results/4_cts.odb" LIST_CORNER=slow) &
first=$!
(session routed_fast LIST_ODB="$results/6_final.odb" LIST_CORNER=fast LIST_SPEF="$parasitics/ff_n40C_1v95.spef" \
    && session grt_flow_slow LIST_ODB="$results/5_1_grt.odb" LIST_CORNER=slow LIST_CLOCK_LAYER_RC=0) &
second=$!
status=0
wait $first || status=1
wait $second || status=1
if [ $status -ne 0 ]; then
    exit 1
fi

# Write the tables
python3 "$scripts/clock_listing.py" --tables "$out" --build "$build" --out "$out/listing.txt"
