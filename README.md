# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** route-8, the third attempt at closure,
is the recorded layout: the flow of 51e49b2 with the global-route settings
of beff74b on the RTL frozen as of 7411b9e, in an outline of 2.62 x 2.62 mm
(starting utilization 44.7% of the L). It routed with no global-route
overflow and no detailed-route violation or antenna net. Its whole `signoff
run`, on the routed database before the ECO stage, reads setup -1.91 ns at
ss (the lane's bow lookup and the spare bus across the band) and hold
-0.07 ns at ff. The clock trees, now built by the flow's own hook, hold
clk skew to 0.57 ns at ss and 0.24 ns at ff after the tree, against
2.15 ns routed on route-7. The ECO stage routes clean on route-7, but on
route-8 it stopped on the placement padding check of three new buffers
(`eco_stage` in `signoff/pending`). No `make signoff` from
a clean checkout has been run. `signoff/pending` lists every open item with
its figure. The figures below name the run that made them; `make ci` passed
on a fresh clone of commit 5d452c8 (1,109 s at 8 threads), and later
commits change only records.

![Routed layout of route-8](runs/layout.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `signoff run`, bench run `workload`, route-8 |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | -1.91 ns, on the lane's bow lookup (`visit_bow`) and the spare bus to window 17 (route-7: -2.01 ns) | route-8, `signoff run`, `runs/route_8.rst` |
| Hold at ff and ss | slack >= 0 | -0.07 ns at ff and -0.06 ns at ss at the packer's `complete` registers (route-7: -0.43 ns) | route-8, `signoff run` |
| Clock trees | skew 0.5 ns at ss, 0.25 ns at ff; insertion 6.8 and 2.8 ns | after the tree: clk skew 0.57 ns at ss and 0.24 ns at ff, insertion up to 7.01 and 2.79 ns; routed: clk skew 1.26 ns at ss and 0.43 ns at ff, insertion up to 7.93 and 2.87 ns, one port register 0.82 ns from the mean; axil_clk skew 0.55 and 0.19 ns | route-8, `scripts/clock_tree.tcl` |
| Clock slew at tt | 150 ps at every clock pin | 2,501 of 11,356 clock pins over (worst 512 ps), from the trimming that downsizes leaf drivers (route-7: 98) | route-8, `signoff run` |
| Port registers from the clock's mean | at most 0.5 ns | clk one register at 0.82 ns at ss (route-7: 1.48 ns, 89 registers); axil_clk passes | route-8, `signoff run` |
| Cells | about 38,000 | 76,152 cells and 11,356 flops; `BEAMS` stays 16; per unit in the plan's Size section | `make unit-sizes` on the frozen RTL of 7411b9e |
| Outline | L, 46% starting utilization | 44.7% starting, 46.9% with placement's repair; 2.62 x 2.62 mm; frozen with the RTL | route-8, floorplan check |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | route-8, floorplan check |
| Signal layers | met1 to met4 | met | route-8, `signoff run` |
| Routing on met1 to met4 | no overflow, clean detailed route | 0 overflow after 50 iterations; 0 violations and no antenna net after four antenna rounds | route-8, `runs/route_8.rst` |
| Antennas | none over the rule | none | route-8, `signoff run` |
| DRC and LVS | clean | clean (LVS with the SRAMs as black boxes) | route-8, `signoff run` |
| Slew and capacitance | within limits | 1,775 pins over slew at ss (worst 1.03 ns) and 4 SRAM data outputs over capacitance, before the ECO stage (route-7: 2,530 and 14) | route-8, `signoff run` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 groups pass, including DRC, LVS, antennas, routing, IR drop (0.04%) and power (158.1 mW); record failed only on route-7's figures (now updated); slack, clocks, electrical and mutants are open | route-8 before the ECO, `runs/route_8.rst` |
| Scan | 8 chains at 20 MHz | 8 chains (1,373 to 1,427 flops, 11,356 in all) shifted at 20 MHz on the routed netlist | route-8, `scripts/scan_shift.py` |
| Four-state after both resets | no unknown control output | passed on the routed netlist | route-8, `scripts/four_state.py` |
| Cell list | only listed cells | routed netlist clean | route-8, `scripts/check_cells.tcl` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 bench items; 100% lines, 99.5% branches; 25 of 30 (open) and 19 of 20 | route-8, `signoff run` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, cycle-accurate at the beam bus |
| `tb/` | self-checking testbench |
| `tests/` | beam-count test at 12, 16 and 20 beams, the lockstep comparison with the RTL before the retiming of the band's control paths, and the bad inputs of the project's own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, the sky130A kit with its SRAM
macros (`$PDK_ROOT`), and the machine's `signoff` command, which is the
project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS signs the
design off.

## Test command

    make ci

It runs the testbench, coverage and mutants under `signoff`, the beam-count
test, the flow through global placement with the checks of the placed
design, the floorplan and the cell list, the four-state reset simulation
(each of these also against a bad input that must fail), `signoff run
--early` on the placed database, and the layout picture.
`.ci/run` installs what it needs and calls it.

    make lockstep

runs the RTL and the RTL of commit 6f2bbc1 side by side on the same random
stream, register traffic and resets, and compares every output port in every
cycle. At 16 beams it runs eight seeds, two in test mode (`clk` passed
straight to `axil_clk`), one with lines off a word boundary, one random start
and two directed runs that time bow writes and register resets to land on a
lane's lookup; at 12 and 20 beams a smaller set. Nine faults in copies of the
RTL (`tests/cases/lockstep_faults.py`) must then each show a mismatch. It
takes about 9 minutes and runs outside CI.

    make signoff

rebuilds the layout to the GDS, writes the hand-off views to `build/views`
(GDS, DEF, LEF, Liberty for the slow and fast corners, each written in a
session of its own, the scan-inserted netlist, SPEF and the SDC of both
modes), runs `signoff run` on the whole design and then the own checks of
the final layout. It takes about five hours at 8 to 14 threads and runs
outside CI. Every step runs, and the target fails if any of them failed.

## Own checks

`signoff` does not trace scan chains or simulate four-state values, so two
scripts of the project cover them. `scripts/scan_shift.py` shifts a pattern
through all eight chains at 20 MHz on the final netlist (`make scan-shift`),
and `scripts/four_state.py` runs the synthesized netlist in Icarus and fails
on any unknown control output after both resets (`make four-state`).

`scripts/clock_tree.tcl` reads the final layout with its parasitics at one
corner per session and fails where a tree's insertion delay or skew exceeds
the targets of the plan's clocking section (`make clock-tree`).
`make final-checks` runs the cell-list check on the routed netlist (tap,
fill, decap and diode cells aside), the floorplan check on the final
database and the four-state simulation on the final netlist. Each own check
is also run against a bad input in `tests/cases/` that must fail.

The floorplan check (`scripts/check_floorplan.tcl`) holds the placed design
to the outline, keep-outs, pin sides, macro orientation and spacing, routing
layers and scan chains. An item that `signoff/pending` lists as
`floorplan_ITEM` is printed as open and does not fail the check.

## Known weaknesses

Setup misses by 1.91 ns at ss on route-8 (123 endpoints). The retiming of
the address lanes moved the 64:1 bow lookup into the lane's first stage,
which already ran from the stream register through the boundary compare
and the index shift, and its `visit_bow` registers are now the worst
endpoints (review row R42). The spare bus from a bank in the arm to window
17 at the band's far end spans about 3.4 mm in the one cycle that the
requirements give the bank read register to the window, and it misses by
1.86 ns; the arm's registers are clocked later than the band's. Neither
can be closed after routing.

The clock trees are built by construction and met their targets at ff and
came within 0.07 ns of the skew target at ss after the tree, but the arm's
tree routed late: clk skew grew from 0.57 to 1.26 ns at ss. The ECO stage
routes clean and closes hold on route-7's routed database; on route-8 it
stopped on a spacing rule that it created twice (fixed) and then on the
padding check of three repair buffers at SRAM pins, whose cause is not yet
found, so route-8's recorded figures are those before the ECO.

Counted as whole signals across the band after global placement, the long
wires did not fall: 540 signals of 500 um or more cross the band's middle
on route-8 (517 on route-6). The address unit and the scheduler have no
placement region of their own yet (review row R41).

The lockstep comparison found a bank word read and written in the same
cycle after a register reset, when a line starts off a word boundary
(`bank_read_write` in `signoff/pending`). It is in the frozen RTL and in
the RTL before the retiming. The bench run `read_write` repeats it at the
ports and fails on the frozen RTL through the bank's assertion, so `make
bench` fails its bench check until the RTL is fixed (review row R51).

The design has about twice the 38,000 cells of the requirements' estimate;
the plan's Size section shows each unit within 1.65 times what its function
needs.

Five mutants of the all-logic draw survive the bench, 25 of 30 (83.3%)
against the specification's 85%, so `make bench` fails its mutant check.
One holds the request flag of the second address lane high on its way to
windows 1, 4, 7, 10, 13 and 16. The window uses that flag only to mark a
word empty, and a word that lies beyond the guard rows or waits for a line
start makes no request, so it is never loaded and the window shows zero
anyway. The `edges` run drives those windows beyond the guard rows and
restarts them at every column phase, and it passes with this mutant in
place. One changes the delay taken at a line's first column, which only
alters words in the previous line's blank columns. Three change how the
scheduler's spare pick treats single entries, which only moves a grant a
cycle later or from the spare bus to port 1. The `bank_load` run now puts
all 36 requests of a word into one cycle and drives the scheduler to its
last port 1 chance, and no word is late with any of them. Of the control draw, 19 of 20 are
caught. The survivor changes the reset value of one window's boundary
register, which is loaded again before any column reaches it. The
scheduler does not merge requests for the same word, which the interface
allows.
