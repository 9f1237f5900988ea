#!/bin/sh
# Build and run the beam count test at 12, 16 and 20 beams against the reference model
set -e
cd "$(dirname "$0")/.."
work=build/tb/beams
mkdir -p $work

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

status=0
for beams in ${BEAMS_LIST:-12 16 20}; do
    echo "building beams_tb at $beams beams"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module beams_tb -GBEAMS=$beams -Mdir $work/obj$beams -o beams_tb \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        $work/sram.v $work/clock_gate.v rtl/*.sv model/bdp_model.sv \
        tb/bdp_axil_master.sv tb/bdp_scoreboard.sv tests/beams_tb.sv > $work/build$beams.log 2>&1 || {
        echo "build failed at $beams beams, see $work/build$beams.log"
        status=1
        continue
    }
    $work/obj$beams/beams_tb | tee $work/run$beams.log | grep -v "^- "
    grep -q "BEAMS $beams PASS" $work/run$beams.log || status=1
done
exit $status
