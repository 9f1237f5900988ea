# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** Release 1.4 (commit 48d55a9, tag
`release-1.4`) is the layout of main's RTL, which mends two faults that
release 1.3 carries (design review rows R94 and R95): the AXI4-Lite slave
completes a write or read only where READY and VALID are high together, so a
transfer that the master withdraws at its reset is dropped, and at 20 beams
the scheduler's spare pick gives a tie of age class to the bank with more
pending requests, so that no word is lost inside the full-rate limits (the
beam-count test at 12 to 20 beams, in `make ci`). Its
`signoff run` in `make signoff` passed 27 groups; record failed only because
`runs/signoff.csv` still held release 1.3's figures, and mutants and size
are open. The file was then recorded from the same build, and a second
whole `signoff run` of that build, on d72278c's pending list and record,
ended SIGNOFF OPEN: 28 groups passed, record among them, and only mutants
and size are open. It meets setup at
ss (+0.0788 ns) and hold at every corner in both modes (+0.0532 ns at ff),
every port budget, every electrical limit, every clock pin within 150 ps at
tt (worst 145.64 ps) and every port register within 0.422 ns of its clock's
mean. LVS and DRC are clean, and the views, the cell list, the floorplan
check, the four-state reset simulation, the scan shift of all eight chains
and the SRAM read-net check pass on its final layout. `make clock-tree`
fails: the `clk` tree spans 0.835 ns at ss (target 0.5 ns) with its latest
sink at 6.928 ns (budget 6.8 ns), and 0.268 ns at ff (target 0.25 ns).
`signoff/pending` lists every open item with its cause, and
`runs/release_1_4.rst` is the record of the release, including how its
stages were built.

Main's flow differs from release 1.4's in the `clk` tree (design review
row R101): the port 0 branch's chain hangs on the trunk where the trunk
crosses the column of the gap between the bank columns, so that no leg of
it runs along the band, whose met3 runs at its capacity on the full route.
Release 1.4's late sinks all hang below such a leg, which the router took
round bank 1 on met1 and met2. No layout of main's flow has been finished:
release 1.4 (48d55a9) is the last finished layout, and every figure in
this file is of it unless a row says otherwise. The new layout has reached
global routing (run mend-10, `runs/clock_tree_mend.rst`); on its full
route, before the trim, `clk` spans 5.802 to 6.375 ns at ss against 6.090
to 7.130 ns for release 1.4's tree.

![Routed layout of release 1.4](runs/release_1_4_layout.png)

## Targets and results

