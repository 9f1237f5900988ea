#!/bin/sh
# Compare the beam's overlap stage with release 1.1's over every input
# Usage: tests/run_overlap_exhaustive.sh [RTL_DIR [WORK_DIR]]
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
work=${2:-build/tb/overlap}
mkdir -p $work
rm -f $work/run.log
[ -f "$rtl/bdp_beam.sv" ] || { echo "overlap: no bdp_beam.sv in $rtl"; exit 1; }

base=tests/cases/overlap_base_beam.sv
[ -f "$base" ] || { echo "overlap: no $base"; exit 1; }
echo "overlap: $rtl/bdp_beam.sv against $base"

# Add a behavioural clock gate
cat > $work/clock_gate.v <<'MODEL'
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Build on one thread
echo "overlap: building"
rm -rf $work/obj
verilator --cc --exe --build -j 1 -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module overlap_exhaustive -Mdir $work/obj -o overlap_exhaustive \
    $work/clock_gate.v $rtl/bdp_clock_gate.sv $rtl/bdp_beam.sv $base \
    tests/overlap_exhaustive.sv tests/overlap_exhaustive.cpp > $work/build.log 2>&1 || {
    echo "overlap: build failed, see $work/build.log"
    exit 1
}

# Run and keep the log
echo "overlap: running"
status=0
$work/obj/overlap_exhaustive > $work/run.log 2>&1 || status=$?
cat $work/run.log
grep -q "^OVERLAP PASS" $work/run.log || status=1
exit $status
