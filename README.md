# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** Its column floorplan now routes clean.
route-7 (flow of 43b5c8a on the RTL with the shared window buses and the
derived clock trees) ended global routing without overflow and detailed
routing without a violation or an antenna net, and its whole `signoff run`
passed routing, antennas, LVS, IR drop and power, with DRC clean. It
misses setup by 2.01 ns at ss on the spare bus across the band, hold by
0.43 ns at the packer, the `clk` port-register skew (1.48 ns) and slew at
2,530 pins. The ECO stage that should close the last misses has not yet
completed on a routed layout, so `make route` stops there. The RTL is not
frozen. `signoff/pending` lists every open item with its figure. The
figures below name the run that made them; `make ci` passed on a fresh
clone of commit 1a19f39, and later commits change only records.

![Routed layout of route-7](runs/layout.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `make bench`, run `workload`, commit 1a19f39 |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | -2.01 ns, 472 endpoints, on the spare bus to window 17 (route-6: -2.74 ns) | route-7, `signoff run`, `runs/route_7.rst` |
| Hold at ff and ss | slack >= 0 | -0.43 ns at ss and -0.18 ns at ff at the packer's write registers | route-7, `signoff run` |
| Port registers from the clock's mean | at most 0.5 ns | clk 1.48 ns at ss (89 of 257 over); axil_clk passes (route-6: 2.62 and 0.85 ns) | route-7, `signoff run` |
| Clock trees | skew 0.5 ns at ss, 0.25 ns at ff | clk 2.15 ns at ss and 1.01 ns at ff; axil_clk 0.38 and 0.19 ns | route-7, `scripts/clock_tree.tcl` |
| Cells | about 38,000 | 80,370 cells and 11,337 flops; `BEAMS` stays 16; per unit in the plan's Size section | `make unit-sizes` on b92a2fb, `runs/synthesis_sizing.rst` |
| Cell list | only listed cells | routed netlist clean | route-7, `scripts/check_cells.tcl` |
| Outline | L, 46% utilization | 49.2% of the L after routing, over the 2-point band (route-6: 47.7%); 2.62 x 2.67 mm; not frozen | route-7, floorplan check |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | route-7, floorplan check |
| Signal layers | met1 to met4 | met | route-7, floorplan check and `signoff run` |
| Scan | 8 chains at 20 MHz | 8 chains (1,373 to 1,424 flops) shifted at 20 MHz on the routed netlist | route-7, `scripts/scan_shift.py` |
| Four-state after both resets | no unknown control output | passed on the routed netlist | route-7, `scripts/four_state.py` |
| Routing on met1 to met4 | no overflow, clean detailed route | 0 overflow with every net; 0 violations after 14 passes and three antenna rounds | route-7, `runs/route_7.rst` |
| Antennas | none over the rule | none | route-7, `signoff run` |
| DRC and LVS | clean | clean, SRAMs as black boxes | route-7, `signoff run` |
| Slew and capacitance | within limits | 2,530 pins over slew and 14 over capacitance at ss | route-7, `signoff run` |
| Static IR drop | at most 3% per rail | passed | route-7, `signoff run` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 groups pass; antenna failed only on a pending row that nothing failed under (now removed) and record on route-6's figures (now updated); slack, clocks, electrical and mutants are open | route-7, `runs/route_7.rst` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% lines, 99.5% branches; 25 of 30 (open) and 19 of 20 | `make bench` on 1a19f39 |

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
the final layout. It takes about three hours at 8 threads and runs outside
CI. Every step runs, and the target fails if any of them failed.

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

Timing of the routed layout misses by far. route-6 spread the placement to
make the band routable, and the address unit's lane path (bow select, add,
range check) then missed setup by 2.74 ns at ss after routing, against
-0.11 ns after the tree with placement parasitics. route-7 misses by
2.01 ns on the spare bus across the band. The flow has no repair
after detailed routing that works yet: the ECO stage (`flow/eco.tcl`) stops
on route-6 (`eco_stage` in `signoff/pending`), so `make route` and
everything after it stop there too. The sign-off figures of route-6 and
route-7 are of their routed databases before the ECO, finished with the
flow's own final stage.

The derived clock trees of route-7 hold `axil_clk` to its targets, but
`clk` still misses: skew 2.15 ns at ss after routing (1.09 ns with
placement parasitics), insertion up to 7.77 ns against 6.8 ns, and 89 port
registers over the 0.5 ns window. Their 1,812 delay buffers and 582 gate
clones take the routed utilization of the L to 49.2%.

Counted as whole signals across the band after global placement, the
shared window buses did not reduce the long wires: 1,022 signals crossed
the band's middle before (route-6) and 1,037 after (route-7), about 500 of
them over 500 um long. Most are the address unit's own wires, which its
spread placement lays across the middle, and the bank read buses. The
per-window wires fell from 360 to 72.

The design has about twice the planned 38,000 cells (`cell_estimate`).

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
scheduler's spare pick treats single entries, which only delays or drops
spare reads that legal 16-beam configurations do not need, since at most
two banks carry nine row streams at once. Of the control draw, 19 of 20 are
caught. The survivor changes the reset value of one window's boundary
register, which is loaded again before any column reaches it. The
scheduler does not merge requests for the same word, which the interface
allows.