Figures are from release 1.4's `make signoff` of 48d55a9 unless the row says
otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `signoff run`, bench run `workload` |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | +0.0788 ns (`func`), +13.468 ns (`shift`) | `signoff run` |
| Hold at every corner | slack >= 0 | +0.0532 ns at ff, +0.1227 ns at tt, +0.3317 ns at ss, both modes | `signoff run` |
| Beam and stream ports | port budgets of the interface | met in both modes at every corner | `signoff run` |
| Clock trees | skew 0.5 ns at ss, 0.25 ns at ff; insertion 6.8 and 2.8 ns | clk skew 0.835 ns at ss and 0.268 ns at ff (open), insertion 6.093 to 6.928 ns (open) and 2.248 to 2.516 ns (midpoint of early and late); axil_clk 0.401 and 0.117 ns, within | `make clock-tree` |
| Clock slew at tt | 150 ps at every clock pin | 0 of 11,956 over (worst 145.64 ps) | `signoff run` |
| Port registers from the clock's mean | at most 0.5 ns | clk 0.422 ns at ss, 0.229 ns at tt, 0.143 ns at ff; axil_clk 0.231 ns | `signoff run`, `doc/port_registers.csv` |
| Cells | planned 38,000; sign-off allows 1.5 times it, 57,000 | 86,647 synthesized cells (82,481 with buffers and ties aside) and 11,956 flops, open: the units' functions alone need 59,930 cells (design plan, Size); `BEAMS` stays 16 | `signoff run` `size` |
| Outline | L, 46% starting utilization | 2,582 x 2,582 um with the notch, die area 6,666,724 um2 (goal at most 6,670,000) | floorplan check, `signoff run` goals |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | floorplan check |
| Routing on met1 to met4 | no overflow, clean detailed route | 0 violations, no antenna net | flow, `signoff run` |
| DRC and LVS | clean | clean (LVS with the SRAMs as black boxes) | `signoff run` |
| Slew and capacitance | within limits | 0 pins over at every corner | `signoff run` |
| Power and IR drop | IR drop within 3% | 176.7 mW on the workload at tt; static drop 0.044% | `signoff run` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass; mutants and size open (second run, after `runs/signoff.csv` was recorded from this build; the first failed on record against release 1.3's figures) | `signoff run` |
| Scan | 8 chains at 20 MHz | 8 chains, 11,956 flops, shifted at 20 MHz on the final netlist | `scripts/scan_shift.py` |
| Four-state after both resets | no unknown control output | passed on the final netlist | `scripts/four_state.py` |
| Cell list | only listed cells | final netlist clean | `scripts/check_cells.tcl` |
| Hand-off views | read back against the layout | passed for the abstract and pin map, GDS, both timing models, both netlists and the four constraint files; the DEF and the nominal SPEF are written but not read back | `make views` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 bench items; 100% lines, 99.2% branches; 23 of 30 (open) and 17 of 20 | `signoff run` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, cycle-accurate at the beam bus |
| `tb/` | self-checking testbench |
| `tests/` | beam-count test at every `BEAMS` from 12 to 20, the register reset test, the exhaustive comparison of the overlap stage, the lockstep comparison with the RTL before the retiming of the band's control paths, and the bad inputs of the project's own checks |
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
test at every `BEAMS` from 12 to 20 (random configurations within the
full-rate limits, and at 20 beams the two configurations that put ten row
streams on a bank and the offsets that put nine or ten streams on each
bank in turn; it must also fail on a scheduler mutant that lets two banks
take one spare read on a tie), the register reset test (writes and reads that the
master withdraws at its reset, and an assertion that the write VALIDs reach
the `clk` registers only in the cycle that the multicycle constraint
allows, which must also fail on a bad input), the comparison of the beams' overlap stage with release 1.1's over
every input (`make overlap-exhaustive`, which must also fail on two broken
copies), the flow through global placement with the checks of the placed
design, the floorplan and the cell list, the four-state reset simulation
(each of these also against a bad input that must fail), `signoff run
--early` on the placed database, the layout picture, and the ECO stage's
copy of an extraction without the nets that it split (`make eco-spef`, on
a small case, which must also stop on a net that the case lacks).
`.ci/run` installs what it needs and calls it.

    make lockstep

runs the RTL and the RTL of release 1.1 (commit 997421c) side by side on the
same random stream, register traffic and resets, and compares every output
port in every cycle. Both take the same `rst_n`. Release 1.1 has the two
faults that main's RTL mends, so the comparison excuses exactly their
effects: beam data of the window's beam and its two neighbors for the 8
columns after a word that one side dropped, and the STATUS underrun bit
after such a drop. Its master never withdraws a VALID, so the register
fault cannot show. A word that main's RTL alone drops fails the run where
the columns around it lie within the full-rate limits, and is listed where
they do not, since the interface leaves free which window misses under
overload. At 16 beams it runs eight seeds, two in test mode (`clk` passed
straight to `axil_clk`), one with lines off a word boundary, one random start
and two directed runs that time bow writes and register resets to land on a
lane's lookup; at 12 and 20 beams a smaller set. Fourteen faults in copies of the
RTL (`tests/cases/lockstep_faults.py`) must then each show a mismatch. It
runs outside CI and took 30 minutes beside a layout run. On e22fcd6 every
case passes: release 1.1 alone drops words in 12 cases (1 to 362 each, none
within the limits), main's RTL alone drops one word at 20 beams (test seed
1, outside the limits), and each of the 14 faults shows a mismatch.

    make signoff

