# Ouzel-BDP

Ouzel-BDP is the beam data path of a photomask writer ASIC. It takes one scan
column per cycle from the stripe decompressor over AXI4-Stream, holds the
stripe in six line-buffer banks (`sky130_sram_2kbyte_1rw1r_32x512_8`), and
drives 16 beams with one 8-bit intensity each per cycle at 85 MHz, which is
1.36 Gpixel/s. Each beam interpolates between two rows, subtracts an overlap
term of its neighbors' doses, and applies a gain and a level. Registers sit
behind AXI4-Lite on a clock of half the core rate. The block is built flat as
`ouzel_bdp` on sky130hd in an L-shaped outline.

**The design is not signed off.** Release 1.3 (commit edefc4a, tag
`release-1.3`) is route-13's flow with the ECO stage's fixed pin lookup,
rebuilt by one uninterrupted `make signoff` from a clean checkout with an
empty build folder at 10 threads (4 h 49 min). It meets setup at ss
(+0.1429 ns) and hold at every corner in both modes, with no pin over slew
or capacitance, every clock pin within 150 ps at tt and every port register
within 0.372 ns of its clock's mean, and its whole `signoff run` ends
SIGNOFF OPEN with 28 groups passing: what fails is on `signoff/pending`.
Two items stay open: the `clk` tree misses its skew target at ss (0.703 ns
against 0.5 ns; it meets it at ff), and 25 of 30 mutants are caught
against 26. Its setup margin is smaller than release 1.2's +0.3185 ns,
since the repairs of route-13's tree took a longer data path in address
lane 0, and its power is 3.3% higher (173.1 mW), from the trim's delay
buffers. The cell list, the floorplan check, the four-state reset
simulation, the scan shift of all eight chains at 20 MHz and every hand-off
view pass on its final layout. `runs/release_1_3.rst` is the record of
that run, and `doc/integration.rst` describes the release.

