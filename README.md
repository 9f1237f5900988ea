# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** The first full pass takes it from RTL
through scan, the clock trees and a congested route. Global routing does not
converge: the beam band's logic at 16 beams needs about twice the area that
the plan's 38,000-cell estimate gave it, and no floorplan in the lower part
of the L leaves the band enough horizontal tracks. The RTL is not frozen,
because these runs call for a smaller band. `signoff/pending` lists every
open item with its figure. The figures below name the run that made them;
`make ci` passed on a fresh clone of commit 9241097.

![Routed layout of route-4, met1 to met5](runs/layout.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `make bench`, run `workload`, commit 5c9db2d |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | -0.04 ns after the clock tree and repair, flow report; routed timing rests on shorted wires | route-4, `runs/clock_tree_and_routing.rst` |
| Hold at ff | slack >= 0 | +0.05 ns after the clock tree and repair (167 hold buffers), flow report | route-4 |
| Cells | about 38,000 | 74,795 logic cells and 3,925 buffers (first synthesis: 132,366 logic cells); `BEAMS` stays 16 | synthesis of b2d7fc6 and 325d48f, `runs/synthesis_sizing.rst` |
| Cell list | only listed cells | synthesized netlist clean | `make check-cells` |
| Outline | L, 46% utilization | 45.4% of the L, 2.50 x 2.79 mm | place-5; not frozen |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | `make check-floorplan` |
| Signal layers | met1 to met4 | set in the flow | `make check-floorplan` |
| Scan | 8 chains at 20 MHz | 8 chains stitched (1,373 to 1,406 flops), shift simulation passed on route-4's netlist after the tree | `make check-floorplan`, `make scan-shift` |
| Routing on met1 to met4 | no overflow, clean detailed route | open: 37,289 overflow after five global iterations; 246,932 violations after the first detailed pass | route-4, `runs/global_routing.rst` |
| Static IR drop | at most 3% per rail | passes at sign-off, on the congested route | route-4, `runs/signoff.csv` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 groups pass; routing, antenna, drc, lvs, slack, clocks and electrical fail on the congested route | route-4, `runs/clock_tree_and_routing.rst` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs; 100% lines, 99.5% branches; 26 of 30 and 20 of 20 | `make bench`, commit 5c9db2d |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, cycle-accurate at the beam bus |
| `tb/` | self-checking testbench |
| `tests/` | beam-count test at 12, 16 and 20 beams, and the bad inputs of the project's own checks |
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

The layout does not route. Global routing leaves 37,289 overflow and the
detailed router's single pass 225,980 violations (route-4), most of them
shorts in the beam band, the channel between the bank rows and over the
SRAMs. The band holds the 18 windows and 16 beams, about 0.4 mm2 of cells
at 60% density under 618 long horizontal nets, which the four signal layers
cannot carry. Routed timing, clock, power and layout figures of that run
therefore rest on shorted wires. The next step is less logic in the band or
more band area, which changes the RTL or the outline, so the RTL is not
frozen.

Four mutants survive the bench. One changes the delay taken at a line's
first column, which only alters words in the previous line's blank columns.
Three change how the scheduler's spare pick treats single entries, which
only delays or drops spare reads that legal 16-beam configurations do not
need, since at most two banks carry nine row streams at once. The scheduler
does not merge requests for the same word, which the interface allows.