rebuilds the layout to the GDS, writes the hand-off views to `build/views`
(GDS, DEF, LEF, Liberty for the slow and fast corners, each written in a
session of its own, the scan-inserted netlist, SPEF, and constraints for
each mode and corner that read in a plain STA session), runs `signoff run` on the whole design and then the own checks of
the final layout. It took 3 h 18 min at 10 threads for release 1.1, 3 h
59 min for release 1.2 and 4 h 49 min for release 1.3; the stages of
release 1.4 took about 9 h 40 min in all, in several runs. It runs outside
CI. Every step runs, and the target fails if any of them failed.

## Releases

A release is a commit whose `make signoff` built the layout, and its
figures come from that run. It does not wait for SIGNOFF PASS: `signoff run
signoff/ouzel_bdp.toml --release` fails while any item is pending, and every
open item stands in `signoff/pending`. To rebuild a release, check out its
commit and run `make signoff`.

| Release | Commit | Layout | Setup at ss | Sign-off |
|---|---|---|---|---|
| 1.4 | 48d55a9 (`release-1.4`) | main's RTL (rows R94, R95), `make signoff` at 10 threads from the stages of earlier runs with the same inputs | +0.0788 ns | SIGNOFF OPEN, 28 passed, after the record; mutants and size open |
| 1.3 | edefc4a (`release-1.3`) | route-13's flow with the fixed ECO pin lookup, one clean `make signoff` at 10 threads | +0.1429 ns | `--release`: SIGNOFF FAIL, 29 passed; mutants failed |
| 1.2 | 291c325 (`release-1.2`) | route-12's design, one clean `make signoff` at 10 threads | +0.3185 ns | `--release`: SIGNOFF FAIL, 28 passed; mutants and clocks failed |
| 1.1 | 997421c (`release-1.1`) | route-9's design, one clean `make signoff` at 10 threads | -1.038 ns | `--release`: SIGNOFF FAIL, 25 passed; mutants, slack, clocks, electrical, record failed |
| 1.0 | bbd549d (`release-1.0`) | route-8 after its ECO stage, RTL frozen as of 7411b9e | -2.265 ns | `--release`: SIGNOFF FAIL, 25 passed; mutants, slack, clocks, electrical, goals failed |

Release 1.4 is meant for chip integration and replaces release 1.3, whose
RTL carries the two faults. Releases 1.1 to 1.3 were each built by one
uninterrupted `make signoff` from a clean checkout with an empty build
folder. Release 1.4 was not: the flow of main's RTL takes about 9 h 40 min
(global routing 3 h 1 min at 6 threads, detailed routing 2 h 17 min at 12
threads, the ECO stage onward 3 h 15 min at 10 threads), longer than one
working session, so its stages ran in several runs at those thread counts,
and a rebuild repeats it exactly only stage by stage at the same counts. `scripts/stages.py` hashes each stage's inputs by content and
keeps a stage's results only while those hashes equal the commit's; the
`make signoff` of 48d55a9 found every stage up to detailed routing unchanged
and ran the ECO stage, the final stage, the views, `signoff run` and the
own checks. `runs/release_1_4.rst` lists the run of each stage. No
`--release` run was made on release 1.4; it would fail on the open mutants
and size. `doc/integration.rst` describes the release, with what changed at
the ports since release 1.3 (the register slave at its reset), and
`doc/port_registers.csv` gives every port register's clock offset.
Releases 1.3 to 1.0 are described in their run records
(`runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`)
and in `runs/runs.rst`; release 1.0 carries a bank read-write fault that
release 1.1 mends (review row R51), and releases 1.0 to 1.3 carry the
register-reset and 20-beam faults that release 1.4 mends.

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
database and the four-state simulation on the final netlist.
`scripts/check_state_copies.py` (`make check-cells`) fails unless the
synthesized netlist holds both copies of the stream input's control state by
name. Each own check is also run against a bad input in `tests/cases/` that
must fail.
`tests/cases/eco_pin_names.tcl` runs the ECO stage's own lookup of the
timer's pins over the slew and capacitance limits on an ECO stage database
(`ECO_FLOW=build/flow`, by hand, outside CI); it passed on the release 1.3
attempt's database with the lookup of review row R87 and failed without
it.

