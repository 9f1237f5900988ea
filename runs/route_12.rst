route-12
========

route-12 is release 1.1's ports, latency and outline with the fixes of the
plan's revisions after route-11: three RTL changes for the last setup
classes, clock trees rebuilt to the insertion budget, the spare read's OR
moved whole, hold pads at the SRAM inputs before detailed routing, and an
ECO stage that sizes in place and times as sign-off does. It ran beside the
clean run of 3e26a5b (run record release 1.2 attempt), from that run's flow
with the new RTL, and it has no uninterrupted ``make signoff`` of its own.

Setup classes
-------------

Each of route-11's routed misses was listed stage by stage on
``5_4_eco_pass2.odb`` with the ECO stage's extraction at ss, using the
procedures of ``scripts/path_stages.tcl`` through a wrapper that selects the
four endpoint groups (the wrapper is not in the repository). The worst path
of each class:

=========================== ========= ========== ============== ==========
Figure (ns)                 gain      candidate  ``spare_word`` ``visit_bow``
=========================== ========= ========== ============== ==========
launch clock latency        6.739     6.692      7.598          6.864
capture clock latency       6.079     5.933      6.888          6.088
common path credit          0.000     0.241      0.569          0.332
derate less the credit      1.141     0.898      0.395          0.816
logic cells                 8.212 (18) 4.961 (22) 1.230 (4)     4.499 (16)
repeaters                   1.550 (6) 4.865 (19) 2.260 (7)      4.882 (14)
wires                       0.036     0.134      0.640          0.187
data path                   10.511    10.668     5.020          10.496
routed length, um           1,184     2,371      4,615          3,263
start to end, um            250       705        600            833
slack                       -0.103    -0.014     -0.086         +0.015
=========================== ========= ========== ============== ==========

The clock cost of a path is its launch latency less its capture latency less
the common path credit. Of it, the new tree can remove the nominal skew,
0.02 to 0.21 ns on these paths; the rest is the 5% derate on the clock
paths that launch and capture do not share. The gain path crosses from
``axil_clk`` to ``clk``, which enter at separate ports and share no clock
path, so its 0.64 ns of derate stays whatever the tree does. Every miss is
therefore mostly its data path:

- The gain stage added five rows of the overlap through three full-adder
  levels and a half adder (4.4 ns) ahead of a ripple adder. Each 5-bit half
  of the gain is now kept as three radix-4 Booth digit selects, loaded with
  the gain (review row R72).
- The scheduler's shared-class flag waited for both prefix chains of the
  oldest class, and the class registers sit 250 to 400 um from their logic.
  A tree of pairs now marks classes with two or more members (R73). The
  spread of the scheduler stays open (R41).
- The lanes' line-start flag came from the packer's flags 1.1 mm from the
  bow table and steered the first stage. Both bow candidates are now
  registered and the registered flag picks in the second stage (R74).
- The hook before the tree moved 37 of the spare OR's 256 cells, since its
  walk stopped at the 241 placement buffers inside the cone, and repair then
  looped bit 5 out to the core's left edge twice. The walk now goes through
  those buffers, removes them and moves the whole cone (R75).

On synthesis with ideal clocks at ss, and on a placement of the new RTL with
the placement estimate:

=============================== ================ ================
Endpoints                       unplaced before  unplaced after
=============================== ================ ================
``product_low``                 +1.320           +3.051
``candidate_class``             +3.814           +4.763
``visit_bow``                   +2.798           +4.978
worst endpoint of the design    +1.320           +2.172
=============================== ================ ================

Placed, ``product_low`` went from -0.392 to +1.429 ns, ``candidate_class``
from -1.215 to +0.921 ns and ``visit_bow`` from -0.272 to +1.340 ns, while
the scheduler's ``request_cancel`` to ``pending`` fell from +0.054 to
-0.435 ns with unchanged logic (unplaced +4.719 and +4.658 ns). The design
grows from 80,938 to 84,594 cells and from 11,726 to 11,926 flops. ``make
lockstep`` against 997421c passes its 28 cases, and each of its fourteen
faults, among them the new ``gain_digit``, ``bow_choice`` and
``position_clear``, shows a mismatch. ``make beams`` and the bench under
``signoff`` pass as on 3e26a5b, with the same five mutant survivors.

Clock trees
-----------

On route-11's database after the tree, ``clk`` reached 6.911 to 7.400 ns
at ss after the trim (2.575 to 2.755 ns at ff). Its late sinks sat behind
the port 0 branch, whose chain up the gap took 2.26 ns over six buffers,
and behind clock gates, which the tree above took as plain sinks and the
trim then sized down. The hooks now keep gates and plain leaf buffers under
separate level-one buffers, keep every gate at ``sdlclkp_4``, size level-one
and leaf buffers up as well as down, space trunk and chain buffers 800 um
apart, end every padding chain in a buffer sized for its load and pad in
two passes (review rows R79 and R80). Measured on a copy of the clean run's
placement of 3e26a5b, late arrivals at ss on the placement estimate after
the trim:

