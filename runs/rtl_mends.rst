Runs of the RTL mends
=====================

Main's RTL mends two faults of release 1.3 (design review rows R94 and R95).
The register slave now completes a transfer only where READY and VALID are
high together, and the scheduler's spare pick gives a tie of age class to the
bank with more pending requests. Both go into one new layout. Three clean
``make signoff`` runs from empty build folders were started at 12 threads.
The first two were stopped on their timing, and the third stopped in global
routing on congestion. Mend-4 and mend-5 then ran ``make signoff`` at 12
threads on mend-3's build, whose stages up to the clock tree have the same
inputs, so each redid global routing onward. Mend-4 was stopped in global
routing, and mend-5 stopped there on a router error. Mend-6 to mend-9 ran
the global routing stage alone (the flow's make target of its database,
6 threads each, side by side) on copies of that build, each with a
version of the hook after global routing. Mend-6 completed the stage, and
``make signoff`` at 12 threads then went on from its database, and
``make signoff`` at 10 threads of 48d55a9 finished it: that layout is
release 1.4.

Runs
----

=========== ======= ============================ ===============================================
Run         Commit  Stopped at                   Cause
=========== ======= ============================ ===============================================
mend-1      315ec17 start of the clock tree      worst slack -4.70 ns at ss after placement, at
                                                 ``u_sched.candidate_depth[0]``: the count of
                                                 the two oldest classes ran through seven full
                                                 adders after the class detection
mend-2      b17ac0b global routing, in the       -1.090 ns over 330 endpoints before the stock
                    stage's own repairs          repair, -0.266 ns after it, -0.67 ns after the
                                                 clock trim on the global routes and -1.03 ns
                                                 after the slew repair, worst at
                                                 ``u_sched.underrun_event``, ``spare_candidate``
                                                 and ``pending``
mend-3      64b3ba7 global routing, in the       GRT-0232 (routing congestion too high) in the
                    stock slew repair            incremental routes of the stock slew repair,
                                                 after 81,000 of its nets; see below
mend-4      9ff77ee global routing, in the       the trim on global routes padded the tree to
                    hook's setup repair          7.075 ns behind one detoured clock net, and
                                                 the setup repair stayed between -0.39 and
                                                 -0.90 ns over 1,440 moves; see below
mend-5      4c246f4 global routing, in the       GRT-0228 (an edge usage of 65,535) in the
                    hook's setup repair          setup repair's incremental routes, at -0.26 ns
                                                 after 1,814 moves; see below
mend-6      519a1d6 completed global routing;    setup -0.19 ns (4 endpoints), hold +0.03 ns,
                    ``make signoff`` went on     no GCell over; detailed routing 0 violations;
                    from it to release 1.4       see below
mend-7      519a1d6 global routing, in the       GRT-0228 in the setup repair after a trim to
            with    hook's second setup repair   the 99th percentile; see below
            the
            99th
mend-8      519a1d6 first slew repair (stopped)  one congestion iteration in the repairs' routes
            with                                 went no faster than five
            one
            iter.
mend-9      as      first slew repair (stopped)  as mend-8, with the 99th percentile
            mend-8
=========== ======= ============================ ===============================================

Mend-1 counted, for each bank, the requests due no later than its spare
candidate, behind the first stage's class detection. Mend-2 counted every
pending request of the bank from the table's registers as a thermometer
code, which the first stage forms in 4.4 ns, but compared the counts inside
the second stage's spare pick, ahead of the issue and drop logic. Mend-3
ranks each pair of banks by the counts in the first stage and registers the
ranking, so that the pick only ANDs it with the tie of age class.

The table gives the scheduler's latest arrivals at ss on the flat synthesized
netlist of each commit, timed with the functional constraints, ideal clocks
and no wires (OpenSTA on the flow's synthesis result). The netlist of
5030b10 is release 1.3's RTL.

===================== ============ ============ ============
Endpoint              5030b10      b17ac0b      64b3ba7
===================== ============ ============ ============
underrun_event        6.01 ns      not timed    6.14 ns
pending               6.53 ns      not timed    6.31 ns
spare_candidate       6.58 ns      not timed    6.47 ns
bank_spare_enable     4.70 ns      4.77 ns      4.65 ns
backlog or busier     none         4.41 ns      5.70 ns
synthesized cells     84,594       86,925       86,653
===================== ============ ============ ============

Mend-3
------

Its placement ends with no setup violation at the flow's estimate (worst
slack 0.00 ns, total 0.00 ns), as did mend-2's. The clock tree stage's trim
padded to 6.200 ns with 629 and 417 delay buffers in its two passes
(release 1.3: 593 and 169), and its log reads::

    post_cts: trimmed clk 10199 sinks, arrival 5.955 / 6.023 / 6.157 / 6.346 ns (min, 5%, median, max)
    post_cts: trimmed axil_clk 1757 sinks, arrival 5.988 / 6.056 / 6.160 / 6.282 ns (min, 5%, median, max)