`scripts/sram_read_nets.tcl` (`make sram-read-nets`) lists the 384 SRAM
read-data nets with their length, buffer and slew, and fails where a
read-data pin is unconnected or drives anything ahead of its SRAM output
buffer. `make route` runs it after global routing and after the ECO stage
as a record whose failure is reported and does not stop the flow, and
`make signoff` runs it on the final layout, where a failure fails the
target. `make endpoint-classes` lists the setup endpoints within 1.0 ns at
ss by class after global routing and after the ECO stage, as a record in
the same way.

The floorplan check (`scripts/check_floorplan.tcl`) holds the placed design
to the outline, keep-outs, pin sides, macro orientation and spacing, routing
layers and scan chains. An item that `signoff/pending` lists as
`floorplan_ITEM` is printed as open and does not fail the check.

## Known weaknesses

The `clk` tree of release 1.4 misses the plan's targets (`make clock-tree`,
pending): at ss it spans 6.093 to 6.928 ns, 0.835 ns against 0.5 ns, with
the latest sink over the 6.8 ns budget, and at ff 0.268 ns against
0.25 ns. Every port register is within 0.422 ns of its clock's mean, so the
clocks group of sign-off passes. Its late side is the port 0 branch: the
first net of the branch's chain ran 686 um along the band's top, where the
band's met3 is full, and global routing took it round bank 1 on met1 and
met2 (1,757 um for pins 781 um apart), so that the branch's sinks came up
to 0.8 ns after the median and the trim on global routes padded the tree
to them (review rows R97 and R101). The early side is the 115 sinks below
that net, which the ECO stage's clkbuf_16 on it (needed for its 0.815 ns
slew, rows R99 and R100) moved 0.21 ns earlier. Main's flow mends the
cause (R101), but its layout is not finished, so the mend has been
measured only on the tree's placement estimate and on the global routes.
On the full route of main's tree the router still detours 16 upper clock
nets or puts them partly on met1 and met2 (up to 351 um of one net), where
the band's met3 is full; the trim on global routes measures their sinks as
they are routed. The ECO stage keeps the routed tree: its balance of the routed
tree and its lighter delay buffers (`flow/clock_skew.tcl`, rows R92 and
R93, switched off at the top of `flow/eco.tcl` since R99) brought release
1.3's layout to 0.434 ns at ss, but on release 1.4's layout they cost
-0.190 ns at ss, and the release 1.4 attempt (6255817) is the last run in
which they were on.

Margins are small: setup at ss is +0.0788 ns (address lane 1's
`visit_bow_step` from the stream state's `column_valid`), hold at ff
+0.053 ns, and the worst clock pin at tt 145.64 ps against 150 ps.

The global routing stage takes 3 h 1 min, and its router stopped twice on
an edge count below zero (GRT-0228) in runs with other hook settings
(mend-5, mend-7, `runs/rtl_mends.rst`), with the cause not known. The ECO
stage times the halves of a clock net that it splits on placement
estimates, which put the detoured net's sinks 0.43 ns earlier than routed,
so its hold repair on release 1.4 added 94 hold buffers for -0.424 ns that
the routed layout did not show in full; three of their nets came back
routed long and the next pass buffered them (row R100).

Power on the workload is 176.7 mW at tt, 2.1% above release 1.3's
173.1 mW, with 2.4% more cells from the mends and 3.6% more wire.

The SRAM timing comes from a typical-only view. The SRAM output cycles are
half a period, budgeted with a late derate of 2.1 on the SRAM cells.

The design has about twice the 38,000 cells of the requirements' estimate
(pending, size); the plan's Size section shows each unit within 1.65 times
what its function needs.

Seven mutants of the all-logic draw survive the bench, 23 of 30 against the
specification's 85% (pending, mutants, where each survivor is described);
17 of 20 of the control draw are caught. The scheduler does not merge
requests for the same word, which the interface allows.
