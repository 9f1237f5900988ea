# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** route-9, the fourth attempt at closure,
is the best layout: the RTL and flow of eb2cc32 (this commit's apart from
records, checks and the placement hook's supply connection) in the
2,582 um square outline of 46.1% starting utilization, routed clean and
through its ECO stage. Its whole `signoff run` reads setup -0.798 ns at ss
(29 endpoints, TNS -6.43 ns), with hold, every port, LVS, antennas,
routing, IR drop, power, equivalence, crossings and gate-level simulation
passing; slack, clocks (19 clock pins over 150 ps at tt), electrical (194
slew pins) and mutants (25 of 30) are open (`runs/route_9.rst`). Release
1.0, commit bbd549d, was made earlier from route-8 after its
ECO stage, before route-9 had routed; a release from route-9 is still to
be made. `signoff/pending` lists every open item with its figure. The
figures below name the run that made them.

![Routed layout of route-9 after its ECO stage](runs/route_9_layout.png)

The table gives release 1.0, route-8 after its ECO stage; route-9's figures are under After the release.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `signoff run`, bench run `workload`, route-8-eco |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | -2.265 ns (87 endpoints, TNS -34.5 ns), through one net that the ECO routed with a detour; -1.911 ns before the ECO stage | route-8-eco, `signoff run`, `runs/route_8.rst` |
| Hold at every corner | slack >= 0 | +0.040 ns at ff, +0.086 ns at tt, +0.263 ns at ss | route-8-eco, `signoff run` |
| Beam and stream ports | port budgets of the interface | beam outputs -0.333 ns at `beam_valid` (14 of 178), from the core reset synchronizer | route-8-eco, `signoff run` |
| Clock trees | skew 0.5 ns at ss, 0.25 ns at ff; insertion 6.8 and 2.8 ns | routed: clk skew 1.27 ns at ss, insertion up to 7.96 ns; axil_clk 0.56 ns and 7.11 ns; after the tree clk skew read 0.57 ns at ss and 0.24 ns at ff | route-8-eco, `scripts/clock_tree.tcl` |
| Clock slew at tt | 150 ps at every clock pin | 2,493 of 11,356 clock pins over (worst 513 ps), from the trimming that downsizes leaf drivers | route-8-eco, `signoff run` |
| Port registers from the clock's mean | at most 0.5 ns | clk one register at 0.84 ns at ss; axil_clk passes | route-8-eco, `signoff run` |
| Cells | about 38,000 | 76,152 cells and 11,356 flops; `BEAMS` stays 16; per unit in the plan's Size section | `make unit-sizes` on the frozen RTL of 7411b9e |
| Outline | L, 46% starting utilization | 44.7% starting on 2.62 x 2.62 mm, die area 6,864,400 um2 against the goal of at most 6,670,000 | route-8, floorplan check, `signoff run` goals |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | route-8-eco, floorplan check |
| Signal layers | met1 to met4 | met | route-8-eco, `signoff run` |
| Routing on met1 to met4 | no overflow, clean detailed route | 0 overflow after 50 iterations; 0 violations and no antenna net after the ECO stage's reroute | route-8-eco, `runs/route_8.rst` |
| Antennas | none over the rule | none | route-8-eco, `signoff run` |
| DRC and LVS | clean | clean (LVS with the SRAMs as black boxes) | route-8-eco, `signoff run` |
| Slew and capacitance | within limits | 594 pins over slew at ss and 3 over capacitance, most on one rerouted net (before the ECO 1,775 and 4) | route-8-eco, `signoff run` |
| Power and IR drop | IR drop within 3% | 158.4 mW on the workload at tt; static drop 0.042% | route-8-eco, `signoff run` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 groups pass; goals and record fail; slack, clocks, electrical and mutants are open | route-8-eco, `runs/route_8.rst` |
| Scan | 8 chains at 20 MHz | 8 chains (1,373 to 1,427 flops, 11,356 in all) shifted at 20 MHz on the final netlist | route-8-eco, `scripts/scan_shift.py` |
| Four-state after both resets | no unknown control output | passed on the final netlist | route-8-eco, `scripts/four_state.py` |
| Cell list | only listed cells | final netlist clean | route-8-eco, `scripts/check_cells.tcl` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 bench items; 100% lines, 99.6% branches; 25 of 30 (open) and 19 of 20 | route-8-eco, `signoff run` |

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

runs the RTL and the frozen RTL of commit 7411b9e side by side on the same
random stream, register traffic and resets, and compares every output port
in every cycle. The core reset now takes one more synchronizer stage, so
the frozen RTL gets `rst_n` one `clk` period late, and in test mode the beam
bus is not compared in the cycle in which `rst_n` falls; the script prints
both rules. At 16 beams it runs eight seeds, two in test mode (`clk` passed
straight to `axil_clk`), one with lines off a word boundary, one random start
and two directed runs that time bow writes and register resets to land on a
lane's lookup; at 12 and 20 beams a smaller set. Ten faults in copies of the
RTL (`tests/cases/lockstep_faults.py`) must then each show a mismatch. It
takes about 10 minutes and runs outside CI.

    make signoff

rebuilds the layout to the GDS, writes the hand-off views to `build/views`
(GDS, DEF, LEF, Liberty for the slow and fast corners, each written in a
session of its own, the scan-inserted netlist, SPEF, and constraints for
each mode and corner that read in a plain STA session), runs `signoff run` on the whole design and then the own checks of
the final layout. It takes about five hours at 8 to 14 threads and runs
outside CI. Every step runs, and the target fails if any of them failed.

## Release

Release 1.0 is commit bbd549d: the layout of route-8 after its ECO stage,
made by that commit's flow on the RTL frozen as of 7411b9e. The release does
not wait for SIGNOFF PASS. `signoff run signoff/ouzel_bdp.toml --release` on
it fails while any item is pending, and every open item stands in
`signoff/pending` with its best figure. The release layout was built stage
by stage, each stage kept by the content of its inputs (`scripts/stages.py`),
and its ECO stage ran on the recorded routed database; no `make signoff` from
a clean checkout has been run on it (`clean_signoff`). The hand-off views and
their use are described in the integration notes (`doc/integration.rst`).
To rebuild them, check out bbd549d.

`signoff run signoff/ouzel_bdp.toml --release` ran on bbd549d with the
release layout and ended:

    SIGNOFF FAIL ouzel_bdp (not signed off): 25 passed; failed: mutants, slack,
    clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Each failed group is a pending item (mutants 25 of 30; setup -2.265 ns at
ss; 2,493 clock pins over 150 ps at tt and one port register 0.84 ns from
the mean; 594 pins over slew and 3 over capacitance at ss; die area
6,864,400 um2 against 6,670,000), and a release run fails on any of them.

## After the release: route-9

route-9 changes the RTL and the flow at the causes that route-8's reports
showed (`runs/route_9.rst`, review rows R48 to R55): the spare read register
now follows the OR of the six banks' gated port 0 outputs, so the SRAM cycle
and the bound cycle share the span; the lane registers its bow index a cycle
ahead; every beam pin is driven by a register cleared from a third core
reset stage; a visit drops the older boundaries that caused the bank
read-write collision; the outline is the 2,582 um square of 46.1% starting
utilization; the crown above the top bank row has its own tree and trunk,
and the trim keeps a slew limit; every SRAM output drives a `buf_8` at its
pin, and the SRAMs' late delays take 2.1 times their typical view.
`make lockstep` shows every port unchanged against the frozen RTL apart from
the one-cycle later core reset.

route-9 ran `make signoff` from a clean checkout at 10 threads (restarted
twice at global routing after the fixes of 6b72118 and eb2cc32, with the
earlier stages kept by content). Whole `signoff run` after its ECO stage:

| Figure | release 1.0 (route-8 after ECO) | route-9 after ECO |
|---|---|---|
| Setup at ss | -2.265 ns, 87 endpoints, TNS -34.5 ns | -0.798 ns, 29 endpoints, TNS -6.43 ns |
| Hold | +0.040 ns at ff | passes at every corner |
| Beam outputs | -0.333 ns (14 of 178) | pass |
| Clock pins over 150 ps at tt | 2,493 | 19 (worst 166 ps) |
| Port registers from the mean | one at 0.84 ns | all within 0.5 ns |
| Pins over slew / capacitance at ss | 594 / 3 | 194 / 1 |
| Die area | 6,864,400 um2 (goal failed) | 6,666,724 um2 |
| Mutants | 25 of 30 | 25 of 30 |
| LVS, antennas, routing, IR, power, equivalence, gate-level simulation | pass | pass |

Before its ECO stage route-9 read -0.747 ns (61 endpoints, TNS -13.58 ns)
and 1,328 slew pins. The worst paths run from the stream input's
`column_valid` to the lanes' `visit_bow` registers (review row R55). DRC
passes. The run ended SIGNOFF FAIL with 25 groups passing; record failed
because `runs/signoff.csv` holds release 1.0's figures, and slack, clocks,
electrical and mutants are open.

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

Setup misses by 2.265 ns at ss on the release layout (87 endpoints). Before
the ECO stage the worst paths were the lane's first stage, which ends in
the 64:1 bow lookup (review row R42), and the spare bus from a bank in the
arm to window 17 at the band's far end, about 3.4 mm in the one cycle that
the requirements give the bank read register to the window, with the arm's
registers clocked later than the band's. The ECO stage repaired setup by
sizing and closed hold, but it routes the nets that it tears up where the
full layout leaves capacity, and one of them came back with a detour (18.7
to 215 fF), which is now the worst path and the worst slew and capacitance
miss. The stage does not yet time its routed result and repair such nets
again.

The clock trees are built by construction and met their targets at ff and
came within 0.07 ns of the skew target at ss after the tree, but the arm's
tree routed late: clk skew grew from 0.57 to 1.27 ns at ss. The trimming
downsized leaf drivers without a slew limit, so 2,493 clock pins are over
150 ps at tt.

Counted as whole signals across the band after global placement, the long
wires did not fall: 540 signals of 500 um or more cross the band's middle
on route-8 (517 on route-6). The address unit and the scheduler have no
placement region of their own yet (review row R41).

The lockstep comparison found a bank word read and written in the same
cycle after a register reset, when a line starts off a word boundary
(`bank_read_write` in `signoff/pending`). It is in the frozen RTL of
release 1.0; the RTL of this commit drops the older boundaries of a visit
(review row R51), and the bench run `read_write`, which fails on the frozen
RTL through the bank's assertion, passes on it.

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