=============================== =============== =============== ===============
Figure                          route-11        former trees,   rebuilt trees,
                                                same placement  same placement
=============================== =============== =============== ===============
``clk``, ss                     6.911 to 7.400  6.818 to 7.313  6.300 to 6.725
``axil_clk``, ss                6.827 to 7.223  6.892 to 7.271  6.336 to 6.677
``clk`` / ``axil_clk``, ff      2.575 to 2.755  --              2.327 to 2.486 /
                                / 2.554 to                      2.335 to 2.461
                                2.697
clock gates                     81 at           1,181           2,287
                                ``sdlclkp_2``   ``sdlclkp_1``,  ``sdlclkp_4``
                                                590 ``_2``,
                                                516 ``_4``
setup / hold after the tree     -0.48 ns        -0.35 ns        -0.10 ns
                                (TNS -22.14)    (TNS -0.99)     (TNS -0.12)
                                / +0.05         / +0.05         / +0.05
=============================== =============== =============== ===============

On that database's global routes, ``clk`` reached 6.167 to 8.090 ns at ss,
6.167 to 6.789 ns without the port 0 branch, whose sinks came 7.039 to
8.090 ns; at ff 2.284 to 2.951 ns, 2.284 to 2.484 ns without it. The branch
routes round the macros::

    clk_tree_1511  800 um leg up the gap: 0.919 ns, slew 0.878 ns (estimate 0.598 / 0.358)
    clk_tree_1495  700 um level-one net:  0.779 ns, slew 0.468 ns (estimate 0.491 / 0.272)

The aims are met in part. Latest insertion is 6.725 ns at ss on the
estimate, against about 6.5 ns; the spread is 0.43 ns at ss against
0.15 ns, and about 0.16 ns at ff. The late sinks at ss are gated leaves of
the crown (14), the arm (10) and the band (11) and about 16 leaf buffers.
The port 0 branch needs a layout that follows the channels, for example one
node a bank row fed from the chain up the gap; neither 8 drivers within
120 um nor 16 within 700 um at its level one held on the global routes.
Two trim changes tried on route-11's placement, easing pads over the target
and a third sizing pass, gained nothing and were not kept.

route-12's own tree, on the new RTL's placement, reads::

    post_cts: trimmed clk 10169 sinks, arrival 6.271 / 6.393 / 6.488 / 6.680 ns (min, 5%, median, max)
    post_cts: trimmed axil_clk 1757 sinks, arrival 6.375 / 6.418 / 6.540 / 6.694 ns (min, 5%, median, max)

with setup +0.18 ns and hold +0.05 ns after the repair that follows it.

Hold at the SRAM inputs
-----------------------

On route-11 the flow's hold repair after global routing gave up on the
SRAM data inputs at -0.134 ns (RSZ-0064), and the slew repair in the hook
after global routing then took bank 1's ``din0[23]`` to -0.43 ns. With the
packer's port 0 writers on the port 0 branch, every SRAM data input kept
hold at ff after the tree on the clean run's placement (worst +0.132 ns,
``din0[23]`` +0.149 ns, bank 3's ``din0[8]`` +0.272 ns). The hold repair
after global routing met its 140 misses, all on the packer's write
registers, with 260 buffers and no RSZ-0064; the slew repair then left 8
at -0.02 ns, which a second hold repair in the hook met with 9 buffers. On
the global routes the worst SRAM input reads +0.092 ns at ff. The hook
still pads any SRAM input left short with delay cells before detailed
routing, built in the database since ``insert_buffer -load_pins`` stopped in
this OpenROAD; with a test margin of 0.2 ns it padded 12 pins, taking
``din0[20]`` from +0.092 to +0.479 ns with 9.2 ns of setup left, but the
incremental route after such pads has not run in a flow.

route-12's own global routing needed no pad::

    post_grt: 0 SRAM inputs padded, 0 left short, 0 congested GCells after the hold repair

ECO stage
---------

Each pass now sizes first with every other cell locked: a resized cell may
only take the free sites beside it, a size that does not fit falls back to
a smaller step of its own kind or is refused, and setup repair then runs
once more with the refused cells held, so that it sizes other cells on the
same paths. The driver of a net over the slew or capacitance limit takes
the weakest stronger size that fits; only nets that sizing cannot clear get
a ``buf_16``, halfway from the driver to the failing loads. Clock nets are
reported and left alone. After routing, every rerouted net's length is
compared with its length before, and a net within 0.3 ns of the setup
target that came back over 1.5 times and 20 um longer drops the pass. The
stage times one corner a session, reading its extraction before the
constraints, and its targets are zero after the calibration (run record
release 1.2 attempt). A pass that changes no cell ends the loop, and at most
four passes run.

