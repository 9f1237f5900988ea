#!/bin/sh
# Run the RTL in lockstep with the RTL of a base commit and compare every output port in every cycle
# Usage: tests/run_lockstep.sh [RTL_DIR]
# Settings: LOCKSTEP_BASE, LOCKSTEP_BEAMS, LOCKSTEP_SEEDS, LOCKSTEP_TEST_SEEDS, LOCKSTEP_CYCLES,
#           LOCKSTEP_DIRECTED_CYCLES, LOCKSTEP_RANDOM_START, LOCKSTEP_JOBS, LOCKSTEP_WORK
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
base=${LOCKSTEP_BASE:-997421c}
seeds=${LOCKSTEP_SEEDS-1 2 3 4 5 6 7 8}
test_seeds=${LOCKSTEP_TEST_SEEDS-1 2}
cycles=${LOCKSTEP_CYCLES:-150000}
directed_cycles=${LOCKSTEP_DIRECTED_CYCLES:-30000}
random_start=${LOCKSTEP_RANDOM_START:-1}
jobs=${LOCKSTEP_JOBS:-3}
beams=${LOCKSTEP_BEAMS:-16}
work=${LOCKSTEP_WORK:-build/tb/lockstep}
mkdir -p $work/base
[ -d "$rtl" ] || { echo "lockstep: no RTL folder $rtl"; exit 1; }

# Take the base RTL from git, every module renamed with a base_ prefix
git rev-parse --verify -q "$base^{commit}" >/dev/null || { echo "lockstep: no commit $base"; exit 1; }
rm -f $work/base/*.sv
for file in $(git ls-tree --name-only "$base" rtl/ | grep '\.sv$'); do
    git show "$base:$file" | sed -E 's/\b(bdp_[a-z_]+|ouzel_bdp)\b/base_\1/g' > $work/base/$(basename $file)
done
echo "lockstep: $rtl against $(git rev-parse --short "$base") ($(ls $work/base | wc -l) files)"

# Release 1.1 completes AXI4-Lite transfers whose VALIDs were withdrawn, and
# its spare pick drops words that the current pick serves. The comparison
# therefore excuses beam data that follows a word dropped by one side alone,
# and the underrun bit that such a drop sets in STATUS, and nothing else.
echo "lockstep: both designs take the same rst_n and traffic"
echo "lockstep: release 1.1 has both faults that the RTL mends, so only beam data and the STATUS underrun bit that follow a word dropped by one side alone are excused"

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
rm -f $work/obj/lockstep_tb
verilator --binary --timing -j $jobs --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module lockstep_tb -GBEAMS=$beams -Mdir $work/obj -o lockstep_tb \
    $work/sram.v $work/clock_gate.v $rtl/*.sv $work/base/*.sv model/bdp_model.sv tests/lockstep_tb.sv \
    > $work/build.log 2>&1 || {
    echo "lockstep: build failed, see $work/build.log"
    exit 1
}

# List the cases, one a line: name, seed and plusargs. Random traffic runs
# from a zero start in functional and in test mode. The directed cases aim
# bow writes and register resets at the lanes' lookups. A random start can
# meet the bank assertion before the first reset acts, so its errors do not
# stop that run.
first=$(echo $seeds $test_seeds 1 | cut -d' ' -f1)
cases=$work/cases
: > $cases
for seed in $seeds; do
    echo "seed$seed $seed +cycles=$cycles" >> $cases
done
for seed in $test_seeds; do
    echo "test$seed $seed +cycles=$cycles +test_mode" >> $cases
done
echo "directed$first $first +cycles=$directed_cycles +directed" >> $cases
echo "directed_test$first $first +cycles=$directed_cycles +directed +test_mode" >> $cases
echo "odd$first $first +cycles=$cycles +odd_lines +verilator+error+limit+1000000" >> $cases
if [ "$random_start" = 1 ]; then
    echo "random$first $first +cycles=$cycles +random_start +verilator+rand+reset+2 +verilator+seed+$first" \
        "+verilator+error+limit+100" >> $cases
fi

# Run them, $jobs at a time
echo "lockstep: running $(wc -l < $cases) cases"
xargs -P $jobs -L 1 sh -c 'work=$0; name=$1; seed=$2; shift 2
    $work/obj/lockstep_tb +seed=$seed "$@" > $work/$name.log 2>&1
    echo "lockstep: case $name finished"' $work < $cases

# Show each case and keep its verdict
status=0
while read name seed plusargs; do
    log=$work/$name.log
    grep -v "WARNING: Writing and reading" $log | grep "^lockstep\|MISMATCH\|LOCKSTEP\|^ " |
        awk '/^MISMATCH/ { shown++ } !/^MISMATCH|^ / || shown <= 5'
    if grep -q "^LOCKSTEP PASS seed $seed" $log; then
        echo "lockstep: case $name passed"
    else
        echo "lockstep: case $name failed"
        status=1
    fi
done < $cases

# Lines off a word boundary. A window that restarts on such a line can read
# a bank word in the cycle that the packer writes it, in both designs, and
# only the beam data of those lines depends on it. Count those reads, and
# fail on any other error.
echo "lockstep: case odd$first: $(grep -c "Assertion failed.*dut\..*bank read and write" $work/odd$first.log)" \
    "bank read-write collisions"
if grep "%Error" $work/odd$first.log | grep -v "bank read and write" | grep -q .; then
    echo "lockstep: case odd$first ended on another error"
    status=1
fi

# Errors of the random start count only after the first microsecond
if [ "$random_start" = 1 ]; then
    if sed -n 's/^\[\([0-9]*\)\] %Error.*/\1/p' $work/random$first.log | awk '$1 > 1000000' | grep -q .; then
        echo "lockstep: case random$first has errors after the first reset"
        status=1
    fi
fi
exit $status