Its global route had no overflow (43.8% of the met1 to met4 resources,
9,580,346 um). The stock slew repair that follows (``repair_design -cap_margin
30 -slew_margin 30``) then stopped the stage after 34 min 49 s::

    81000 |     +0.5% |    1347 |     380 |           358 |     35941
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

This is the stop of route-14b and route-14d (``runs/route_14.rst``, review
row R93), whose trims had also padded more branches than route-13's. The
clock tree stage here padded 1,046 branches against release 1.3's 762,
since the scheduler's added cells move the tree's sinks, and the trim's
pads crowd the band's global grid. The next run must keep the trim's pad
count near release 1.3's or give the slew repair's incremental routes room.
The one GCell over after the repair lay at bank 3's read data pins, at
(787, 1994) um, with 22 nets on 19 horizontal tracks.

Mend-4
------

Mend-4 (9ff77ee) skips the stock stage's repairs, so that the hook after
global routing, whose incremental routes carry the congestion allowance,
runs the only slew, setup and hold repairs. Its full route repeated
mend-3's (0 overflow, 9,580,346 um), and the stage then passed the point
where mend-3 stopped. The trim on the global routes measured a late tail
that the estimate after the tree had not shown::

    post_grt: routed globally clk 10199 sinks, arrival 6.090 / 6.168 / 6.331 / 7.130 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 7.075 ns with 695 delay buffers, 0 taken out again after legalization moved them
    post_grt: pass 2 padded to 7.075 ns with 479 delay buffers, 0 taken out again after legalization moved them
    post_grt: trimmed clk 10199 sinks, arrival 6.806 / 6.875 / 7.001 / 7.281 ns (min, 5%, median, max)

Release 1.3's trim padded to 6.666 ns. The slew repair then took 2,386
violations to 45 pins (1,063 buffers, 1,912 resized cells) with no GCell
reported over. The setup repair started from -1.55 ns over 394 endpoints
and, after 1,440 moves in 40 minutes, still read -0.39 to -0.90 ns at
``u_addr.request_bank[40]`` with all 394 endpoints failing. The run was
stopped there, since it was not converging and its tree stood 0.4 ns above
release 1.3's at the insertion bar of 6.8 ns.

The tail comes from one net. Routed globally on a copy of the tree
stage's database, with the flow's layer settings, the 74 ``clk`` sinks at
7.0 ns or later all hang below ``clk_tree_net_1505``, which runs from a
``clkbuf_16`` at (1461, 858) um in the band to the foot of the channel
between banks 0 and 1 at (775, 953) um. Its pins lie 781 um apart, and its
route ran 1,760 um, 1,601 um of it on met1 and met2, up the channel,
683 um along bank 1's top edge and down the right channel. Its stage took
1.498 ns against 0.878 ns on the placement estimate, with 1.007 ns of slew
at the next buffer. The tree's clock layers (met3 and met4) do not keep
the router off met1 and met2, and moving the next buffer only moved the
detour. The net can be routed again alone by moving its driver aside in
one incremental pass and back in the next. In a session that read the
routed database, that step brought the latest sink from 7.147 to 6.525 ns
(the net 807 um on met3 and met4), but such a session's router starts its
first incremental pass with no usage of the other nets, so the rerouted
nets met an empty grid. In sessions that hold their own full route of the
tree stage's database, with the antenna repair, the same step left the net
at 1,870 um, mostly on met3 and met4, and the latest sink at 6.904 ns
against 7.148 ns:

=============================== ============================= ==================
Session                         ``clk`` arrival, median / max ``clk_tree_net_1505``
                                (ns)
=============================== ============================= ==================
full route held                 6.332 / 7.148                 1,891 um, 1,684 um
                                                              on met1 and met2
step, route held                6.362 / 6.904                 1,870 um
step, route read back (empty)   6.295 / 6.525                 807 um
=============================== ============================= ==================

4c246f4 put that step into the hook, before the trim, for every clock net
above the leaves whose route is longer than 1.5 times its pins' half
perimeter plus 50 um or has more than 100 um on met1 and met2.

Mend-5
------