On route-11's routed database at 3 threads, the stage as first written
(8c1899f, before the timing order and the filler fix) read:

=========================== ============ ============ ============ ============ ============
Figure                      route-11     route-11     route-11     pass 1       pass 2
                            pass 0       pass 1       pass 2
=========================== ============ ============ ============ ============ ============
setup at ss, ``func``       -0.153 (13)  -0.277 (23)  -0.103 (3)   -0.075 (2)   -0.073 (2)
hold at ss / ff             -0.434 /     +0.226 /     +0.226 /     +0.344 /     +0.344 /
                            -0.180       +0.051       +0.051       +0.051       +0.051
slew / capacitance pins     32 / 1       5 / 0        5 / 0        4 / 0        1 / 0
cells changed               --           60           52           47           1
nets rerouted               --           127          109          133          12
verdict                     --           dropped      kept         kept         kept
=========================== ============ ============ ============ ============ ============

Pass 1 refused two resizes that did not fit, among them ``_085199_``
``nand3_1`` to ``nand3_2``, the same pattern as release 1.1's worst path.
Of its 133 rerouted nets, the largest growth within the window was 1.10
times (``net32703``, 271 to 299 um), and the four nets it buffered came
back much shorter (``net45879`` 2,073 to 205 um). The remaining miss,
``u_stream_in.written_count[6]`` to ``u_regs.s_axil_rdata[6]`` at
-0.073 ns, cleared on the estimate only with the refused ``nand3_2``. The
last slew pin, ``clk_tree_1430/A`` at 0.97 ns, sits on a ``clkbuf_16`` net
routed 1,958 um for a 362 um span; a forced second route came back at the
same length. That run was stopped at the start of pass 3.

The stage of 099ef62 then ran on a copy of the clean run's routed database
of 3e26a5b, outside ``make signoff``, at 4 threads:

=========================== ======================= =======================
Figure                      routed, before          after pass 1
=========================== ======================= =======================
setup at ss / ff, ``func``  -0.196 / +3.059 ns      +0.006 / +3.059 ns
hold at ss / ff             +0.145 / -0.007 ns      +0.218 / +0.050 ns
shift mode                  hold -0.007 ns at ff    setup +13.640 ns, hold met
slew / capacitance pins     8 / 0                   1 / 0
cells changed               --                      21, 0 long reroutes
=========================== ======================= =======================

Pass 2 started from pass 1's database and repaired past the point where the
clean run had stopped, which confirms the filler fix; it changed no cell.
The pin over slew is again a clock net, ``clk_tree_net_1207`` on a
``clkbuf_16`` with 0.839 ns at its sinks, which the stage does not repair.

Overlap stage
-------------

``make overlap-exhaustive`` compares the beams' radix-4 overlap stage with
release 1.1's over all 134,086,656 combinations of ``k``, centre and
neighbour sum, and all 262,144 neighbour pairs at three values of ``k``, in
about 25 s a sweep. None differs. A copy with one digit broken fails with
33,751,039 mismatches, and a copy whose ``3n`` register is off by one for
pairs that the first sweep never applies fails on 783,363 register
differences. The test runs in ``make ci``.

route-12 run
------------

route-12 is the RTL of b115320 with the flow of 29770c2, run from a
placement of that RTL at 2 threads (placement unchanged by the later
flow), the tree at 4 threads, global routing at 8 and detailed routing and
the ECO stage at 11. Global routing was stopped once by a process that
matched its command line and was started again from the tree; detailed
routing was started again at 11 threads after global routing had been
recorded. The ECO stage ran with ``flow/eco.tcl`` and ``flow/eco_timing.tcl``
of 16f94ae and the stage's settings of that commit's ``flow/config.mk``,
given in the environment, since 29770c2's ``flow/config.mk`` predates them.
It is not a clean run.

=========================== ========== ==============================================
Stage                       Elapsed    Result
=========================== ========== ==============================================
synthesis                   2 min      84,594 cells, 11,926 flops
clock tree                  10 min     ``clk`` 6.271 to 6.680 ns, ``axil_clk`` 6.375 to
                                       6.694 ns at ss after the trim; setup +0.18 ns,
                                       hold +0.05 ns after repair (estimates)
global routing              35 min     0 overflow, 9,275,766 um; setup -1.038 ns before
                                       repair, -0.20 ns after (TNS -0.2), hold +0.05 ns
                                       after the hook's second repair, 9 slew and 0
                                       capacitance pins, no SRAM input padded
