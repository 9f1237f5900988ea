#!/bin/sh
# Run the RTL in lockstep with the RTL of a base commit and compare every output port in every cycle
# Usage: tests/run_lockstep.sh [RTL_DIR]
# Settings: LOCKSTEP_BASE, LOCKSTEP_BEAMS, LOCKSTEP_SEEDS, LOCKSTEP_CYCLES, LOCKSTEP_WORK
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
base=${LOCKSTEP_BASE:-6f2bbc1}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4 5 6 7 8}
cycles=${LOCKSTEP_CYCLES:-150000}
beams=${LOCKSTEP_BEAMS:-16}
work=${LOCKSTEP_WORK:-build/tb/lockstep}
mkdir -p $work/base

# Take the base RTL from git, every module renamed with a base_ prefix
git rev-parse --verify -q "$base^{commit}" >/dev/null || { echo "lockstep: no commit $base"; exit 1; }
rm -f $work/base/*.sv
for file in $(git ls-tree --name-only "$base" rtl/ | grep '\.sv$'); do
    git show "$base:$file" | sed -E 's/\b(bdp_[a-z_]+|ouzel_bdp)\b/base_\1/g' > $work/base/$(basename $file)
done
echo "lockstep: $rtl against $(git rev-parse --short "$base") ($(ls $work/base | wc -l) files)"

# Run-time copies of the kit's SRAM model, quiet, and a behavioural clock gate
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > $work/sram.v
cat > $work/clock_gate.v <<'MODEL'
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

echo "lockstep: building at $beams beams"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lockstep_tb -GBEAMS=$beams -Mdir $work/obj -o lockstep_tb \
    $work/sram.v $work/clock_gate.v $rtl/*.sv $work/base/*.sv tests/lockstep_tb.sv > $work/build.log 2>&1 || {
    echo "lockstep: build failed, see $work/build.log"
    exit 1
}

# Zero start for every seed, then one random start. The random start can
# meet the bank assertion before the first reset acts, so its errors do
# not stop that run.
status=0
for seed in $seeds; do
    $work/obj/lockstep_tb +seed=$seed +cycles=$cycles > $work/seed$seed.log 2>&1 || true
    grep -v "WARNING: Writing and reading" $work/seed$seed.log | grep "^lockstep\|MISMATCH\|LOCKSTEP\|^ " | head -40
    grep -q "^LOCKSTEP PASS seed $seed" $work/seed$seed.log || status=1
done
seed=$(echo $seeds | cut -d' ' -f1)
$work/obj/lockstep_tb +seed=$seed +cycles=$cycles +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+100 \
    > $work/random$seed.log 2>&1 || true
grep "^lockstep\|MISMATCH\|LOCKSTEP\|^ " $work/random$seed.log | head -40
grep -q "^LOCKSTEP PASS seed $seed" $work/random$seed.log || status=1
exit $status