Mend-5 (4c246f4) adds that step. Its stage's pre-hook figures equal
mend-4's (worst slack -1.97 ns, 0 overflow), and the step rerouted 17 nets
on the flow's route, which also carries the antenna diodes::

    post_grt: clk_tree_net_1505 routed 1745.7 um for pins 781.0 um apart, 1524.9 um on met1 and met2
    post_grt: 17 detoured clock nets routed again
    post_grt: routed globally clk 10199 sinks, arrival 6.104 / 6.218 / 6.454 / 6.934 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 6.890 ns with 546 delay buffers, 0 taken out again after legalization moved them
    post_grt: pass 2 padded to 6.890 ns with 516 delay buffers, 0 taken out again after legalization moved them
    post_grt: trimmed clk 10199 sinks, arrival 6.602 / 6.690 / 6.809 / 7.204 ns (min, 5%, median, max)

The latest sink came 0.196 ns earlier than on mend-4's route and the
median rose by 0.123 ns, as in the sessions that hold their route.
The trim padded to 6.890 ns (mend-4: 7.075 ns, release 1.3: 6.666 ns). The
slew repair then left 117 pins over the limit, and the setup repair started
from -1.44 ns over 393 endpoints (mend-4: -1.55 ns over 394). After 1,814
moves in 52 minutes it read -0.26 ns (total -87.9 ns), with all 393
endpoints still below zero, and the router then stopped the stage, 3 h 16
min after it began::

    1814* |      27 |     838 |      152 |      3 |    79 |    +0.1% |   -0.261 |      -87.9 |       -7.7 |    393 | g_beam\[0\].u_beam.product_low\[23\]$_DFF_P_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (215, 142) usage=65535 limit=3000

A usage of 65,535 is a count that fell below zero. GCell (215, 142) lies at
(1,483, 980) um, in the channel right of bank 1. The stop was not
reproduced: in sessions that hold their route, the step followed by
reroutes of the trunks and of about 185 nets round that GCell, and by 600
moves of setup repair under the allowance, ran without it, as did the
same without the step. A known fault of the router's rip-up of nets with
a non-default rule can let such a count fall below zero, and the trunks
carry such a rule, but no trunk runs through that GCell in those
sessions, so the cause is not known.
The step was taken out of the flow again, since in a held route it leaves
the detour and gains 0.24 ns at the latest sink, and main's hook is
mend-4's.

The stage's slew repair took about 1 h 30 min in mend-5 under the
allowance (2,381 violations, 1,091 buffers), where release 1.3's stock
repair took 745 s, so the global routing stage alone no longer leaves room
for the rest of a ``make signoff`` in one working session.

Neither run ended its setup repair near zero. The worst endpoints lie in
the address lanes (``request_bank``, ``request_address``), the
scheduler's spare pick (``spare_candidate``, ``pending``, ``pick``) and the
beams' products. On a copy of the tree stage's database routed globally
with the detours, 379 endpoints missed before any repair, the worst
``u_addr.request_bank[103]`` at -1.85 ns. One such path,
``u_addr.g_lane[2].visit_flag`` to ``u_addr.g_window[5].request_go``, took
12.3 ns of data path with input slews up to 0.86 ns before the slew
repair, and its capture came 0.57 ns before its launch after the trim.
Mend-6 to mend-9
----------------

Each ran the global routing stage alone (``make`` of the stage's
database, 6 threads), side by side on copies of mend-3's build, with the
hook after global routing of 519a1d6: slew and capacitance repair, then
setup repair on the full route, then the trim on the global routes, then
slew, setup and hold repair again. The hooks' code was that of 519a1d6
(its comments were written during the runs); mend-7 and mend-9 took the
trim's target at the 99th percentile, and mend-8 and mend-9 gave the
repairs' incremental routes one congestion iteration instead of five. The
first try of mend-6 and mend-7 stopped 33 min in, at the first repair,
on EST-0104 (inconsistent parasitics state), since the antenna repair's
diodes had edited nets outside any repair; the placement estimate that
519a1d6 puts ahead of each slew repair removed that. The full route was
mend-3's again (0 overflow, 9,580,346 um).

