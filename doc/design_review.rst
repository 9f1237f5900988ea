Design review
=============

The plan of Ouzel-BDP was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding came with a failing case. A
second reading of the plan and the requirements added rows R12 to R16, which
were found by reasoning, with nothing run. Row R17 comes from the first full
pass through routing. The floorplan that it changed was reviewed in the
same way, by a reviewer who had only the requirements and the plan, which
gave rows R18 to R21. Rows R22 to R28 come from reading the route of the
column floorplan. The change of the unit boundaries that R23 made was
reviewed in the same way, which gave rows R29 to R34. Rows R35 to R41 come
from reading route-7, and the retiming of the control paths across the band
that R38 made was reviewed in the same way, by one reviewer with only the
requirements and the plan, which gave rows R42 to R47. Row R48 comes from
reading route-8 (the spare bus), row R50 from the sign-off of route-8 (the
beam outputs) and row R51 from the lockstep comparison with the frozen RTL.
The revisions after route-8 were reviewed in the same way, by one reviewer
who also had that layout's record, and row R49 is its finding on the spare
bus. Row R55 comes from reading route-8's placement (the lane), and rows R52
to R54 come from the review of the lane's lookup and the
mutants that survived route-8's sign-off run, and record the bench runs that
answer them. Rows R56 and R57 come from the sign-off of route-9, whose
failing endpoints all ran from the stream input to the lanes, and from the
review of the revisions after it. Rows R58 and R59 record the bench runs for
the mutants that survived route-9's sign-off run, and for a core reset
released in the middle of a line. Rows R60 and R61 come from the review of
the revisions after route-9 (the clock pins at typical and the spare read's
SRAM cycle), row R62 from route-9's own record (the clock nets' spacing
rule), rows R63 and R64 from reading route-9's ECO stage and its sign-off,
row R65 from the stage listing of route-9's worst path, row R66 from
route-10's global routing (the beams' overlap stage), row R67 from the
listing of release 1.1's setup endpoints by class, after global routing and
routed, row R68 from the global routing of route-10 at the SRAM pins, and
rows R69 to R71 from the repair's settings, the clock trim and the ECO
stage, rows R72 to R75 from the stage listing of route-11's routed setup
misses, rows R76 to R80 from the review of the revisions after
route-11, by one reviewer with the requirements, the plan and route-11's
record, rows R81 to R85 (findings W1 to W5) from the review of the
revisions after route-12, by one reviewer with the requirements, the plan,
route-12's record, the pending list, the clock hooks, the ECO stage and the
clock-tree check, row R86 from the listing of route-12's routed clock
tree by sink group and tree node, row R87 from the sign-off of the
release 1.3 attempt, rows R88 to R92 (findings X1 to X5) from the
review of the revisions after the release 1.3 attempt, row R93 from
route-14's trials of the trims, rows R94 and R95 from failing cases in
the RTL of release 1.3, rows R96 to R100 from the runs of the mended
RTL, and row R101 from the full route of mend-3's tree. The table gives
each failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Windows 4, 10 and 16 at an offset of -1/32 row put rows 6, 12 and 18
       three times each on bank 0. Nine row streams need nine reads in eight
       cycles, and port 1 gives eight.
     - high
     - The scheduler also reads port 0 in cycles that the packer leaves free
       and returns the word on a spare bus. The combined shifts of all windows
       must lie within one row.
     - run ``bank_load``, model bank-load figure 9, and no underrun
   * - R2
     - A delay-0 beam reads the word that holds its column while the stream
       pauses inside that word, and gets the word of 1,024 columns earlier.
       Without a pause the read can meet the write of the same word.
     - high
     - A fixed lag of 16 columns, requests that can be granted only from
       ``t + 9``, after the word's write, and ``L0`` derived from them.
     - run ``short_delay``, and the bank's assertion that no port 1 read meets a
       port 0 write of the same word
   * - R3
     - The bow index counted columns since reset, so 1,000-column lines start
       at different bow entries. Delayed beams spilled a line's last columns
       into the next line.
     - high
     - The bow position counts from the start of the line of the shown
       column. Lines are whole words and end with blank columns.
     - run ``bow_lines``
   * - R4
     - The edge beams need the doses of the guard windows as neighbors, but
       only the beams interpolated.
     - high
     - Pixel select and interpolation are in every window.
     - run ``edges``
   * - R5
     - With offsets 0 and ``delay[w] = w`` both rows of a window are granted
       in one cycle, but the window had one select.
     - high
     - Two row slots per window, each with its own select.
     - run ``bank_load``, which runs the stagger test after its own
   * - R6
     - An asynchronous register reset changes ``delay[5]`` between ``clk``
       edges, inside an untimed path.
     - high
     - Both resets pass a two-stage synchronizer and act synchronously.
     - runs ``resets`` and ``register_reset``
   * - R7
     - A one-cycle underrun in ``clk`` between two ``axil_clk`` edges is never
       sampled by a flag kept in ``axil_clk``.
     - medium
     - Status flags are kept in ``clk`` and cleared by a register write.
     - run ``underrun``
   * - R8
     - The mapping ``r mod 6`` overflows at 20 beams and names a missing bank
       at 12.
     - medium
     - ``r mod banks`` at ``(r div banks) * 128``. ``BEAMS`` moves only if the
       first synthesis misses the cell estimate.
     - ``tests/run_beams.sh`` at 12, 16 and 20 beams
   * - R9
     - With the macro rows flush left, the wires between the upper arm and the
       beam band exceed the tracks that the channels give.
     - high
     - Beam coefficients sit in the band on a shared bus, and the address
       unit and scheduler sit in a 250 um left channel.
     - global route of the placed design
   * - R10
     - A macro flush with the core edge leaves its side pins unreachable.
     - high
     - No macro side on the core edge, at least 60 um on each side.
     - floorplan check in CI, global route
   * - R11
     - ``axil_clk`` is ``clk`` divided by 2, so a 20 MHz shift clock gives its
       chain 10 MHz.
     - medium
     - In test mode the chip passes ``clk`` to ``axil_clk``. The integration
       notes state it.
     - scan shift simulation at 20 MHz on both clocks
   * - R12
     - Offsets 0, ``bow_shift`` 3, ``delay[w] = 8 w`` and ``bow[j] = (j mod 6)
       - 3`` rows keep every entry legal, but each window reads its own bow
       entry, and all lower rows fall in bank 0. Twelve reads miss in every
       eight cycles.
     - high
     - The full-rate limit counts each window's offset and bow entry at its
       own shown column, and the model reports the bank load of that
       combination.
     - run ``underrun`` with this configuration, flagged by the model as outside the limits
   * - R13
     - With a largest delay of 100, a 1,000-column line with 100 blank
       columns shows its last 16 exposed columns after the next line start,
       or never after the last line.
     - high
     - A line must end with at least the largest delay plus 16 blank columns,
       the last line too.
     - run ``bow_lines``, exposed pixels before the next line start
   * - R14
     - A core reset after column 402 of a 1,000-column line restarts the
       packer at column 0 inside a line, so every later line starts inside a
       word.
     - high
     - After a core reset the block discards columns until the first
       ``s_axis_tuser``, which becomes column 0, and shows zero until then.
     - run ``core_reset``, a core reset at each of the eight column phases
   * - R15
     - ``clk`` and ``axil_clk`` enter at separate ports. A skew of 150 ps
       between them breaks hold on a short crossing path that closed at zero
       slack.
     - medium
     - The interface between the clock ports allows 0.10 ns of skew. The
       constraints add it to the uncertainty between the two clocks in both
       directions, and the integration notes make it a requirement.
     - the constraints of both modes, held by ``signoff run --early``
   * - R16
     - A register reset cannot reach a register whose clock gate opens only
       on its write strobe, so old coefficients survive the reset.
     - high
     - Every register group's gate opens on its write strobe or the
       synchronized register reset. The minimum reset length includes the
       gate's latency.
     - run ``register_reset``, a register reset from non-default contents
   * - R17
     - Two rows of three banks across the lower part of the L leave the beam
       band 330 um. About 620 wires run the band's whole length, over some
       46,000 cells, and global routing keeps more than 20,000 overflow after
       15 iterations at every band height and channel that the lower part
       allows.
     - high
     - The banks stand in three rows of two at the left, partly in the upper
       arm, which leaves a band of 600 um and puts the scheduler and the
       address unit under the notch, next to the band.
     - global routing probes ``grt-e2`` and ``grt-col1``, and run ``route-5``
   * - R18
     - At y = 1,520 um a line across the arm meets two banks and leaves
       about 480 vertical tracks, against some 1,320 wires if the register
       file, with the bow table, delays and offsets, stays at the top of the
       arm.
     - high
     - The delay, offset and bow registers are placed with the address unit
       in the band (none of their 836 registers above y = 1,460 um in the
       first placement), so only the register file's write bus and read
       path cross the arm. The plan states which wires cross it.
     - global routing probe ``grt-col1``
   * - R19
     - A tree at the plan's 5.88 ns insertion target leaves nothing of the
       beam bus's 5.51 ns output budget.
     - medium
     - None needed. Port budgets count from the mean clock arrival at the
       registers, since the constraints are read again against the built
       tree, so insertion delay does not enter the budget. The skew of the
       port registers to that mean is held by sign-off's clock check.
     - sign-off groups ``clocks`` and ``slack``
   * - R20
     - Windows 0 to 10 lie under the bank column, not under the scheduler,
       so at x = 1.5 mm the band carries about 790 long wires against about
       706 usable met3 tracks.
     - medium
     - The plan states the count. The excess runs on met1, and global
       routing is judged on the whole band.
     - global routing of run ``route-5``
   * - R21
     - Stream pins spread over the whole notch edge would face only the
       64 um channel beside the two lower rows.
     - low
     - The stream pins take the top 400 um of the notch edge, beside the
       packer.
     - pin placement in the floorplan stage, floorplan check
   * - R22
     - Detailed routing started on a global route with 3,162 overflow and
       left 134,634 violations after its first pass, most of them met1 and
       met2 shorts where the placer had packed the band's left half to over
       50%.
     - high
     - The placement targets a density of 0.30 and the band takes 954 um.
       Global routing stops the flow on any overflow, and the flow's repair
       after global routing and its antenna repair are restored.
     - global routing probes ``grt-b1`` and ``grt-b3``, and run ``route-6``
   * - R23
     - Each window received 20 select and load wires from the address unit
       and the scheduler, 360 wires across the band beside the seven read
       buses, and the address unit's per-window registers were pulled
       along the band after them.
     - high
     - Each window forms its own crossbar select and decodes the grants,
       the lane results and the column from 88 wires of shared, tagged
       buses. Four wires of line settings remain for each window.
     - every bench run, the beam-count test, and ``flow/band_wires.tcl``
       on the placements of ``route-6`` and ``route-7``
   * - R24
     - The band's cells piled up at its left and in two clusters at its
       right, while the region under the notch above the band stayed
       nearly empty.
     - medium
     - The band takes the height that the arm can spare, the placement
       target is near the mean density, and the band registers are seeded
       on a lattice in each slice.
     - density maps of ``route-6`` and ``place-b4``
   * - R25
     - Tree targets of 5.88 ns insertion and 2.94 ns skew came from no
       budget. Without the builder's balancing, the AXI4-Lite port
       registers sat 0.75 to 2.0 ns after the ``axil_clk`` mean.
     - high
     - The Clocking section derives the targets from the budget. Clock
       gates are cloned onto compact groups and lifted, and delay buffers
       pad the early sinks.
     - ``make clock-tree`` at ss and ff
   * - R26
     - Repair after global routing and antenna repair were left out of the
       flow for a congested route.
     - medium
     - Both are the flow's own again, with the SRAM inputs' gate area in
       the flow's copy of their LEF.
     - run ``route-6``
   * - R27
     - Synthesis gives about twice the planned 38,000 cells.
     - medium
     - The Size section gives cells and flops per unit and the function
       that sets each. The beam is 1.9 times its estimate, and its
       recovery is listed in the run record Synthesis and sizing.
     - ``make unit-sizes``
   * - R28
     - One scan input missed hold by 0.05 ns after repair with placement
       parasitics, and nothing repaired hold on the routed layout.
     - medium
     - A scripted ECO stage on the routed database repairs setup and hold
       from the layout's own extraction and mends leftover hold endpoints
       with a delay cell.
     - the ECO stage of run ``route-6``
   * - R29
     - The plan said that a window takes its lane result at ``t + 8`` as its
       next word's settings. With alternate bow fractions of 16 and 0,
       every word would then be interpolated with its successor's fraction,
       and a result written at ``t + 8`` would be missed.
     - high
     - None in the design: the window keeps the result in a request
       register, holds it for the boundary at ``t + 8`` (from the bus if
       the lane writes at that edge) and loads it into its next word's
       settings at stage 0, as the address unit did before. The plan's
       text was wrong and is corrected. The new RTL ran in lockstep with
       the previous one through every bench run and 12 more seeds with no
       difference in any window's settings.
     - every bench run; a run with alternate bow fractions at every lane
       step is not yet written
   * - R30
     - The units table said that the scheduler serves every request for a
       granted word at once, which the grant bus, naming one window a
       read, cannot do.
     - medium
     - The text is corrected: each read serves one request, as the
       scheduler section states.
     - no run yet sends two windows to one word in the same cycle
   * - R31
     - With the register slave at the band's left end, about 840 register
       wires would run 1.4 to 2.5 mm to the address unit.
     - medium
     - None needed. The placer puts the window and bow registers beside
       the address unit (their means at x = 1.09 and 0.71 mm, against
       1.21 mm for the address unit's copies in ``route-7``), so only the
       slave's write bus and read path run from the left edge.
     - placement of ``route-7``
   * - R32
     - The measured ss to ff ratio of 2.42 puts a tree at the 6.8 ns ss
       limit at 2.81 ns at ff, over the 2.7 ns ff target.
     - low
     - The ff insertion target is 6.8 / 2.42 = 2.8 ns.
     - ``make clock-tree``
   * - R33
     - The plan's list of wires through the vertical channels leaves out
       the packer's writes to the lowest row, the spare addresses and the
       column bus, about 493 wires against about 600 tracks.
     - low
     - Global routing with every net is the measure: ``route-6`` ended
       without overflow after the tree.
     - global route of ``route-6`` and ``route-7``
   * - R34
     - The size table predates the change of the unit boundaries.
     - low
     - ``make unit-sizes`` is run again on the new RTL.
     - ``make unit-sizes``
   * - R35
     - The clock trees were balanced after the fact: gates cloned onto
       groups of up to 64 registers over 200 um, then 1,812 delay buffers.
       ``clk`` skew read 1.09 ns after the tree and 2.15 ns routed.
     - high
     - The trees are built by the flow's own hook: leaf groups of at most
       16 sinks under gates and leaf buffers, a tree of equal depth for the
       band and for the arm, a trunk from each pin, and trimming by size
       before any delay buffer (Clocking).
     - ``make clock-tree`` on ``route-8``
   * - R36
     - The flow's estimates took the platform's wire resistance, 1.5 to 1.9
       times below that of the max rules that sign-off extracts the slow
       corner with, so routed setup at ss read 0.86 ns below the figure at
       global routing.
     - high
     - The flow's layer parasitics at ss are those of the max rules.
     - ``scripts/timing_gap.tcl``, run record of ``route-7``
   * - R37
     - Slew was repaired once, before timing repair, the incremental routes
       and antenna repair, and 2,530 pins were over the limit after routing.
     - medium
     - Repair of slew and capacitance runs again after global routing, and
       the ECO stage repairs them on the routed database.
     - global route and ECO stage of ``route-8``
   * - R38
     - The worst path of ``route-7`` ran from the scheduler's spare bank
       register through the spare multiplexer to window 17, the width of the
       band, and ``route-6``'s through the lane's bow lookup and add.
     - high
     - The spare bank is decoded a cycle earlier into a select register for
       each bank, the lane registers its looked-up bow entry, and the
       scheduler keeps its own copy of the packer's drain slot. Nothing seen
       at the ports changes (Control paths across the band).
     - ``make lockstep``, every bench run
   * - R39
     - The beams' partial products were mapped as a NAND and an inverter.
     - medium
     - Synthesis maps every AND that drives an adder to ``and2_1`` before
       ABC: 75,191 cells against 80,376. The Kogge-Stone carry networks stay,
       since without them the beam's overlap stage keeps 0.20 ns.
     - run record Synthesis and sizing
   * - R40
     - The plan held the routed layout to the 46% starting utilization.
     - medium
     - 46% is the starting figure of the netlist that enters placement. The
       die is 2.62 mm high, the lowest that keeps the 954 um band and rows
       above the top bank row, for a starting utilization of 44.7%
       (Floorplan).
     - ``make check-floorplan``
   * - R41
     - Placement spreads the address unit over about 0.7 mm2 across the
       band's middle.
     - medium
     - Not taken in ``route-8``: a region for the address unit and the
       scheduler needs a placement study of its own, and ``route-8`` was
       spent on the trees and the control paths. Closed without regions
       after ``route-12`` and ``route-13`` met setup at ss without them
       (plan, Floorplan).
     - release 1.2 (+0.3185 ns at ss) and the release 1.3 attempt
       (+0.1393 ns), run records release 1.2 and release 1.3 attempt
   * - R42
     - The lane's first stage now ends in the 64:1 bow select, the bypass
       selects and the write bypass. After placement of ``route-8`` the
       ``visit_bow`` endpoints read -1.31 ns at ss with ideal clocks,
       against +1.21 ns at ``request_address``.
     - medium
     - Closed by R55. The bow select now starts from a registered index,
       and after global placement of fdb8f20 the path from the index
       registers to ``visit_bow`` keeps 3.30 ns. The endpoint still reads
       -0.44 ns through the line-start flag, which R55 leaves open.
     - placement of ``route-8`` and of the RTL of R55
   * - R43
     - The lockstep harness tied ``test_mode`` to 0, so the test-mode terms
       of the register slave's bow announcement were never compared.
     - medium
     - A lockstep run in test mode, with ``clk`` passed to ``axil_clk``, and
       a fault that removes those terms.
     - ``make lockstep``
   * - R44
     - The lockstep faults covered only the write bypass, and two faults of
       the reset bypass passed at the seed that the target runs.
     - medium
     - Faults of the reset bypass, of entry 0 on line starts and of the
       second ``clk`` cycle's choice, each caught by the target.
     - ``make lockstep``
   * - R45
     - The plan did not say that in test mode the slave announces in every
       cycle of a write or a reset, nor list the announcement among the
       ``axil_clk`` to ``clk`` transfers.
     - low
     - The plan's text is corrected.
     - reading
   * - R46
     - The spare select registers sit in the crossbar, which no script
       places beside its bank.
     - low
     - None: their paths keep 8.6 ns of setup slack after placement of
       ``route-8``.
     - placement of ``route-8``
   * - R47
     - The lockstep stimulus leaves out short and misaligned lines,
       overlapping AXI traffic, resets at their minimum length and partly
       overlapping resets, and starts comparing at cycle 12.
     - low
     - Cases that the specification allows are added where the harness can
       drive them; the rest are listed in the plan.
     - ``make lockstep``
   * - R48
     - The worst path of ``route-8`` at global routing ran from bank 2's
       spare select register in the arm through the 6:1 AND-OR of the
       per-bank spare read registers and the spare bus to window 17 at the
       band's far right, 11.2 ns of data path. The read registers sat beside
       the SRAMs, so the cycle before them carried a few microns and the
       bound cycle about 3.4 mm (run record of ``route-8``, Global routing
       and Sign-off).
     - high
     - Each bank gates its port 0 output with its own pending spare read,
       registered at ``G + 1``, and the six gated words are ORed into one
       spare read register that captures at ``G + 2`` and can be placed
       toward the windows. The crossbar's select registers of R38 and R46
       are removed. Port 1's read register takes ``dout1`` with nothing
       between (Floorplan, Control paths across the band).
     - ``make lockstep`` against 7411b9e, every bench run, and the timing of
       the next layout
   * - R49
     - A select ahead of the spare read register taken from the crossbar's
       select registers, which load ``spare_bank`` at ``G + 2``, the edge at
       which the read register captures, takes every spare word with the
       bank of the previous spare read.
     - high
     - The select is the bank's own pending spare read, valid from
       ``G + 1``. The path from the SRAM's falling edge through the AND and
       the OR to the read register is half a period, which the constraints
       must budget with a margin for the slow corner.
     - ``make lockstep`` and its spare fault, which gates with the request a
       cycle early
   * - R50
     - The beam outputs were forced to zero by the core reset through gates
       after the output registers, so all 130 beam pins waited on one
       synchronizer flop in the middle of the die. In the sign-off run of
       route-8 (run record route-8, section Sign-off) 37 of them missed by
       up to 0.36 ns at ss, from ``u_core_reset.stage[1]`` to
       ``beam_data[19]``.
     - high
     - Every beam pin is driven by a register, cleared one edge ahead of the
       core from the second stage of a three-stage core synchronizer, with
       the test-mode path kept. The core reset moves one ``clk`` cycle later
       against ``rst_n`` (Resets, and the interface document).
     - ``make lockstep`` against the frozen RTL with its ``rst_n`` one cycle
       late, and its ``port_clear`` fault; runs ``resets`` and ``core_reset``
   * - R51
     - A window whose delay changes at a line that starts off a word boundary
       can have the old line's last boundary and the new line's first in
       flight together. The lane serves only the younger, but the older
       still sends its request at ``t + 7`` with the younger's word, the one
       that holds the line start, before the packer has written it. The
       lockstep comparison with such lines read and wrote one bank word in
       the same cycle (bank 4, word 267, at seed 6 with the two-stage core
       synchronizer, and three words each at seeds 12 and 14 with three
       stages). The other row slot of that request can read the previous
       lap's word. In these runs the window's restart discarded both words
       before they were shown.
     - high
     - A visit that serves a younger boundary clears the older boundaries
       from the window's pipeline, so that they make no request. The
       bench run ``read_write`` repeats the case at the ports: delays of 11
       to 14 drop to 0 by window writes or by a register reset during a
       first line of 164 to 167 columns, at six starting cycles. On the
       frozen RTL the bank's assertion fails in 2 of the 36 rounds. The
       beams of a misaligned line are not specified, so the run fails only
       through the assertion, in RTL simulation, and a netlist simulation
       cannot show it. It passes on the fixed RTL, and the lockstep
       comparison shows no port changed.
     - run ``read_write``, lockstep case ``odd`` at seeds 12 and 14
   * - R52
     - A boundary that its lane visits at age 5 writes its result at the
       edge at which the request goes out, and no bench run landed a bow
       write or a register reset on a lane's lookup at a known age.
     - medium
     - Every window takes one delay, so the six windows of a lane meet each
       boundary together and are visited at ages 0 to 5. The start of a bow
       write moves one cycle a line over 24 cycles across the lookups of one
       boundary, at four delays: the entry rewritten with its own value, so
       that every beam word is checked, the entry changed, and a register
       reset. It passes on the frozen RTL.
     - run ``bow_lines``
   * - R53
     - Mutants 17, 19 and 20 of the all-logic draw (run record route-8,
       Sign-off) survive. They change the spare pick of window 7's even slot
       in bank 2 at age 2 and of window 6's odd slot in banks 3 and 5 at
       age 3, and each costs at most one port 1 read or one spare candidate
       of that bank.
     - low
     - None found. The ``bank_load`` run now puts nine row streams on banks
       2, 3 and 5 in turn, with windows 6 and 7 among them, at all eight
       column phases of the delays, half of them with pauses, and no word is
       late with any of the three mutants. Each window has one even and one
       odd row, so at most two banks of one parity carry nine streams and
       need one spare read each in 8 cycles, while that parity has port 0
       free in at least 4 of the 8. That margin takes up the lost read,
       which is reasoning and not a proof. The mutants stay open.
     - run ``bank_load``
   * - R54
     - Mutant 18 takes bit 4 of window 6's delay as 0 at a line's first
       column, and mutant 14 holds lane 1's go flag at 1 for windows 1, 4,
       7, 10, 13 and 16. Both survive.
     - low
     - None. With mutant 18 the word asked for at the line start lies two
       words later in the previous line's blank tail, which is zero by the
       overscan rule like the right one. It cannot hold a line start, since
       that line is at least the delay plus 16 columns long, and window 6
       cannot leave the guard rows. With mutant 14 a word that makes no
       request is never loaded, and a window shows a word only once it is
       loaded, so the empty mark changes nothing seen at the ports. Not
       checked is a word granted at its last chance that is followed by a
       word without a request. Both mutants stay open.
     - none
   * - R55
     - The lane's first stage formed the bow index and looked it up in the
       same cycle: the gather of the window's position, the increment, the
       shift and the 64:1 select with its write bypass, behind the stream
       register for a boundary in the visit's own column. ``visit_bow`` was
       the worst endpoint of the design, -1.31 ns at ss after placement and
       -1.91 ns routed (route-8: trees built by construction, slow-corner
       estimates, retimed control paths, sections Synthesis and placement,
       and Sign-off). A third stage would send a boundary visited at age 5
       with the previous word's bank and address.
     - high
     - The lane forms the index of the window that it visits next one cycle
       ahead, for each of the three shifts that the visit can use, and the
       visit picks one registered index (Address unit). The lane also
       copies the window's delays ahead, so that a boundary in its own
       column and that boundary's word need no gather. Rotation, stages,
       lanes and ports are unchanged. At ss with ideal clocks and no wires
       the select runs 15 cells (4.56 ns) from the index registers, against
       28 cells (6.27 ns) from the window's position before. After global
       placement of fdb8f20, whose look-ahead differs only in how it copies
       the active delay, ``visit_bow`` reads -0.44 ns, now through the
       128:1 line-start select of a boundary in the visit's own column,
       which is not changed and stays open. The look-ahead keeps 0.82 ns.
       Synthesis adds 159 flops and 7,167 um2 (0.31%).
     - ``make lockstep`` against 7411b9e, placement of the lane's RTL
   * - R56
     - All 29 failing endpoints of route-9 after its ECO stage (setup
       -0.798 ns at ss, TNS -6.43 ns) run from ``u_stream_in.column_valid``
       to the lanes' ``visit_bow`` registers (run record route-9, sections
       Detailed routing and the ECO stage, and Sign-off). The launch
       register also serves the stream input's other loads, and the placer
       put it 628 um from the lanes (R65), and that one cycle also carries
       the word subtraction and the 128:1 line-start select. A register after the stream input's
       column would move every request by a cycle. A copy of the flags
       alone would mark the columns that the stream input discards after a
       core reset released mid-line, and a copy without the column counter
       would leave the counter's path in place.
     - high
     - The stream input's control state (enable follower, started flag,
       column valid and first flags, column number) is the module
       ``bdp_stream_state``. The address unit holds its own instance on the
       stream port inputs, ``enable`` and the core reset, and reads only that
       one (Address unit). The unused ``column_written`` counter is removed.
       Synthesis adds 14 flops (280 um2). The whole design maps to 76,900
       cells against 76,978, within the variation of ABC's mapping between
       netlists, and the instance alone maps to 70 cells and 607 um2.
     - ``make lockstep`` against 7411b9e, the bench run of a core reset
       released mid-line, and the timing of the next layout
   * - R57
     - Synthesis merges flops of the same inputs, which would undo R56, and
       nothing held the copy equal to the stream input's state. Left alone,
       Yosys folds the two enable followers into one flop, the address
       unit's, so that ``s_axis_tready`` would come from under the notch.
       The other 13 flops of each copy stay apart only through their own
       feedback.
     - medium
     - The flow's synthesis sets a keep attribute on every flop of
       ``bdp_stream_state``, which holds through flattening, flop mapping
       and ABC. ``scripts/check_state_copies.py`` in ``make check-cells``
       fails unless the synthesized netlist holds the 14 flops of both
       instances by name, each with a load. An assertion at the top level
       requires the copy to equal the stream input's state in every cycle of
       RTL simulation, the column number once a line has started. The
       column number is cleared by the core reset as well: without it, the
       address unit's copy mapped to gates whose unknown count survived the
       first line start in the four-state simulation (``make four-state``
       failed on beam_data from the 30th clk edge).
     - ``make check-cells`` and its bad input
       ``tests/cases/stream_state_merged.v``; the assertion in every bench
       and lockstep run
   * - R58
     - Mutant 14 of the all-logic draw (run record route-9, Sign-off) holds
       lane 1's go flag at 1 and survives. R54 left a case unchecked: a word
       served at its last chance and followed by a word that makes no
       request. The scoreboard also let some outputs go unchecked in cycles
       where the interface document defines them: the beam bus and
       ``s_axis_tready`` during the reset at power-up, the AXI4-Lite slave
       during its first reset, ``AWREADY``, ``WREADY`` and ``ARREADY``
       without a waiting request, ``BVALID`` and ``RVALID`` without a
       handshake or after their ready, and a response that changes while it
       waits.
     - low
     - The ``edges`` run now ends with that case. Every window takes one
       delay (8 to 15, one round per column phase), so all 36 requests of a
       word arrive in one cycle, and windows 4, 10 and 16 one row up put
       nine of them on one bank. Every fourth bow entry lifts windows 16 and
       17 beyond the top row. Window 16, on lane 1, is served at its last
       chance 184 times, and 60 of those words are followed by a word beyond
       the guard rows. That count comes from a separate simulation that
       watched the window and is not part of the bench. The run sets only
       ``STATUS.range``, and every beam matches the model. Mutant 14 still
       survives. A load lands only within the slack of its own word, so the
       empty mark of a word without a request never meets a loaded word, and
       the same simulation found no such cycle in any run. The mutant stays
       open. The scoreboard now checks the unchecked cycles above. In the
       copy of the design with mutants, it fails on mutant 106 (``AWREADY``
       held for a second cycle) through those checks.
     - runs ``edges`` and ``registers``, and every run through the
       scoreboard
   * - R59
     - Mutant 18 of the all-logic draw (run record route-9, Sign-off) takes
       bit 4 of window 6's delay as 0 at a line's first column and survives.
       No run checked at the ports that a core reset released in the middle
       of an exposed line leaves no output for the rest of that line. The
       address unit is to keep its own copy of the stream input's control
       state, and a copy that missed the flag of the first line start would
       mark those columns and raise ``beam_valid`` for them.
     - low
     - Mutant 18 needs no run. The words that it reads in place of the right
       ones lie in the previous line's blank tail. The interface document
       (Stream input) requires every line to end with at least ``D + 16``
       blank columns, zero in every row, for the beams to be correct, so no
       legal stream shows the mutant. It stays open. The ``core_reset`` run
       now ends with eight rounds in which the core reset (3 or 6 cycles)
       falls in the exposed part of a 320- to 512-column line while
       ``s_axis_tvalid`` stays high, and four rounds with the reset in a
       line's last columns. From the release on, the bench follows the
       columns that it sends. It requires ``beam_valid`` and
       ``beam_line_start`` exactly 17 cycles after every written column and
       in no other cycle, and ``COLUMNS`` equal to the number written. The
       rounds discard 2 to 338 columns each and pass on the present RTL. The
       check fails on mutants 5, 9 and 11 of the same draw.
     - run ``core_reset``
   * - R60
     - In the sign-off run of route-9 (run record route-9, Sign-off) 19 of
       11,344 clock pins were over the 150 ps slew bar at tt, the worst
       166 ps at ``g_bank[1].u_bank.read_data[19]``. They were taken for
       full gated groups of 16 registers on ``sdlclkp_4``, the largest gate
       of the list, which a split of the group would answer. The routed
       layout at tt shows otherwise: no gated group holds more than 11
       registers, and every pin over the bar hangs on a driver that the trim
       had taken down to ``sdlclkp_1`` (3 or 4 registers), ``clkbuf_1`` (3)
       or ``clkbuf_2`` (6), with 151 to 166 ps. The trim held those drivers
       to 0.22 ns at ss on placement estimates, and the routed wire added
       about a tenth.
     - medium
     - The trim keeps each size's output within 0.18 ns at ss on the
       estimate (Clocking). No gated group is split, since none is over 12
       registers. The global-route estimate at tt overstates the routed
       slew (it read 780 pins over the bar on route-9, where the routed
       layout had 19). On the same estimate the new trim reads 60.
     - the clocks group of the next sign-off run
   * - R61
     - After global routing of route-9 the SRAM cycle of the spare read
       kept +0.25 ns at ss against the aim of 1 ns (run record route-9, The
       bound cycle and the SRAM cycle). The SRAMs' port 0 clocks
       (6.53 ns) and the spare read register's (6.06 ns) parted at the
       clock root, so the derates of both whole branches came off the half
       period, and 5 of the register's 32 bits lay in the channel below
       the middle bank row.
     - medium
     - The hook before the tree moves the register and the 73 cells of its
       OR to the row channel above the middle bank row, at the centre of
       the port 0 outputs, and hangs the six port 0 gates and the
       register's gates on a branch of their own, offset at its top and
       driven from the node over the region tops (Clocking, Floorplan).
       After the tree the cycle keeps +1.17 ns (route-9 +0.83 ns). After
       global routing, with the branch still reached through two long
       repeater legs, it kept +0.90 ns (+0.25 ns), and the bound cycle
       after the register +1.90 ns (+2.88 ns), since the register is now
       clocked with the SRAMs, 1.2 ns after the band. The branch also
       clocks the SRAMs' port 0 later than the packer's write registers:
       repair at global routing found 106 hold misses (route-9 19) and
       left one, -0.165 ns at ss from the packer's write data to bank 1's
       ``din0``, for the ECO stage. In route-10's own global routing (run
       record route-10, Global routing) the cycle kept +0.368 ns on all but
       one bit, the bound cycle +1.374 ns and hold +0.05 ns; bank 5's
       ``dout0[30]`` read -2.21 ns through a chain of repair buffers whose
       cause is not found. The aim of 1 ns is missed.
     - ``scripts/path_stages.tcl`` after the tree and after global routing
   * - R62
     - The clock nets' spacing rule, written as ``met3:2x met4:2x``, was
       never applied: OpenROAD 26Q2 warns (ODB-1009) and keeps the default
       spacing, so route-8 and route-9 routed their trunks at the default
       rule (run record route-9, Not done and open).
     - low
     - The rule is given in microns, twice the technology's spacing
       (0.6 um on met3 and met4), and the hook before global routing stops
       if the rule holds no spacing. It is given to the 9 trunk nets
       alone. With it on all 157 clock nets of 200 um or more, about 300
       gcells of the band still overflowed after 100 iterations of global
       routing, while the trunks alone routed clean in 21 iterations and no
       rule in 23, with 8.64 m of wire in both (Clocking).
     - global routing of the database after the tree with no rule, with
       the rule on the trunks and with it on 157 nets
   * - R63
     - Repair before routing judged estimated wires and left 1,328 pins
       over the slew limit at ss once route-9 was extracted, where the
       estimate after global routing read 9. ``u_addr.boundary_age[54]``
       (an ``and2_4`` with four loads over 360 um) read 0.66 ns on the
       placement estimate and 0.90 ns extracted. Over the whole netlist the
       extracted slew of load pins above 0.5 ns ran 1.16 times the estimate
       at the median and 1.41 times at the 90th percentile (run record
       route-9, sections Global routing and Detailed routing and the ECO
       stage).
     - medium
     - Repair at placement and after global routing works to 70% of the
       slew and capacitance limits (Repair). On route-9 that would have
       taken 688 of the 800 load pins over the limit into repair.
     - slew and capacitance counts of the next full run before its ECO
       stage, sign-off group ``electrical``
   * - R64
     - The ECO stage repaired in one pass and judged the nets that it
       changed on estimates. Its log read setup 0.000 ns, and its routed
       result -0.798 ns. It split ``u_addr.boundary_age[54]`` with a
       ``buf_16`` and rerouted the rest of the net, which came back 2,233 um
       long against 852 um before, with 448 fF of wire against an estimate
       of 67 fF, so ``place28915/A`` read 2.26 ns of slew and the
       ``and2_4`` 465 fF against its 339.7 fF limit (run record route-9,
       sections Detailed routing and the ECO stage, and Sign-off, and the
       net as read from route-9's databases before and after that stage). Routed
       hold at ff kept only +0.028 ns, and a clock gate sized from drive 2
       to 4 advances its 16 registers by 0.043 ns there, so a pass that
       sizes clock cells after hold repair breaks a short scan path.
     - high
     - The stage repeats a pass on extracted parasitics: clock drivers,
       then slew and capacitance, setup, and hold at ss and ff with
       ``scan_en`` free, each pass routed, extracted and timed in both
       modes. It keeps the best clean pass, drops a worse one, stops after
       four passes, and passes its best pass on to sign-off with a warning
       when it still misses timing (Repair).
     - ECO stage on route-9's routed database (-0.747 ns, 61 endpoints,
       1,328 slew pins): the pass with buffering for setup read -1.320 ns
       and 186 slew pins routed, and the pass that sized alone -0.837 ns,
       TNS -2.92 ns, 28 endpoints, 86 slew pins and none over
       capacitance, both through the stream input's line-start path. Both
       were dropped for their setup at ss, so on route-9 the stage keeps
       the routed database as it came (pass 0). The loop has not yet run
       end to end under make. Timed one corner a session, the last pass read the same
       figures.
   * - R65
     - The worst path of route-9 after its ECO stage, listed stage by stage
       with ``scripts/path_stages.tcl`` on sign-off's extraction at ss (run
       record route-10, Line-start flag path), starts at
       ``u_stream_in.column_valid``, which the placer had pulled down to
       (1,435, 613) um, 628 um from its endpoint. Distance is a small share:
       wires take 0.32 ns, nine repeaters 5.40 ns and thirteen logic cells
       4.46 ns of the 11.39 ns data path. Most of the repeaters buffer the
       fanout of the line-start flag and of the word index, which enters the
       7-level 128:1 line-start select after the choice between the visit's
       candidate words.
     - high
     - Each lane looks up the line-start flag of its three candidate words
       (first column, line column and held) on its own, and the column flag
       and the visit's age then pick one of the three flags, so that no
       column flag drives a 128:1 select. Behaviour is unchanged. With
       R56, the path left the worst list after route-10's tree, and after
       global routing it keeps +0.034 ns at ss (route-9 -0.22 ns), now from
       the copy's column counter; the aim of +0.5 ns is missed (run record
       route-10, Global routing).
     - ``make lockstep`` against 7411b9e, and the timing of route-10
   * - R66
     - After route-10's global routing the beams' overlap registers were the
       worst endpoints after one SRAM output net, -0.54 ns at ss (run record
       route-10, Global routing). Their stage formed ``256 d - k n`` from
       eight AND rows of ``k`` by ``n``, four full-adder levels deep, and
       read ``k`` from the coefficient register in the same cycle. Forming
       ``n`` earlier gains nothing, since it is already registered, and
       reading ``k`` a stage earlier would move the effect of a coefficient
       write by one cycle at the pins.
     - high
     - Stage 3 registers ``3n`` beside ``n``. The coefficient register keeps
       each radix-4 digit of ``k`` as a one-hot select of ``n``, ``2n`` or
       ``3n``, loaded at the same edge as ``k``, so stage 4 still reads
       ``k`` in its own cycle. Stage 4 adds ``256 d`` and the complements of
       the four selected products in three carry-save levels and one adder,
       and the result is the same in every bit (Pipeline). A Booth recoding
       of the unsigned ``k`` would need a fifth digit and a negation in
       every select. On the synthesized netlist at ss without wires, the
       worst path into the overlap registers arrives at 8.62 ns against
       9.72 ns (slack +2.41 ns against +1.31 ns), through two full adders
       against four. The design grows from 78,474 to 80,938 cells and from
       11,358 to 11,726 flops.
     - ``make lockstep`` against 997421c passes at 12, 16 and 20 beams,
       and its new fault, the digit selects decoded from the coefficient
       before the write, shows a mismatch. ``make overlap-exhaustive``
       compares the stage with release 1.1's over all 134,086,656
       combinations of centre, ``k`` and sum and all neighbour pairs at
       three values of ``k``, with none different, and fails on a copy with
       one digit broken. The beam-count test passes.
   * - R67
     - Release 1.1's line-start flag path read -0.222 ns after global
       routing and -1.038 ns on sign-off's extraction (run record route-11,
       Release 1.1 by class), a loss of 0.816 ns, of which routing took
       0.513 ns and the ECO stage 0.303 ns. The loss differs by class. The
       repeater classes of the address unit and the scheduler lose up to
       0.82 ns at their worst endpoint (0.64 ns inside the lanes, 0.26 ns
       from the address unit to the scheduler), the SRAM outputs to the
       crossbar 0.33 ns, and every beam and window endpoint gains at least
       0.15 ns. The estimate's capacitance is low on nets above 10 fF
       (extraction 1.08 to 1.18 times the estimate at the median,
       1.27 to 1.33 at the 90th percentile) and high on shorter ones (0.67),
       while the layers of the guides and of the routed wires agree. The
       ECO stage rerouted the nets at the pins of the cells that it resized,
       and ``net25826`` on the worst path came back 708 um long instead of
       237 um (run record route-11, Cause on the line-start flag path).
       Applied to route-10 after global routing, these losses leave about
       -0.78 ns on the line-start flag path and -0.50 ns inside the lanes.
     - high
     - Each class keeps after global routing at least its own worst loss on
       release 1.1: 0.82 ns from the stream state to the lanes, 0.64 ns
       inside the lanes, 0.33 ns from the SRAM outputs, 0.29 ns from the
       stream port to the stream input, 0.26 ns from the address unit to
       the scheduler, 0.20 ns from the lanes to the address unit and
       0.13 ns inside the scheduler. A class may keep less once a
       run shows its cause removed. The estimate's capacitance now runs 18%
       over the platform's (R69), and on route-11 every class gained from
       global routing to the routed layout but two, which lost at most
       0.04 ns (run record route-11, Routed), so the estimate's part of
       the loss is removed. The ECO stage's part was not measured on
       route-11, whose stage did not run its passes.
     - ``make endpoint-classes`` on release 1.1's ``5_1_grt.odb``, on its
       ``6_final.odb`` with sign-off's extraction at ss, and on route-10's
       ``5_1_grt.odb`` (run record route-11, route-10 by class)
   * - R68
     - After route-10's global routing, bank 5's ``dout0[30]`` read -2.21 ns
       at ss to the spare read register (run record route-10, Global
       routing). Its guide left the pin's GCell on met3 along the row of the
       bank's top edge to x = 1,490 um, right of the bank column, and the
       repair after global routing hung a chain on it ahead of the pin's
       ``buf_8``, eight buffers deep on its longest path (``fanout46681``, a
       ``clkdlybuf4s15_1``, 1.39 ns of slew). On route-9 the same repair had
       stopped on that net, while the buffers were still kept: ``[WARNING
       ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_out42339/A' is
       dont_touch. Cannot insert a buffer.`` and ``[ERROR RSZ-3006] Failed
       to insert buffer before loads for net sram_out_net42337``. The GCell
       usage that route-10's global route left shows the cause. In the row
       from y = 2,490.9 to 2,497.8 um, which holds the bank's top edge
       (2,491.7 um), every upward edge on met2 and met4 is full across the
       bank, and the router lets each pin on that edge out through one
       met4 track in its own column. Pin ``dout0[30]`` lies in the column
       from x = 1,317.9 to 1,324.8 um, its buffer's input in the column to
       its left, and ``dout0[31]``'s buffer input in its own column, so
       ``dout0[31]`` took the track. After the tree 164 of the 384 buffers
       (103 of the 192 on ``dout0``) had their input outside their pin's
       column. Release 1.1 after global routing had four such nets with a
       repair buffer ahead of the pin's buffer (banks 1, 3 and 5, up to
       345 um) and kept all four in its routed layout (up to 106 um).
     - high
     - The hook before global routing places each SRAM output buffer in the
       nearest row off its bank, with its input in its pin's GCell column,
       and fixes it there. The buffer and the net from the pin to it are
       kept from repair from placement through the ECO stage, whose slew
       buffering now leaves kept nets, since repair skips a kept net and
       stops with RSZ-3006 only on a net that is not kept (Clocking). On
       route-10's database after the tree, the hook moved the buffers by
       at most 17 um and legalization moved 386.9 um of other cells, at
       most 7.7 um. The global-routing step with its repairs then took
       47 min at 2 threads and ended without overflow (8,937,542 um of
       wire, route-10 8,964,894 um) and without RSZ-3006. Every pin drives
       its own buffer, every pin-to-buffer guide runs at most 13.8 um and
       ``dout0[30]`` runs 6.9 um. At ss on the global-route estimate setup
       reads -0.52 ns, TNS -3.88 ns (route-10 -2.21 ns, -6.89 ns), the
       worst path through a ``dout0`` pin +0.13 ns, and 13 pins are over
       the slew limit and 1 over capacitance (14 and 1). Hold reads
       -1.67 ns at ss (route-10 +0.05 ns) into ``u_packer.complete[186]``.
       A later legalization in the step moved ``clock_delay_16`` into the
       first row above bank 5, where its output pin lies in the same
       blocked GCell row, and its clock net went 642 um along that row
       (2.13 ns). Cells other than the SRAM buffers are not yet kept out
       of that row, and that stays open.
     - ``make sram-read-nets`` and its bad input
       ``tests/cases/sram_read_nets_faults.tcl``, after global routing of
       route-10's database after the tree
   * - R69
     - Repair left the repeaters of the long nets slow. The sky130hd
       platform sets ``MATCH_CELL_FOOTPRINT = 1``, so repair at placement
       and after the tree could only resize a cell to one of the same width
       (release 1.1's tree stage ran ``repair_timing ... -match_cell_footprint``),
       and on route-9's worst path one ``buf_6`` drove 380 fF in 1.15 ns at
       ss among nine repeaters that took 5.40 ns (run record route-10,
       Line-start flag path). Design and setup repair also took the delay
       buffers as plain buffers: route-10's chain on bank 5's ``dout0[30]``
       began with a ``clkdlybuf4s15_1`` (1.39 ns of slew). Setup repair
       after the tree stopped at zero slack on the estimate, whose
       capacitance on nets above 10 fF ran 8% to 18% low (R67).
     - high
     - The flow overrides the footprint setting to 0. Design and setup
       repair in every stage run with the ``clkdlybuf4s*``, ``dlygate4sd*``
       and ``dlymetal6s*`` cells set dont_use, and hold repair alone uses
       them. Setup after the tree is repaired to 0.3 ns, and the slow
       corner's estimate takes the platform's capacitance plus 18%, the
       middle of the measured range (run record route-11, Repair's cells
       and settings). Port buffering in global placement had taken
       ``clkdlybuf4s15_1`` for 160 ports and now takes ``buf_1``, from
       e39c42a on, after route-11's placement.
     - route-11's uninterrupted ``make signoff`` (run record route-11, Run)
   * - R70
     - route-10's trim left 162 sinks above its target of 7.068 ns (the
       arrival that all but 0.5% reach), 149 of them on clock gates whose
       delay exceeds a leaf buffer's, and the banks' port 0 branch
       (6.791 to 7.118 ns before the trim) set the target for every
       register. A trial that padded to the latest sink, took the delay
       buffers at their mean delay and sized each sink driver to the target
       spread ``clk`` over 6.710 to 7.301 ns with 71 sinks late, wider than
       route-10's 6.69 to 7.20 ns, because its ``clkbuf_1`` chains ahead of
       ``clkbuf_16`` tree buffers run well over their figure (run record
       route-11, Clock trim).
     - high
     - Open. route-11 keeps route-10's trim. The port 0 branch's late
       arrival and the chains' cells are to be fixed at the tree's
       construction, and the routed skew is measured by ``make clock-tree``
       on the next routed layout. route-11's trim left 6.911 to 7.400 ns
       on ``clk`` and 6.827 to 7.223 ns on ``axil_clk``, and its worst
       paths after global routing carry up to 1.1 ns of clock cost.
     - ``make clock-tree`` in the next uninterrupted ``make signoff``
   * - R71
     - On route-9's routed database the ECO loop dropped both of its repair
       passes for setup at ss, among them the pass that sized alone and
       took the pins over slew from 1,328 to 86 at -0.837 ns against
       -0.747 ns (R64), so the stage kept pass 0, and it has not run end to
       end under make.
     - medium
     - A pass now counts as worse for setup only when it loses more than
       20 ps below zero, so that a pass that clears slew and capacitance
       pins while setup stays met is kept. On route-11's routed database
       the first pass met hold and left 5 slew pins, but its reroutes took
       setup from -0.153 to -0.277 ns and it was dropped; the stage has
       still not run to its end under one ``make signoff`` (run record
       route-11, ECO stage).
     - the ECO stage of the next uninterrupted ``make signoff``
   * - R72
     - The gain stage added five rows of the overlap in three full-adder
       levels and a half adder ahead of a ripple adder. On route-11's
       routed layout ``g_beam[3].u_beam.product_low[23]`` read -0.103 ns
       at ss, and -0.792 ns after global routing, with 18 logic cells
       taking 8.21 ns of a 10.51 ns data path (run record route-12, Setup
       classes).
     - high
     - Each 5-bit half of the gain is kept as three radix-4 Booth digit
       selects, loaded with the gain at the same edge, so each half is one
       carry-save level and one adder (Pipeline). Unplaced slack into
       ``product_low`` +1.32 to +3.05 ns, placed +1.43 ns against -0.39.
       The 0.64 ns of derate on the crossing from ``axil_clk``, which
       shares no clock path with ``clk``, stays.
     - ``make lockstep`` with the new fault ``gain_digit``; the path
       listing after route-12's global routing
   * - R73
     - The scheduler's shared-class flag waited for both prefix chains of
       the oldest class. ``request_cancel`` to ``candidate_class`` read
       -0.014 ns routed and -0.485 ns after global routing on route-11,
       with 22 logic cells (4.96 ns) and 19 repeaters (4.87 ns) over
       2,371 um of wire for a 705 um span.
     - medium
     - A tree of pairs marks, beside the class flags, the classes with one
       member and those with two or more, and the oldest class is shared
       when it holds two or more. Yosys proves the change equivalent at
       16 beams (1,869 points). Unplaced slack +3.81 to +4.76 ns, placed
       +0.92 ns against -1.22. The scheduler's spread (R41) stays open.
     - ``make lockstep``; the class listing after route-12's global
       routing
   * - R74
     - The lanes' line-start flag comes from the packer's flags, about
       1.1 mm from the bow table, and selected the bow entry and cleared
       the position ahead of the visit registers. On route-11
       ``visit_bow`` read -0.360 ns and ``visit_position`` -0.560 ns after
       global routing.
     - medium
     - Both bow candidates and the stepped position are registered, and the
       registered flag picks the entry and clears the position in the
       second stage, which had 1.1 ns to spare after global routing
       (Three lookup lanes). Unplaced slack into ``visit_bow`` +2.80 to
       +4.98 ns, placed +1.34 ns against -0.27.
     - ``make lockstep`` with the new faults ``bow_choice`` and
       ``position_clear``
   * - R75
     - The hook before the tree moved 37 of the spare OR's 256 cells to the
       middle of the bank column, since its walk of the cone stopped at the
       241 placement buffers inside it. ``spare_word[5]`` read -0.086 ns
       routed on route-11 over 4,615 um of wire for a 600 um span, at a
       clock cost of 0.14 ns.
     - medium
     - The walk goes through the buffers inside the cone, other than the
       SRAM output buffers, removes them and moves the whole cone, and
       repair buffers it again. On route-11's placement the worst
       ``spare_word`` slack on the estimate rose from +1.03 to +2.03 ns.
     - the SRAM cycles in the path listing after route-12's global
       routing
   * - R76
     - Taking main's head through a clean ``make signoff`` and then route-12
       through its own in one round would take 7 to 10 h: release 1.1's run
       took 198 min with a one-pass ECO stage, the head's stage runs up to
       four passes, and route-11's clean start stopped twice.
     - high
     - The clean run of the head is the round's only clean run, started
       first, and route-12 is built beside it; route-12's own clean run
       comes in the next round. The clean run of 3e26a5b at 10 threads
       reached the ECO stage's second pass in 2 h 49 min and stopped there
       on EST-0104: a pass on an earlier pass's database removed the
       fillers after reading the parasitics (run record release 1.2
       attempt). The stage now removes them first (099ef62). The run was
       not restarted, since a second would not end inside the round.
     - the run record release 1.2 attempt; the next clean ``make signoff``
   * - R77
     - The ECO stage was to size in place before buffering, but the flow
       let a resize change a cell's width, and on release 1.1 one
       ``nand3_1`` taken to ``nand3_2`` had its input net rerouted from 237
       to 708 um (54 to 152 fF), which made the -1.04 ns path.
     - high
     - A resized cell takes only the free sites beside it, with every
       other cell locked; a size that does not fit falls back to one that
       does or is refused, and the cells on refused paths are sized again.
       Buffers go in only where sizing cannot clear a slew or capacitance
       pin. After each pass's routing every rerouted net's length is
       compared with its length before, and a net within 0.3 ns of the
       setup target that comes back over 1.5 times and 20 um longer drops
       the pass. On route-11's routed database pass 1 reached -0.075 ns at
       ss (2 endpoints) and pass 2 -0.073 ns with one clock pin over slew,
       with no long reroute (largest in the window 1.10 times), against
       -0.277 and -0.103 ns for route-11's own passes. On route-12 the stage
       ran to its end under ``make route`` in one pass, with setup
       +0.318 ns at ss, hold +0.051 ns at ff and no pin over slew or
       capacitance, which sign-off's extraction read the same (run record
       route-12, ECO stage).
     - the rerouted nets' table in each pass's log; the ECO stage of
       route-12
   * - R78
     - The calibration of the ECO stage's extraction against sign-off's
       covered setup only, while hold at ff is the thinnest figure
       (+0.053 ns signed off on release 1.1).
     - medium
     - ``make eco-calibration`` times the worst hundred endpoints and every
       failing one for setup at ss and hold at ss and ff in both modes on
       the stage's extraction and on sign-off's. On release 1.1 the
       extractions agreed, but the stage read port paths up to 189 ps
       (hold, ss), 47 ps (hold, ff) and 209 ps (setup, output ports) more
       optimistic than sign-off, because it read the constraints before
       the parasitics and so took another reference register for the port
       delays, and loaded both corners together. The stage now reads the
       extraction first and times one corner a session, and every
       difference on release 1.1 is 0 ps, so both targets are zero (run
       record release 1.2 attempt).
     - ``make eco-calibration`` with its three bad inputs
   * - R79
     - The late sinks after route-11's tree were the 149 of 162 on clock
       gates and the banks' port 0 branch; the trim took 81 late gates down
       to ``sdlclkp_2``, and moving a gate up a level balances one corner
       only, with ff skew already 0.275 ns against 0.25.
     - high
     - Gates and plain leaf buffers hang under separate level-one buffers,
       so that the trim gives a gated group the insertion of its gate and
       sub-tree; the gates keep ``sdlclkp_4``; trunk and chain buffers
       stand 800 um apart; padding chains end in a buffer sized for their
       load. On the clean run's placement of 3e26a5b, ``clk`` after the
       trim spans 6.300 to 6.725 ns at ss on the estimate against 6.818 to
       7.313 ns with the former trees, and 2.327 to 2.486 ns at ff. The
       spread, 0.43 ns at ss, misses the aim of 0.15 ns: the late sinks are
       gated leaves of the crown, arm and band and about 16 leaf buffers
       (run record route-12, Clock trees). Routed on route-12, no clock pin
       exceeds 150 ps at tt, but ``make clock-tree`` reads ``clk`` skew
       1.125 ns at ss and 0.417 ns at ff, with the stream input's
       registers latest and six port registers up to 0.729 ns from the
       mean, so the trees stay open.
     - ``make clock-tree`` at ss and ff on route-12's routed layout
   * - R80
     - The port 0 branch clocked the SRAMs' port 0 later than the packer's
       registers that write it (106 hold misses at global routing in R61,
       bank 1's ``din0[23]`` at -0.43 ns on route-11), and a trunk parting
       nearer the root would widen the derate on the unshared part.
     - high
     - The packer's registers that drive the SRAMs' port 0 inputs hang on
       the port 0 branch, below the point that the SRAMs' port 0 clock
       shares. After the tree every SRAM data input keeps hold at ff
       (worst +0.132 ns, ``din0[23]`` +0.149 ns), the repair after global
       routing met hold without RSZ-0064, and no pad was needed. An SRAM
       input still short after that repair gets delay cells before
       detailed routing. On the global routes the branch arrives 0.7 to
       1.4 ns after the rest at ss, since its nets detour round the macros,
       which is open (run record route-12, Hold at the SRAM inputs).
       route-12 routed with hold +0.051 ns at ff on sign-off's extraction in
       both modes.
     - hold at the SRAM data inputs after route-12's global routing and
       routed
   * - R81 (W1)
     - The release rule asked only that no group of release 1.1 fails.
       Release 1.1 failed slack, clocks, electrical, mutants and record, so
       hold at ff, the port registers and the own checks sat outside the
       rule, and a candidate with negative hold at ff would have qualified.
     - high
     - A candidate must improve on the release in setup at ss, in the
       electrical count and in the clock-pin count, meet hold at ff and ss
       in both modes and every port budget, pass every group and own check
       that the release passed, and regress no other item. route-12's port
       registers and ``clk`` skew are the one stated exception for release
       1.2, stated in the README, the pending row and the integration
       notes; release 1.3 is judged against the better of releases 1.1 and
       1.2 with no exception. Revised after the release 1.3 attempt: with
       setup met, each item
       is judged against its limit and against the release only as pass or
       fail, own checks item by item (R88), the record by figure with a
       power ceiling (R89); a smaller positive margin is stated in the
       README with its cause and is not a bar.
     - the clean run of release 1.2 with its whole ``signoff run`` and own
       checks (run record release 1.2); release 1.3's clean run under the
       revised rule
   * - R82 (W2)
     - The plan named the clock-wire estimate as the cause of route-12's
       routed spread; the flow's figure after the trim is the derated late
       arrival and ``make clock-tree`` the midpoint, and on one basis
       routing took the latest sinks later and the earliest earlier, which
       one wrong wire capacitance cannot do.
     - medium
     - The arrivals were compared on the midpoint basis per sink group and
       tree node, after the trim, on the global routes, routed and final, at
       ss and ff (``scripts/clock_groups.tcl`` and ``.py``). No clock cell
       changed after the trim on route-12 (7,154 nodes, same masters). The
       latest registers hung under nets of the arm's tree that crossed the
       middle bank row (``clk_tree_net_1337``: 892 um span, 1,777 um routed,
       +0.18 ns against its estimate), the earliest under long met3 legs
       that routed 10 to 15% faster than estimated, and the clock wire
       figures were 23% high in capacitance and 10% low in resistance
       against sign-off's extraction of the upper clock nets. Both causes
       are fixed (R86).
     - run record route-13, The cause of route-12's routed spread
   * - R83 (W3)
     - A trim on global routes followed only by an incremental route would
       leave the setup and hold that its pads move to the ECO stage.
     - medium
     - The trim runs first in the hook after global routing, then the slew
       repair, a setup repair and the hold repair at both corners, then the
       SRAM input pads and the last incremental route. A placement estimate
       after the trim clears the estimator's record of the pads' nets, since
       the next repair otherwise stops on EST-0104.
     - hold at ff and ss in both modes after route-13's global routing
       (run record route-13, After global routing)
   * - R84 (W4)
     - Dropping every pending row that route-12 passed leaves items that
       the clean run will certainly fail without a row, among them the
       record.
     - medium
     - Before the clean run the list kept a row for the clocks group's port
       registers, the record, the mutants and the own checks that miss, and
       dropped slack and electrical, which route-12 passed. The release is
       judged on the report's items, a group failed only by a missing or
       stale row is named as such, and the list is corrected from the
       report.
     - the clean run's report (run record release 1.2)
   * - R85 (W5)
     - route-13 was to enter a clean run whether or not the new steps of
       its hook after global routing had run under make; a trim there
       builds cells that rely on that hook's incremental routes.
     - high
     - route-13 enters a clean run only after its global routing stage,
       with every new step of the hook, has run under make to its end. Its
       first such run showed the trim counting antenna diodes as sinks,
       which was then fixed.
     - route-13's global routing stage under make (run record route-13)
   * - R86
     - On route-12 the arm's clock tree was one tree over both row
       channels, with nodes at the centres of children in both, so its nets
       crossed the middle bank row, and the port 0 branch was one tree over
       all three rows; the trim balanced against clock wires estimated 23%
       high in capacitance.
     - high
     - The arm is split by row channel and the port 0 branch by line, each
       part fed along the channels; the trim takes the clock wire figures
       fitted on sign-off's extraction; the hook after global routing trims
       again on the global routes with the clock nets' fitted layer figures.
       On route-13's global routes the port registers lie within 0.3 ns of
       the mean at ss. Routed (the release 1.3 attempt), every port
       register lies within 0.372 ns of the mean at ss and the ``clk``
       tree spreads 0.239 ns at ff, within target, and 0.703 ns at ss,
       still over 0.5 ns.
     - run record route-13; ``make clock-tree`` on the release 1.3
       attempt (run record release 1.3 attempt)
   * - R87
     - The ECO stage looked the timer's pins over the slew and capacitance
       limits up in the database by the timer's names, which print an
       instance's bus brackets bare while the database escapes them; such
       a pin was dropped without a line, so the release 1.3 attempt kept
       one SRAM input at 0.7644 ns against 0.75 ns through all three of
       the stage's passes and failed the electrical group.
     - high
     - The stage looks a pin up again with the brackets escaped and prints
       every pin that it still cannot find.
     - ``tests/cases/eco_pin_names.tcl`` on the attempt's ECO stage
       database: finds the pin with the fix, fails without it; the stage
       with the fix, rerun on a copy of the attempt's routed database,
       buffered the net and left 0 slew pins on its own extraction (run
       record release 1.3 attempt); sign-off on it awaits the next clean
       run
   * - R88 (X1)
     - The revised release rule kept every own check that the release
       passed as a whole, so with ``make clock-tree`` failing on release
       1.2 (``clk`` skew 1.125 ns at ss) nothing held the ``clk`` insertion
       budget, its ff figures or ``axil_clk``; a tree 0.58 ns over the
       insertion budget with setup met would have qualified.
     - high
     - ``make clock-tree`` is judged item by item, one item per clock,
       corner and figure (insertion and skew), and the integration notes
       give each clock's mean insertion at ss and at ff.
     - ``make clock-tree`` at ss and ff on release 1.3's clean run, item by
       item against release 1.2's (run record release 1.3)
   * - R89 (X2)
     - A pending row keyed to the whole record check covers every record
       figure, so a widened exception (seen only in ``excepted_endpoints``
       or ``timed_endpoints``) would read as open, and power could rise
       without a ceiling; the chip's two instances double any rise.
     - high
     - The row is keyed to the power figure alone
       (``ouzel_bdp:record:power_mw``) with its ceiling named before the
       run, 176.6 mW for release 1.3 (the attempt's 173.12 mW plus 2%);
       every other record figure stays a bar.
     - the record items of release 1.3's ``signoff run`` (run record
       release 1.3)
   * - R90 (X3)
     - Insertion was judged on two bases: the plan derives the 6.8 ns
       budget at ss as a midpoint arrival, with a tenth of the insertion
       paying the early and late derates, and ``make clock-tree`` checks
       the midpoint, while the pending row compared the derated late
       arrival (6.874 ns) with 6.8 ns, counting the derate twice.
     - medium
     - Every insertion figure is given on the midpoint basis; the
       ``clock_tree`` row and the README are corrected (the attempt's
       latest ``clk`` sink, 6.547 ns at ss, is within the budget).
     - ``make clock-tree`` on release 1.3's clean run (run record release
       1.3)
   * - R91 (X4)
     - The aims for clock power and delay buffers disagreed: removing half
       of route-13's delay buffers at the quoted 4.85 uW each would leave
       about 59.5 mW of clock power, while release 1.2's 56.8 mW needs
       about 1,140 of them gone.
     - medium
     - The aims are set in the run record from a listing of the clock
       power by part before any change: the trees hold 1,926 delay
       buffers drawing 13.06 mW (6.8 uW each), of which the 432 clkbuf_16
       draw about 15 uW each and the 954 clkbuf_4 ahead of single gates
       4.5 mW. Aims: clock power at most 56.8 mW, at most 1,450 delay
       buffers drawing at most 6.5 mW.
     - run record route-14 (listing and aims), scripts
       ``clock_listing.sh`` and ``clock_power_parts.py``
   * - R92 (X5)
     - The release 1.4 lever was only the latest branches. The trim on
       global routes aimed short of its target (figures 15% high and a
       floor of one step), and routing widened ``clk`` from 0.451 ns to
       0.703 ns at ss, the early end 0.232 ns earlier, by the regions'
       wire capacitance (0.228 fF/um in the band's middle and left, 0.17
       to 0.19 fF/um at its right end), which no layer figure follows.
     - high
     - The ECO stage resizes clock and delay buffers in place whose sinks
       all lie at one end, on its own extraction (equal to sign-off's),
       and counts sinks outside half the skew target as misses; since R99
       the step is off and the clock-tree check judges the routed tree. A trim
       to the nearest step with measured figures was tried and is not in
       the flow: at half a step it padded 4,220 branches, and at 0.15 ns
       its global routing stage stopped on congestion in the stock slew
       repair's reroutes.
     - run record route-14: the ECO stage on the attempt's routed
       database passes ``make clock-tree`` at ss and ff on sign-off's
       extraction; the trims' trials route-14a and route-14b

   * - R93
     - The trims' delay buffers drew 13.06 mW of clock power through
       clkbuf_16 and clkbuf_4 cells, and no cheaper tree could be reached
       by changing the trims: two trees with 973 and 1,110 delay buffers
       after the tree (route-13: 762) stopped in the global routing
       stage's slew repair on a GCell one track over (GRT-0232), or with
       the allowance after its antenna repair (EST-0005), and the one that
       passed (1,946) padded nearly every branch. The band's global grid
       runs full in a few GCells after the repair.
     - high
     - The trims keep route-13's pads and places. The ECO stage, before
       the tree balance, gives each delay buffer of the ``clk`` tree the
       lightest clock buffer that keeps its sinks within the target
       window at ss, or no further out, and within the tree's ends at ff,
       and its output slew under the bars, each swap timed on its own
       extraction. Since R99 the step is off.
     - run record route-14: route-14c and route-14d (the stops) and
       route-14e (the ECO stage on release 1.3's routed database: clock
       power 53.80 mW, total 164.59 mW, ``make clock-tree`` passing at
       ss and ff, on sign-off's extraction)

   * - R94
     - A master in reset withdraws AWVALID, WVALID and ARVALID while the
       slave's READY is high, before the register reset is asserted inside
       the block. The slave took the READY cycle as the handshake, so the
       withdrawn write of BEAM 0 (0x03FFFF00) changed the register and the
       beams, and BVALID and RVALID rose with no handshake.
     - high
     - A write or read completes only where READY and its VALIDs are high
       together, at every place the slave acts on it. The bow-table
       announcement keeps its edge, so the write VALIDs have two ``clk``
       cycles to the address lanes (a multicycle path, with an assertion
       in the register tests).
     - ``make register-reset``, the withdrawn transfers
   * - R95
     - At 20 beams, every delay 0, ``bow_shift`` 3 and offsets of -4 for
       windows 2, 9 and 16 and +7 for the rest put ten streams of one
       deadline on bank 4. The spare pick ranked candidates by age class
       alone and gave ties to the lower bank, so bank 4 got one spare read
       and window 16 showed dose 0 for a word, with STATUS.underrun set. The
       plan's bank-load bound of nine streams held for 16 beams only.
     - high
     - The bank-load bound is derived for every ``BEAMS`` from 12 to 20
       (10 streams at 20 beams, at most 3 spare reads in 8 cycles for each
       bank parity). Among candidates of one age class the spare read goes
       to the bank with the most pending requests.
     - ``make beams``: the two 20-beam configurations that load a bank with
       ten streams, the offsets that load each bank in turn with nine or
       ten streams, random configurations within the limits, and a
       scheduler copy that gives one spare read to two banks, which must
       fail
   * - R96
     - The stock global routing stage repairs slew and timing before its
       hook and routes each repair's nets without the congestion
       allowance. After a full route with no overflow, one GCell left one
       track over at bank 3's read data pins stopped mend-3 (GRT-0232), as
       it had stopped route-14b and route-14d.
     - high
     - The stock stage's repairs are skipped. The hook after global
       routing runs the slew, setup and hold repairs with the allowance at
       both ends of each incremental route.
     - run record mend-4 (past the stop, no GCell reported over after the
       slew repair)
   * - R97
     - The router put an upper ``clk`` net on met1 and met2 round bank 1's
       top edge (1,760 um for pins 781 um apart), and the 74 sinks below it
       came up to 0.8 ns after the median on the global routes. The trim
       then padded the whole tree to 7.075 ns, 0.4 ns above release 1.3's,
       and setup repair after it did not converge.
     - high
     - Row R101 finds the cause and moves the net: no leg of the port 0
       branch's chain runs along the band. Routing the detoured nets again
       before the trim, by moving each driver aside and back, kept the
       detour while the rest of the route was held, and a trim target at
       the 99th percentile left the sinks below it late; neither is in the
       flow.
     - run records mend-4 to mend-7, mend-10
   * - R98
     - With every repair after the trim, mend-4 and mend-5 started the
       setup repair from -1.55 and -1.44 ns and did not bring it near zero,
       and their slew repairs took about 1 h 30 min. Run before the trim,
       the first repair stopped on EST-0104 (inconsistent parasitics
       state), since the antenna repair's diodes had edited nets outside
       any repair.
     - high
     - The hook repairs slew and setup on the full route first, in the
       stock stage's order, then trims, then repairs slew, setup and hold
       again. Each slew repair first takes a placement estimate, then the
       global route estimate.
     - run records mend-6 and mend-7
   * - R99
     - On mend-6's routed layout the ECO stage's pass made 1,740 of the
       1,785 delay buffers lighter (R93) and resized 44 tree nodes (R92).
       Timed on the extraction, with the swapped cells' nets unchanged,
       it read +0.050 ns of hold; routed, it read -0.190 ns at ss and
       0.893 ns of skew (0.722 ns before), and was dropped. The layout
       kept one setup miss (-0.0023 ns), one hold miss at ff (-0.0050 ns),
       11 pins over the slew limit at ss and 16 clock pins over 150 ps at
       tt, the registers behind ``u_xbar.spare_clk``. The stage's clock
       driver step never saw that net, since it matched the leaf pins by
       the database's escaped names, and no step mended a clock net whose
       driver has no stronger size (``clk_tree_net_1505``, the detoured
       net of R97, 0.815 ns at ``clk_tree_1504/A``).
     - high
     - The ECO stage keeps the routed tree (both steps off), matches the
       leaf pins by the timer's names, at 0.24 ns at ss, and hands the
       slow pins of a clock net whose driver has no stronger size to a
       clkbuf_16 halfway, reading the split nets from a copy of the
       extraction without them. The sinks outside the skew windows no
       longer count as the stage's misses; the clock-tree check judges
       them.
     - run record mend-6 (ECO stage)
   * - R100
     - With R99, pass 1 of the ECO stage on mend-6's routed layout buffered
       ``u_xbar.spare_clk`` and the detoured net, and its repairs brought
       setup at ss to +0.077 ns and hold at ff to +0.050 ns, with no
       endpoint below zero. Its hold repair, timed on placement estimates
       of the split clock nets (-0.424 ns predicted), put in 94 hold
       buffers, and three nets that it touched came back routed long: one
       buffer at 1.72 ns of slew and one net of 0.1135 pF between pins
       44 um apart, 14 slew pins and 1 capacitance pin in all. The pass
       was dropped on 30 misses against pass 0's 25, no cell was held, so
       the loop stopped, and the flow took pass 0's layout, whose sign-off
       failed on slack, clock slew and electrical.
     - high
     - A pass dropped only because it adds slew or capacitance pins,
       while it leaves fewer endpoints below the targets than the best
       pass, is followed once: the next pass starts from it, reads those
       nets from its extraction and sizes or buffers their drivers, and
       is judged against the best pass.
     - run record mend-6 (ECO stage)
   * - R101
     - The net of R97 is the first net of the port 0 branch's chain, which
       started beside the node over the region tops (1,461, 858 um) and
       ran 686 um along the band's top to the foot of the gap between the
       bank columns (775, 953 um). On the full route of mend-3's tree the
       band's met3, the horizontal clock layer, held 9 to 10 wires in each
       GCell along that leg, about its 10 tracks less the 5% that the
       router holds back, the router does not hold a
       clock net to the clock layers where they have no room, and it took
       the net round bank 1, 1,536 um on met1 and met2. The clkbuf_16 at
       the gap's foot then saw 0.815 ns of slew routed, which the ECO
       stage's slew buffer cured by clocking its 115 sinks 0.21 ns
       earlier.
     - high
     - The chain starts beside the trunk buffer nearest the gap's column
       (clk_trunk_buffer_1, 821, 240 um) and runs up that column, so that
       its legs in the band run upright on met4. The branch comes out
       earlier than the regions on the node, and the trim after the tree
       pads it at its top. The hook after global routing lists every
       upper clock net that the full route detours or puts more than
       100 um of on met1 and met2.
     - run record mend-10: on the full route the chain's first net runs
       921 um for pins 762 um apart (293 um on met1 and met2), and ``clk``
       spans 5.802 to 6.375 ns at ss on the global routes before the trim
       (mend-3's tree: 6.090 to 7.130 ns)