Main's flow since then (route-14, `runs/route_14.rst`) keeps route-13's
clock trims and, in the ECO stage on its own extraction, gives the `clk`
tree's delay buffers the lightest clock buffer that keeps their sinks in
place and then balances the routed tree. On a copy of release 1.3's routed
database (route-14e, the same layout) it brought clock power from 62.32 to
53.80 mW and total power to 164.59 mW (4.9% below release 1.3), and `clk`
to 0.434 ns at ss and 0.183 ns at ff on sign-off's extraction, so `make
clock-tree` passes every item, with setup +0.1414 ns, hold +0.0418 ns at
ff and no pin over slew or capacitance. No clean run has judged that flow
yet. The clean `make signoff` of 6255817, main's flow with the tree
balance alone (the release 1.4 attempt, `runs/release_1_4_attempt.rst`),
ended SIGNOFF OPEN with 29 groups passing (only the mutants open) and
passed `make clock-tree` at ss and ff (0.433 and 0.177 ns), but its power
stayed at 173.18 mW, so it is not a release.

Main's RTL mends two faults that release 1.3 carries (design review rows
R94 and R95). The AXI4-Lite slave completed a write or read whose VALIDs
the master withdrew at its reset, and now completes a transfer only where
READY and VALID are high together. At 20 beams the scheduler's spare pick
could lose a word inside the full-rate limits, and now gives a tie of age
class to the bank with more pending requests. The mends add two multicycle
commands for the write VALIDs and bring the netlist to 86,653 cells. They
need a new layout, and no `make signoff` of main's RTL has finished yet, so
the figures below are release 1.3's. The runs of the mended RTL are
recorded in `runs/rtl_mends.rst`. Two clean runs were stopped on setup in
the scheduler, and the third, of 64b3ba7, passed placement with no setup
violation and stopped in global routing on congestion (GRT-0232) in the
stock slew repair. Main's flow now skips the stock global routing stage's
repairs, which reroute without the congestion allowance, and leaves slew,
setup and hold repair to the hook after it (design review row R96). The
fourth run (mend-4, 9ff77ee) passed that point, but one upper `clk` net,
routed 1,760 um round bank 1 on met1 and met2, made 74 sinks up to 0.8 ns
late on the global routes, the trim padded the tree to 7.075 ns, and the
setup repair did not converge, so it was stopped. The fifth run (mend-5,
4c246f4) routed such nets again before the trim, which kept the detour,
and its router stopped on an edge usage count below zero (GRT-0228), so
that step is out of the flow again (R97). The hook now repairs slew and
setup on the full route before the trim as well as after it (R98): in
mend-6, the global routing stage alone on mend-3's clock tree, setup went
from -1.67 to -0.19 ns (4 endpoints) with hold at +0.03 ns and no GCell
over, in 3 h 1 min. Mend-7, with the trim at the 99th percentile, stopped
on GRT-0228 again in its second setup repair. `make signoff` of 519a1d6 at 12 threads then went on
from mend-6's database: detailed routing ended with 0 violations after
64 min, and again after the antenna repair's reroute, after which the
flow's check found 18 nets over the antenna rule and the flow went on
with a further antenna pass. The ECO stage, the views and
the sign-off run of that layout have no result in this record yet. The
detour, the
tree's insertion (median 7.017 ns at ss on mend-6's global routes, above
the plan's 6.8 ns), the router's GRT-0228 stops and the global routing
stage's run time stay open.

![Routed layout of release 1.3](runs/release_1_3_layout.png)

## Targets and results

Figures are from release 1.3's `make signoff` of edefc4a unless the row says
otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Throughput | 1,360 Mpixel/s | 1,360.1 Mpixel/s (RTL, 16 beams) | `signoff run`, bench run `workload` |
| Core clock, setup at ss 1.60 V 100 C | 11.764 ns, slack >= 0 | +0.1429 ns (`func`), +14.075 ns (`shift`); release 1.2: +0.3185 ns | `signoff run` |
| Hold at every corner | slack >= 0 | +0.0496 ns at ff, +0.1074 ns at tt, +0.2758 ns at ss, both modes | `signoff run` |
| Beam and stream ports | port budgets of the interface | met in both modes at every corner | `signoff run` |
| Clock trees | skew 0.5 ns at ss, 0.25 ns at ff; insertion 6.8 and 2.8 ns | clk skew 0.703 ns at ss (open) and 0.239 ns at ff, insertion 5.844 to 6.546 ns and 2.142 to 2.381 ns (midpoint of early and late); axil_clk 0.352 and 0.123 ns, within. Main's flow on the same layout (route-14e): clk 0.434 and 0.183 ns | `make clock-tree` |
| Clock slew at tt | 150 ps at every clock pin | 0 of 11,926 over (worst 147.12 ps) | `signoff run` |
| Port registers from the clock's mean | at most 0.5 ns | clk 0.372 ns at ss, 0.187 ns at tt, 0.114 ns at ff; axil_clk 0.202 ns | `signoff run`, `doc/port_registers.csv` |
| Cells | planned 38,000; sign-off allows 1.5 times it, 57,000 | 84,588 cells and 11,926 flops (main's RTL: 86,653 cells), open: the units' functions alone need 59,930 cells (design plan, Size); `BEAMS` stays 16 | `signoff run` `size` |
| Outline | L, 46% starting utilization | 2,582 x 2,582 um with the notch, die area 6,666,724 um2 (goal at most 6,670,000) | floorplan check, `signoff run` goals |
| Pin sides | stream at the notch, beams at the bottom, AXI4-Lite at the left | met | floorplan check |
| Routing on met1 to met4 | no overflow, clean detailed route | 0 overflow, 0 violations, no antenna net | flow, `signoff run` |
| DRC and LVS | clean | clean (LVS with the SRAMs as black boxes) | `signoff run` |
| Slew and capacitance | within limits | 0 pins over at every corner | `signoff run` |
| Power and IR drop | IR drop within 3% | 173.1 mW on the workload at tt (clock 62.3 mW); static drop 0.044%. Main's flow on the same layout (route-14e): 164.6 mW (clock 53.8 mW) | `signoff run` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 groups pass; mutants open, record open on power until recorded from this run | `signoff run` |
| Scan | 8 chains at 20 MHz | 8 chains, 11,926 flops, shifted at 20 MHz on the final netlist | `scripts/scan_shift.py` |
| Four-state after both resets | no unknown control output | passed on the final netlist | `scripts/four_state.py` |
| Cell list | only listed cells | final netlist clean | `scripts/check_cells.tcl` |
| Hand-off views | read back against the layout | passed for the abstract and pin map, GDS, both timing models, both netlists and the four constraint files; the DEF and the nominal SPEF are written but not read back | `make views` |
| Latency, window to pins | at most 6 cycles | 6 cycles, `L0` = 17 | `doc/plan.rst` |
| Testbench, coverage, mutants | bench passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 bench items; 100% lines, 99.2% branches; 25 of 30 (open) and 17 of 20 | `signoff run` |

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
59 min for release 1.2, 4 h 21 min for the release 1.3 attempt and 4 h 49
min for release 1.3, and runs outside CI. Every step runs, and the target fails if any of them failed.

## Releases

A release is the commit on which one uninterrupted `make signoff` ran from a
clean checkout, and its figures come from that run. It does not wait for
SIGNOFF PASS: `signoff run signoff/ouzel_bdp.toml --release` fails while any
item is pending, and every open item stands in `signoff/pending`.

| Release | Commit | Layout | Setup at ss | `--release` verdict |
|---|---|---|---|---|
| 1.3 | edefc4a (`release-1.3`) | route-13's flow with the fixed ECO pin lookup, `make signoff` at 10 threads | +0.1429 ns | SIGNOFF FAIL, 29 passed; mutants failed |
| 1.2 | 291c325 (`release-1.2`) | route-12's design, `make signoff` at 10 threads | +0.3185 ns | SIGNOFF FAIL, 28 passed; mutants and clocks failed |
| 1.1 | 997421c (`release-1.1`) | route-9's design, `make signoff` at 10 threads | -1.038 ns | SIGNOFF FAIL, 25 passed; mutants, slack, clocks, electrical, record failed |
| 1.0 | bbd549d (`release-1.0`) | route-8 after its ECO stage, RTL frozen as of 7411b9e | -2.265 ns | SIGNOFF FAIL, 25 passed; mutants, slack, clocks, electrical, goals failed |

Release 1.3 is meant for chip integration and replaces release 1.2 under
the revised release rule (review rows R81 and R88 to R90,
`runs/release_1_3.rst`): with setup met, each item is judged against its
limit and against the release only as pass or fail. It meets setup and
hold, every port budget, the electrical and clock-pin bars and the clocks
group, which release 1.2 failed, passes every other group that release
1.2 passed, and meets every own check item by item, `make clock-tree`'s
`clk` skew at ss missing on both. Its record moved on power alone (+3.3%,
under the ceiling of 176.6 mW named before the run), and `runs/signoff.csv`
is recorded from it. The integration notes give each clock's mean
insertion at ss and ff, which your chip balances both instances to: `clk`
6.234 ns at ss (+0.445 ns on release 1.2) and 2.274 ns at ff (+0.155 ns).
`make lockstep` against release 1.1's RTL passes on edefc4a, so nothing
changed at the ports.

Release 1.2 replaced release 1.1 under
the release rule of review row R81 (`runs/release_1_2.rst`): it improves on
release 1.1 in setup at ss, in the electrical count and in the clock-pin
count, meets hold and every port budget, and passes every group and own
check that release 1.1 passed. Its one stated exception is the `clk` tree:
skew 1.125 ns at ss against release 1.1's 0.739 ns, and six port registers
of the stream input up to 0.729 ns after the clock's mean, against 0.31 ns
on release 1.1 and the 0.5 ns that sign-off allows; the integration notes
give every port register's offset (`doc/port_registers.csv`). Its hand-off
views were written by `make views` in that run and read back against the
layout, apart from the DEF and the nominal SPEF, and the integration notes
(`doc/integration.rst`) describe it, with a section on what changed since
release 1.1 (nothing at the ports: `make lockstep` against release 1.1's
RTL passes on 291c325) and one since release 1.0: the core reset's third
synchronizer stage, and the fix of a bank word read and written in the
same cycle (review rows R50 and R51). The cell-list check (`scripts/check_cells.tcl` with the list that the
flow writes, `make final-checks`) is a hand-off item: the final netlist holds
only listed cells. To rebuild a release, check out its commit and run `make
signoff`.

`signoff/pending` on main's head lists what stays open: the mutants; the
`clk` skew at ss of `make clock-tree`, which release 1.3 misses (0.703
ns), the release 1.4 attempt meets in a clean run (0.433 ns) and main's
flow meets on release 1.3's layout (0.434 ns); and the record's power
figure, since main's flow reads 164.59 mW on that layout against release
1.3's recorded 173.11 mW. Each row gives
the best figure and its cause. Insertion figures
are on the midpoint basis that `make clock-tree` checks and from which the
plan derives the 6.8 ns budget at ss: release 1.3's latest `clk` sink,
6.546 ns at ss, is within it.

The `--release` run of release 1.3 ran on the release's build with the
checkout of edefc4a holding the pending list and `runs/signoff.csv` that
land with the release (the file recorded from that build). It ended
SIGNOFF FAIL with 29 groups passing, the record among them; only the
mutants failed, since the release bars allow no open item.

The `--release` run of release 1.2 ran on the release's build with the
checkout of 291c325 holding the pending list and `runs/signoff.csv` that
land with the release (the file recorded from that build). It ended
SIGNOFF FAIL with 28 groups passing, the record among them; mutants and
clocks failed, since the release bars allow no open item.

The `--release` run on 997421c failed on the open items and on record,
since `runs/signoff.csv` on that commit holds release 1.0's figures; the
file is recorded from release 1.1's build after it.

Release 1.0 is kept for reference and carries the bank read-write fault.
Its layout was first built stage by stage. A `make signoff` from a clean
checkout of bbd549d with an empty build folder at 8 threads later ran without
a restart in 4 h 58 min and reproduced every figure of release 1.0: setup
-2.265 ns at ss (87 endpoints, TNS -34.49 ns), `beam_valid` -0.333 ns (14 of
178), hold +0.040 ns at ff, 2,493 clock pins over 150 ps at tt, one port
register at 0.837 ns, 594 slew and 3 capacitance pins, 158.43 mW, and the
die-area goal failed. Its `signoff run` ended SIGNOFF OPEN with 25 groups
passing against that commit's pending list.

## Since release 1.1: route-10 to route-14

route-10 took the causes read in route-9's record (`runs/route_10.rst`,
review rows R56 to R65): the address unit's own copy of the stream input's
control state, a line-start flag looked up for each candidate word, the
spare read register at the middle of the bank column, a clock slew bar in
the trim, the spacing rule on the trunks, a 30% repair margin and an ECO
stage that repeats on extracted parasitics. It reached global routing.

route-11 is the timing closure of release 1.1 with the ports, latency,
outline and testbench held (`runs/route_11.rst`, review rows R66 to R70).
The beams' overlap stage selects among the sum's multiples by radix-4 digits
of the coefficient; each SRAM output buffer sits over its pin with its net
kept from repair, and the rows within 7.5 um above and below a bank are
cleared; design and setup repair no longer use the delay buffers and may
resize across widths; setup after the tree is repaired to 0.3 ns on an
estimate with 18% more wire capacitance; port buffers are plain buffers.
`make lockstep` against release 1.1's RTL shows the ports unchanged.
`make endpoint-classes` lists setup endpoints by class after global
routing and against a later database, and `make sram-read-nets` lists the
384 SRAM read-data nets; `make route` writes both after global routing and
after the ECO stage, and `make signoff` checks the SRAM nets of the final
layout.

route-11 routed globally without overflow, with every SRAM output driving
its own buffer within 13.8 um, but at -0.79 ns of setup and -0.43 ns of
hold (five endpoints), and no class of endpoint keeps the margin that
release 1.1 lost after global routing. Routed in detail without a
violation, and timed on the ECO stage's own extraction before its first
pass, it reads -0.153 ns of setup at ss (13 endpoints, TNS -1.14 ns,
against release 1.1's -0.735 ns at the same point), 32 pins over slew and
one over capacitance, and -0.434 ns of hold at three SRAM data inputs and
one scan input; every class of endpoint gained from global routing to the
routed layout but two, which lost at most 0.04 ns. Its ECO stage's first
pass lost setup (-0.277 ns) and was dropped; its second, sizing alone, met
hold at both corners, left 5 slew pins and none over capacitance, and reads
-0.103 ns of setup at ss (3 endpoints, TNS -0.20 ns) on the stage's own
extraction. The stage was stopped there, and the final stage, the views and
the whole `signoff run` did not run on it. Its global routing
stopped twice on the incremental route of its last hook before the third
start routed, so route-11 has no uninterrupted `make signoff`, and release
1.1 stays the release.

The clean `make signoff` of 3e26a5b (route-11's flow and release 1.1's
design with the radix-4 overlap stage) at 10 threads routed without a
violation and read -0.196 ns of setup at ss before its ECO stage, and
-0.022 ns after the stage's first pass, on the stage's own extraction. It
stopped 2 h 49 min in, in the stage's second pass, on EST-0104, and was
not restarted (`runs/release_1_2_attempt.rst`). A copy of its routed
database, finished outside `make signoff` by the fixed ECO stage and the
flow's finish stage, met setup (+0.0057 ns at ss) and hold (+0.0502 ns at
ff) at sign-off, with one clock net over slew at ss and 16 clock pins over
150 ps at tt; it was finished by hand from a saved stage, so it is no
release. `make eco-calibration` compares the ECO stage's timing with
sign-off's on the same endpoints; once the stage read its extraction before
the constraints and timed one corner a session, the two agreed to the
picosecond on release 1.1 and on that layout.

route-12 (`runs/route_12.rst`, review rows R72 to R80) keeps the ports,
latency, outline and testbench. The beams' gain stage keeps the gain as
radix-4 Booth digits, the scheduler marks crowded classes in one tree, and
the lanes choose the bow entry after the visit register; `make lockstep`
against release 1.1's RTL passes with fourteen faults, and `make
overlap-exhaustive` compares the overlap stage with release 1.1's over every
input. The clock trees hang gates and plain leaf buffers under separate
level-one buffers, keep every gate at `sdlclkp_4`, and put the packer's
port 0 writers on the port 0 branch; the spare read's OR moves to the bank
column whole. The ECO stage sizes in place, inserts buffers only where
sizing cannot clear a pin, checks every rerouted net's length and times as
sign-off does. route-12 itself was built stage by stage beside the clean
run of 3e26a5b: it routed without a violation, its ECO stage ran to its end
under `make route` in one pass, and on sign-off's extraction it meets setup
(+0.3185 ns at ss) and hold (+0.0511 ns at ff) in both modes with no pin
over slew or capacitance and no clock pin over 150 ps at tt. Its `clk`
tree misses: skew 1.125 ns at ss and 0.417 ns at ff, with six stream-input
port registers up to 0.729 ns from the mean. Only part of `signoff run`
(parasitics, slack, electrical, clocks, corners) ran on it, so it is not a
release by itself. Its flow's clean `make signoff` of 291c325 reproduced
its final netlist exactly and became release 1.2.

route-13 (`runs/route_13.rst`, review rows R81 to R86) rebuilds the `clk`
tree at the causes of route-12's routed spread, read per sink group and
tree node on route-12's databases (`scripts/clock_groups.tcl`): the arm's
tree and the port 0 branch crossed bank rows, which routing went round,
and the trim's clock wire figures were 23% high in capacitance against
sign-off's extraction. The arm is now split by row channel and the port 0
branch by line, each part fed along the channels; the trim takes fitted
clock wire figures; and the hook after global routing trims again on the
global routes before the slew, setup and hold repairs. Its global routing
stage ran under `make route` to its end: `clk` spreads 0.520 ns at ss and
0.199 ns at ff on the global routes (1.412 and 0.485 ns on route-12), with
every port register within 0.27 ns of the mean, setup -0.087 ns and hold
+0.035 ns at ff. Its clean `make signoff` of e1796f5, the release 1.3
attempt, routed it: every port register within 0.372 ns of the mean and
the `clk` tree 0.239 ns at ff, both within target, and 0.703 ns at ss,
0.203 ns over (`runs/release_1_3_attempt.rst`). Its flow with the ECO
stage's fixed pin lookup became release 1.3 (`runs/release_1_3.rst`).

route-14 (`runs/route_14.rst`, review rows R91 to R93) lists where the
trees spend insertion, spread and power (`scripts/clock_listing.sh`) and
balances the routed `clk` tree in the ECO stage, which brought the
attempt's layout to 0.433 ns at ss and 0.177 ns at ff on sign-off's
extraction. Its four trials of cheaper delay buffers in the trims did not
reach a routed result: one padded 4,220 branches, and two others stopped
in the global routing stage's slew repair on a GCell one track over. The ECO stage now gives the delay buffers the
lightest drive instead (route-14e): 53.80 mW of clock power and 164.59 mW
in all on release 1.3's layout, with the tree at 0.434 and 0.183 ns.

**The design is not signed off.**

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

The floorplan check (`scripts/check_floorplan.tcl`) holds the placed design
to the outline, keep-outs, pin sides, macro orientation and spacing, routing
layers and scan chains. An item that `signoff/pending` lists as
`floorplan_ITEM` is printed as open and does not fail the check.

## Known weaknesses

Release 1.3's `clk` tree misses its skew target at ss, 0.703 ns against
0.5 ns, though it holds every port register within 0.372 ns and meets the
ff target (0.239 ns). Its spread on the global routes was 0.451 ns on the
trim's own basis, and routing widened it, moving the band's sinks by the
region's wire capacitance (0.228 fF/um in the band's middle and left, 0.17
to 0.19 fF/um at its right end), which no layer figure follows
(`runs/route_14.rst`). Main's ECO stage now balances the routed tree and
gives the trims' delay buffers the lightest drive, but no clean run has
judged it. The trims balance by padding: release 1.3's 1,926 delay buffers
take 13.06 mW of its 62.3 mW of clock power; main's flow keeps them all,
1,537 of them as clkbuf_1, and a trim with fewer pads has not yet passed
global routing. Setup at ss is +0.143 ns, smaller than release 1.2's
+0.318 ns, in address lane 0's `gather_phase` to `visit_flag` path; on
route-14e it is +0.141 ns in `g_beam[0]`'s overlap path, through a hold
buffer of the ECO stage.

The worst clock pin at tt is 147.12 ps, 2.9 ps inside the 150 ps bar, and
hold at ff is +0.050 ns on release 1.3 (+0.051 ns on release 1.2): both
have little margin against a changed tree.

The ECO stage of release 1.1 repaired in one pass on estimates and left
155 slew pins at ss. The stage now repeats on extracted parasitics, sizes
in place and times as sign-off does (review rows R63, R64, R77, R78); in
releases 1.2 and 1.3 it ran to its end inside `make signoff` in one pass,
and `make eco-calibration` on each release's final database finds the
stage's slack equal to sign-off's on every endpoint, in both modes at both
corners.
It does not repair clock nets: a clock net over slew after routing stays.

The SRAM timing comes from a typical-only view. The SRAM output cycles are
half a period, budgeted with a late derate of 2.1 on the SRAM cells; on
release 1.2 the spare read keeps +1.126 ns at ss (the ECO stage's
extraction), against an aim of 1 ns, after +0.269 ns on release 1.1.

The design has about twice the 38,000 cells of the requirements' estimate;
the plan's Size section shows each unit within 1.65 times what its function
needs. The address unit and the scheduler have no placement region of their
own: route-12 and route-13 met setup at ss without them, so the plan
closes that item (review row R41).

Five mutants of the all-logic draw survive the bench, 25 of 30 (83.3%)
against the specification's 85%, after three attempts. One holds lane 1's go
flag high; the window uses it only to mark a word empty, and a word without a
request is never loaded, which the `last_chance` case of the `edges` run now
drives (review row R58). One changes the delay taken at a line's first
column, which only alters words in the previous line's blank tail, and the
interface requires that tail to be zero (R59). Three change how the
scheduler's spare pick treats single entries, which only moves a grant a
cycle later or from the spare bus to port 1; the `bank_load` run makes no
word late with any of them (R53, R54). Of the control draw, 17 of 20 are
caught on release 1.2 (19 of 20 on release 1.1; the draw follows the
RTL). The scheduler does not merge requests for the same word, which the
interface allows.

Release 1.0 carries a fault that release 1.1 fixes: a bank word read and
written in the same cycle after a register reset, when a line starts off a
word boundary (review row R51). The bench run `read_write` fails on the
frozen RTL through the bank's assertion and passes on the RTL since. Main
does not carry the fault, so it has no pending row.
