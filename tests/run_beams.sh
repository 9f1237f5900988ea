#!/bin/sh
# Build and run the beam count test at 12 to 20 beams against the reference model
# Usage: tests/run_beams.sh [RTL_DIR]
# Settings: BEAMS_LIST, BEAMS_CONFIGURATIONS, BEAMS_JOBS, BEAMS_WORK, BEAMS_MUTANTS
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
work=${BEAMS_WORK:-build/tb/beams}
jobs=${BEAMS_JOBS:-4}
configurations=${BEAMS_CONFIGURATIONS:-4}
mkdir -p $work
[ -d "$rtl" ] || { echo "beams: no RTL folder $rtl"; exit 1; }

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

# Each run loads the staggered configuration and then random configurations
# within the full-rate limits, each at full rate and with tvalid high in
# about 60% of the cycles. At 20 beams it also loads the spare-read
# configurations after both resets. Every run reads STATUS clear after each
# configuration. The runs build and run on one thread each, $jobs at a time.
list=${BEAMS_LIST:-12 13 14 15 16 17 18 19 20}
run_counts() {
    echo "beams: $1 at $(echo $list | wc -w) beam counts ($list), $configurations random configurations each"
    echo $list | tr ' ' '\n' | xargs -P $jobs -I {} sh -c '
        work=$0; rtl=$1; beams={}
        echo "beams: building at $beams beams"
        rm -f $work/obj$beams/beams_tb $work/run$beams.log
        verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module beams_tb -GBEAMS=$beams -Mdir $work/obj$beams -o beams_tb \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            $3/sram.v $3/clock_gate.v $rtl/*.sv model/bdp_model.sv \
            tb/bdp_axil_master.sv tb/bdp_scoreboard.sv tests/beams_tb.sv > $work/build$beams.log 2>&1 || {
            echo "beams: build failed at $beams beams, see $work/build$beams.log"
            exit 0
        }
        echo "beams: running at $beams beams"
        $work/obj$beams/beams_tb +configurations=$2 > $work/run$beams.log 2>&1 || true
        echo "beams: $beams beams finished"' $2 $1 $configurations $work
}

# Run the RTL, show each run and keep its verdict
run_counts $rtl $work
status=0
for beams in $list; do
    log=$work/run$beams.log
    if [ -f $log ]; then
        grep -v "^- " $log
    fi
    grep -q "^BEAMS $beams PASS" $log 2>/dev/null || status=1
done

# Run the listed scheduler mutants (tests/cases/sched_mutants.py), each of
# which must fail at one beam count at least
for name in ${BEAMS_MUTANTS:-}; do
    echo "beams: mutant $name"
    python3 tests/cases/sched_mutants.py $rtl $work/mutants $name
    mkdir -p $work/mutant_$name
    run_counts $work/mutants/$name $work/mutant_$name > $work/mutant_$name.log
    caught=""
    for beams in $list; do
        grep -q "^BEAMS $beams FAIL" $work/mutant_$name/run$beams.log 2>/dev/null && caught="$caught $beams"
    done
    if [ -n "$caught" ]; then
        echo "beams: mutant $name caught at$caught beams"
    else
        echo "beams: mutant $name survives, see $work/mutant_$name.log"
        status=1
    fi
done

if [ $status = 0 ]; then
    echo "beams: PASS"
else
    echo "beams: FAIL"
fi
exit $status
