#!/bin/sh
# Build and run the register reset test, then its fault case, which must fail
# Usage: tests/run_register_reset.sh [RTL_DIR]
# Settings: REGISTER_RESET_WORK
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
work=${REGISTER_RESET_WORK:-build/tb/register_reset}
mkdir -p $work
[ -d "$rtl" ] || { echo "register_reset: no RTL folder $rtl"; exit 1; }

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

# Build the test and its fault case side by side, two threads each. The
# fault case holds ready_seen high, which the write announcement check must
# catch.
echo "register_reset: $rtl, building the test and the write announcement fault case"
rm -f $work/obj/register_reset_tb $work/fault/register_reset_tb $work/run.log $work/fault.log
status=0
for build in obj fault; do
    extra=
    [ $build = fault ] && extra=tests/cases/write_due_fault.sv
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module register_reset_tb -Mdir $work/$build -o register_reset_tb \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        $work/sram.v $work/clock_gate.v $rtl/*.sv tests/register_reset_tb.sv $extra \
        > $work/build_$build.log 2>&1 &
done
wait
for build in obj fault; do
    [ -x $work/$build/register_reset_tb ] || { echo "register_reset: build $build failed, see $work/build_$build.log"; status=1; }
done
[ $status = 0 ] || { echo "register_reset: FAIL"; exit 1; }

# Run the test
echo "register_reset: running"
$work/obj/register_reset_tb > $work/run.log 2>&1 || true
grep -v "^- " $work/run.log
grep -q "^REGISTER RESET PASS" $work/run.log || status=1

# Run the fault case, which must fail on the announcement check
echo "register_reset: running the write announcement fault case"
$work/fault/register_reset_tb > $work/fault.log 2>&1 || true
if grep -q "^REGISTER RESET FAIL" $work/fault.log && grep -q "MISMATCH write_due_cycle high" $work/fault.log; then
    echo "register_reset: the fault case fails on write_due_cycle, as it must:"
    grep -m 1 "MISMATCH write_due_cycle high" $work/fault.log
else
    echo "register_reset: the fault case was not caught, see $work/fault.log"
    status=1
fi

if [ $status = 0 ]; then
    echo "register_reset: PASS"
else
    echo "register_reset: FAIL"
fi
exit $status