Mend-6's first slew repair took 2,346 violations to 58 pins (1,027
buffers, 1,874 resized cells) in about 65 min: its first 81,000 nets in
about 11 min, and the other 35,000 in about 47 min, after its buffers at
bank 3's read data pins, where mend-3 stopped, left a GCell over. From
then on every timing query's incremental route scanned the whole grid for
overflow (``perf`` on the running stage: ``getOverflow2Dmaze``). Mend-8
and mend-9, with one congestion iteration, took about 21 min from 82,000
to 86,000 nets, where mend-6 took about 24 min from 82,000 to 84,000 and
16 min more to 106,000, and were stopped there, so one iteration gained
little over the stretch that they ran. The route that closed the repair
left no GCell over. The stage's figures, from its log::

    post_grt: 0 congested GCells reported after the first_slew_repair
    worst slack max -1.67
    final |      32 |     784 |      129 |      1 |    61 |    +0.1% |   -0.188 |      -82.5 |       -0.2 |      6 | u_sched.pending\[23\]$_SDFF_PP0_/D
    worst slack max -0.21
    post_grt: routed globally clk 10199 sinks, arrival 6.090 / 6.167 / 6.330 / 7.175 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 7.085 ns with 712 delay buffers, 0 taken out again after legalization moved them
    post_grt: pass 2 padded to 7.085 ns with 667 delay buffers, 0 taken out again after legalization moved them
    post_grt: trimmed clk 10199 sinks, arrival 6.776 / 6.872 / 7.017 / 7.201 ns (min, 5%, median, max)
    worst slack max -0.56
    post_grt: 0 congested GCells reported after the slew_repair
    worst slack max -0.44
    final |      11 |     218 |       31 |      0 |    30 |    +0.0% |   -0.188 |      -85.4 |       -0.2 |      4 | u_sched.pending\[23\]$_SDFF_PP0_/D
    post_grt: 0 SRAM inputs padded, 0 left short, 0 congested GCells after the hold repair
    post_grt: 21 pins over the slew limit, 0 over the capacitance limit
    worst slack max -0.19
    worst slack min 0.03

The first setup repair ran 1,661 moves in about 55 min, from -1.67 ns over
377 endpoints to -0.188 ns over 6. The trim's target, 7.085 ns, lay again
among the sinks below the detoured net of R97, so the trim padded the tree
to them with 1,379 pads, and the worst slack fell to -0.56 ns; the second
setup repair took it to -0.188 ns over 4 endpoints. The hook took 2 h
31 min and the stage 3 h 1 min. The clock tree's insertion at ss, its
median at 7.017 ns on the global routes, is above the plan's budget of
6.8 ns.

Mend-7, identical to mend-6 up to the trim, padded to 6.898 ns with 392
and 486 pads (clk 6.600 / 6.696 / 6.823 / 7.155 ns), read -0.33 ns after
the trim and -0.135 ns after 280 moves of its second setup repair, and
then its router stopped the stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (146, 23) usage=65535 limit=3000

GCell (146, 23) lies at (1,007, 159) um, at the foot of the band. Mend-7
had no reroute step, so this is mend-5's stop without that step; the
moves just before it show the setup repair
undoing moves (the worst slack jumping to -1.96 ns and back). The router's
fault in rip-up of nets with a non-default rule, or an undo of a move,
can let an edge count fall below zero; which one it was here is not
known.

Mend-6 routed in detail
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=12`` of cccc8e8 (whose hook differs from mend-6's
in comments only, with the stage record taken again for them) went on
from mend-6's database. Detailed routing went from 86,154 violations
after its first pass to 0 in 1 h 4 min, and the antenna repair's reroute
ended at 0 again (7,647,186 um), with the flow's check then reporting::

    [INFO ANT-0002] Found 18 net violations.
    [INFO ANT-0001] Found 25 pin violations.

The flow's next antenna pass ended with no net over the rule, and the
stage record was taken up to detailed routing.

Mend-6's ECO stage and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``make signoff THREADS=12`` of cccc8e8 that routed mend-6 in detail
went on through the ECO stage, with review rows R92 and R93 still on: its
pass made 1,740 of the 1,785 delay buffers lighter and resized 44 tree
nodes; routed, it read -0.190 ns of hold at ss (61 endpoints at ff) and
0.893 ns of skew and was dropped (review row R99), and the sign-off run of
pass 0's layout failed as make-4's below. Make-4 and make-5, ``make
signoff THREADS=10`` of the commits named, then went on from mend-6's
detailed route; each redid only the ECO stage and what follows, since the
earlier stages' inputs were unchanged by content. Make-4, of 9980b2a (R99: the routed
tree kept, the clock nets of slow leaf pins buffered), timed the routed
layout as pass 0 and ran one repair pass. The stage's table of passes
(``5_4_eco_passes.txt``), in ns at ss / ff:

==== ==== =============== =============== =========== ========= ====== ==========
Pass From Setup func      Hold func       Endpoints   Slew/cap  Misses Verdict
                                          below 0     pins
==== ==== =============== =============== =========== ========= ====== ==========
0    -    -0.002 / 3.298  0.163 / -0.005  1 setup,    11 / 0    25     routed
                                          1 hold
1    0    0.077 / 3.298   0.332 / 0.050   0           14 / 1    30     dropped
==== ==== =============== =============== =========== ========= ====== ==========