detailed routing            75 min     0 violations, 0 antenna nets
ECO stage                   24 min     see below
=========================== ========== ==============================================

After global routing the classes of ``make endpoint-classes`` read:

============= =============== ========= ========= ====== ======= ========= ===== =====
Launch        Capture         Kind      Endpoints Worst  Logic   Repeaters Wires Skew
============= =============== ========= ========= ====== ======= ========= ===== =====
g_beam        g_beam          logic     74        -0.204 21/8.40 3/0.87    0.01  0.94
g_beam        g_beam          clock     175       -0.151 16/8.20 4/1.09    0.03  1.03
u_addr        u_sched         repeaters 93        -0.116 23/5.79 13/4.09   0.03  0.33
u_sched       u_sched         repeaters 25        -0.035 23/5.92 11/3.87   0.14  0.48
u_packer      u_packer        repeaters 3         -0.025 6/1.24  13/8.81   0.35  -0.30
u_addr        u_sched         distance  3         -0.007 24/6.60 10/3.20   0.06  0.44
============= =============== ========= ========= ====== ======= ========= ===== =====

The beams' overlap stage, from ``digit_select`` to ``overlap``, now leads
with 0.94 ns of clock cost; the digits are written on ``axil_clk`` and read
on ``clk``, which share no clock path. ``make sram-read-nets`` passes (384
nets on their own buffer within 13.8 um), and the spare read's worst
endpoint keeps +0.939 ns in its half-period cycle.

The ECO stage timed the routed layout on its extraction, one corner a
session, and kept its first pass:

=========================== ======================= =======================
Figure                      routed, before          after pass 1
=========================== ======================= =======================
setup at ss / ff, ``func``  +0.318 / +3.383 ns      +0.318 / +3.383 ns
hold at ss / ff             +0.253 / +0.028 ns      +0.282 / +0.051 ns
shift mode, setup at ss     +13.878 ns              +13.889 ns
slew / capacitance pins     7 / 0 (``test_mode``)   0 / 0
cells changed               --                      12, 24 nets rerouted, 0 long
=========================== ======================= =======================

The seven slew pins lay on the ``test_mode`` net, which repair skips under
case analysis; the stage buffered it at its input pin. With nothing left
below the targets the loop ended after one pass, and ``make route`` ran to
its end, the first time the stage has done so under make. Every class of
endpoint gained from global routing to the ECO stage's result, by 0.04 to
1.07 ns at the median, and ``make sram-read-nets`` passes on the final
extraction (worst 17.0 um).

The flow's finish stage then wrote the GDS, and ``signoff run --only
parasitics,slack,electrical,clocks,corners`` and ``make clock-tree`` ran on
the result. They are not a whole sign-off run: DRC, LVS, the bench,
equivalence and the other groups did not run on route-12's layout, and no
hand-off view was written.

=============================== ============================================
Figure                          route-12, sign-off's extraction
=============================== ============================================
Setup at ss, ``func`` / shift   +0.3185 / +13.8893 ns
Hold at ff / tt / ss            +0.0511 / +0.1226 / +0.2816 ns, both modes
Pins over slew / capacitance    none (the electrical row names no miss)
Clock pins over 150 ps at tt    none
Port registers from the mean    6 of 270 ``clk`` port registers over 0.5 ns,
                                worst ``u_stream_in.column_data[30]``
                                +0.729 ns at ss (+0.291 ns at ff)
``clk`` tree, ss / ff           insertion 5.393 to 6.518 ns, skew 1.125 ns /
                                1.993 to 2.410 ns, skew 0.417 ns (fail)
``axil_clk`` tree, ss / ff      skew 0.414 / 0.144 ns (pass)
=============================== ============================================

``signoff run`` ended::

    SIGNOFF FAIL ouzel_bdp (not signed off): 2 passed; failed: slack, electrical; open: clocks; not run: lock, design, bench, ...

Slack and electrical failed only because their pending rows name misses
that no longer fail on this layout. The clocks group fails on port skew
alone. The latest ``clk`` sinks are the stream input's registers at the
notch and the earliest the scheduler's, so the rebuilt trees that met setup
routed to a skew of 1.125 ns at ss, against 0.739 ns on release 1.1 and
the 0.5 ns budget; the spread of 0.41 ns after the trim grew by 0.7 ns in
routing, and the port 0 branch's detour and the band's trunk are the
places to look first. The layout picture is ``runs/route_12_layout.png``.

Not checked
-----------

route-12 has no uninterrupted ``make signoff``, no whole ``signoff run``,
no hand-off view and no own check of the final layout (scan shift,
four-state, cell list, floorplan check, views read back). ``make
eco-calibration`` did not run on its final database; its ECO stage's
figures equal the sign-off subset's to the picosecond, as on 3e26a5b's
layout.