(Misses count both modes; the ``shift`` figures repeat the ``func`` ones
for hold and for the pins.) Pass 1 buffered ``u_xbar.spare_clk``
(sdlclkp_4, 0.263 ns at its 16 register pins at ss) at (731.4, 1986.0) um
and the detoured net ``clk_tree_net_1505`` (clkbuf_16, 0.815 ns at
``clk_tree_1504/A``) at (1115.0, 904.4) um. On placement estimates of the
split nets the hold repair saw -0.424 ns at 88 endpoints (the estimate put
``clk_tree_1504/X`` at 2.530 ns, where the routed pass reads 2.963 ns
and pass 0 3.172 ns) and put in 94 hold buffers. Routed, three nets came
back slow: ``net56706`` from hold buffer ``hold56708`` (dlygate4sd3_1,
1.72 ns, 0.1135 pF of wire between pins 44 um apart) and the window delay
nets ``delay[161]`` and ``delay[138]`` (1.38 and 1.04 ns). The pass was
dropped, no cell was held, so the loop ended and the flow took pass 0's
layout.

``signoff run`` of that layout ended ``SIGNOFF FAIL``: 24 groups passed;
slack failed (setup -0.002343 ns at ss from
``u_addr.u_stream_state.column_valid`` to
``u_addr.g_lane[1].visit_bow_step[2]``, hold -0.004956 ns at ff from
``g_beam[2].u_beam.digit_select[0]`` to ``overlap[0]``), clocks failed
(159.82 ps at tt at ``u_xbar.spare_word[16]``, 16 of 11,956 clock pins
over 150 ps), electrical failed (11 pins over the slew limit at ss, worst
``place38040/A`` at 2.401 ns), and record failed on the new layout's
figures (cell area 1.0598e6 um2, wire 7.6469e6 um, power 176.7 mW against
release 1.3's recorded 173.11 mW, 5 exceptions, 64 excepted endpoints,
86,647 synthesized cells); mutants and size stayed open. ``make
clock-tree`` failed at ss (``clk`` insertion 6.924 ns over 6.8 ns, skew
0.722 ns over 0.5 ns) and passed at ff (0.249 ns); the views, the cell
list, the floorplan check, the four-state simulation, the scan shift of
all eight chains and the SRAM read nets passed.

Make-5, of 48d55a9 (R100), follows a pass dropped only on added pins
once. Its passes 0 and 1 repeat make-4's, figure for figure; pass 2
started from pass 1, buffered the three slow nets with a buf_16 halfway
to their slow loads, and changed 4 cells:

==== ==== =============== =============== =========== ========= ====== ==========
Pass From Setup func      Hold func       Endpoints   Slew/cap  Misses Verdict
                                          below 0     pins
==== ==== =============== =============== =========== ========= ====== ==========
0    -    -0.002 / 3.298  0.163 / -0.005  1 setup,    11 / 0    25     routed
                                          1 hold
1    0    0.077 / 3.298   0.332 / 0.050   0           14 / 1    30     followed
2    1    0.079 / 3.299   0.332 / 0.053   0           0 / 0     0      kept
==== ==== =============== =============== =========== ========= ====== ==========

The ``clk`` skew read by the stage on its own timing is 0.835 ns at ss
and 0.268 ns at ff (0.722 and 0.249 ns in pass 0): the sinks behind the
detoured net now take their clock 0.21 ns earlier at ss, and the
clock-tree check judges that.

Make-5 went on through the final stage, the views (all nine read back
against the layout) and ``signoff run``, which ended ``SIGNOFF FAIL`` with
27 groups passing: slack (setup +0.078765 ns at ss, hold +0.053241 ns at
ff), electrical (0 pins over), clocks (worst clock pin 145.64 ps at tt,
port registers within 0.42241 ns), LVS and DRC among them. Record failed,
against release 1.3's figures in ``runs/signoff.csv``, and mutants (23 of
30) and size stayed open. ``make clock-tree`` failed at ss (``clk`` 6.093
to 6.928 ns, skew 0.835 ns, insertion over 6.8 ns) and at ff (0.268 ns
against 0.25 ns); the cell list, the floorplan check, the four-state
simulation, the scan shift and the SRAM read nets passed. This layout is
release 1.4 (``runs/release_1_4.rst``), and ``runs/signoff.csv`` was
recorded from its build.

What was not run
----------------

No clean ``make signoff`` from an empty build folder has built main's RTL
to the end: release 1.4's stages come from the runs above at 12, 6, 12 and
10 threads (``runs/release_1_4.rst``). The cell count of every commit above
misses sign-off's bar of 57,000 cells (``signoff/pending``).
