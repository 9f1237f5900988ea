route-14: the clk tree's power and its skew at ss
=================================================

route-14 works on the clock trees of route-13's flow, whose release 1.3
attempt (``runs/release_1_3_attempt.rst``) spreads ``clk`` 0.703 ns at ss
and takes 62.32 mW of clock power against release 1.2's 56.77 mW. The ports,
the latency, the outline and the RTL stay as released.

Where the insertion, the spread and the power go
------------------------------------------------

``scripts/clock_listing.sh`` lists the trees of one build: every node and
sink at ss and ff on the final database with sign-off's extraction, at ss on
the global routes (with the clock nets' layer figures that the trim uses,
and with the flow's signal figures), and at ss after the tree on the
placement estimate; ``scripts/clock_listing.py`` writes the tables and
``scripts/clock_power_parts.py`` splits sign-off's clock power by part. It
ran on the release 1.3 attempt's build (the same tree as main's flow). Its
``clk`` figures equal ``make clock-tree``'s: 5.844 to 6.547 ns at ss (0.703
ns), 2.142 to 2.381 ns at ff (0.239 ns). The midpoint of early and late
arrival is the basis throughout.

========================== ======== ======= ======== ======= ==========
``clk`` insertion by level  routed   routed  global  routed  cells
(mean share per sink, ns)   ss       ff      routes  minus
                                             ss      global
========================== ======== ======= ======== ======= ==========
port, root and trunk        1.362    0.509   1.441   -0.078  3
node over the tops, chains  0.908    0.333   0.880   +0.029  24
and port 0 branch
region top                  0.486    0.190   0.456   +0.030  8
tree levels 7 to 2          1.987    0.721   1.955   +0.032  515
level one                   0.294    0.108   0.301   -0.007  999
leaf buffers and gates      0.307    0.102   0.323   -0.016  3,398
delay buffers               0.891    0.312   0.924   -0.033  1,578
all (mean)                  6.234    2.274   6.278   -0.043
========================== ======== ======= ======== ======= ==========

The trees hold 1,926 delay buffers, not the 1,907 that the plan counted: 19
region-top offsets, 593 and 169 in the two passes of the trim after the
tree, and 653 and 492 in the two passes of the trim on global routes.
Nearly every one is a single cell of 0.21 to 0.29 ns at ss (clkbuf_4 or
clkbuf_16). 964 of them stand ahead of a single clock gate, 307 ahead of a
leaf buffer and 489 ahead of a level-one buffer. They add 0.80 ns per sink
in the band, 1.08 ns in the arm's lower part and 1.51 ns in its upper part.

Without any delay buffer the routed tree would run from 3.59 to 6.24 ns at
ss. The latest region is the banks' port 0 branch (bank 3's 34 sinks up to
6.236 ns, bank 2's 66 up to 6.195 ns), against the band's 99.5th percentile
of 5.985 ns and its median of 5.409 ns, so the band itself spans about
0.6 ns before the trims and sets most of the padding. ``axil_clk`` without
its pads ends at 3.90 ns and never sets the common target.

The spread at ss comes from routing. On the trim's own basis the global
routes ran from 6.076 to 6.526 ns (0.451 ns); routed, the early end moved
0.232 ns earlier and the late end 0.021 ns later. The leaf nets themselves
hardly move (median -0.012 ns, routed layers as on the global routes, 57%
met1 and 42% met2): the change builds up above them, level by level.
Sign-off's extraction of the tree nets over 150 um holds 0.146 to 0.269
fF/um, about 0.228 fF/um in the middle and left of the band and 0.167 to
0.187 fF/um at its right end, against the layer figures' 0.18 to 0.206;
each stage's change follows it (correlation 0.80, about 4 ps per 0.01
fF/um). Short nets and delay buffers are also estimated about 0.01 ns slow
each, since the global routes count a GCell of met3 or met4 that routing
does not use. The earliest 1% (79 of 102 under ``clk_tree_1116``, the
band's right end: ``g_window[16]`` and ``[17]``, ``g_beam[12]`` to
``[15]``, the scheduler) moved -0.219 ns, the latest 1% (the advance and
load gates of ``g_window[2]`` to ``[11]``, under ``clk_tree_849`` and
``clk_tree_1027``) +0.103 ns. The ff and ss offsets of the sinks correlate
at 0.947, so a tree balanced at ss is balanced at ff.

Clock power at tt on the workload, by part, from sign-off's power run
(per-instance figures and its clock group), with the sinks' clock pins
charged at 0.5 C V^2 times the toggle density (the same rule gives back
the run's 26.30 mW of clock switching):

=========================================== ====== ======= ===========
Part                                         cells  mW      uW per cell
=========================================== ====== ======= ===========
root, trunk, chains and region tops             38    1.51
tree levels above level one (clkbuf_16)        619   15.68     25.3
level-one buffers                            1,203   13.47     11.2
leaf buffers                                 1,915    8.46      4.4
clock gates                                  2,395    6.53      2.7
delay buffers, trim after the tree             781    4.95      6.3
delay buffers, trim on global routes         1,145    8.11      7.1
sinks' clock pins                                -    3.60
all                                          8,096   62.32
=========================================== ====== ======= ===========

By cell, the 432 clkbuf_16 delay buffers draw about 15 uW each (6.5 mW in
all), the 1,328 clkbuf_4 about 4.6 uW and the clkbuf_1 about 2.1 uW, for
nearly the same 0.2 to 0.25 ns. The 954 clkbuf_4 cells that end a chain
ahead of a single clock gate (4 fF at its clock pin) draw 4.5 mW.

Aims
----

Set from the listing before any change:

* clock power at tt on the workload at most 56.8 mW, release 1.2's figure
  (5.5 mW below the attempt), from cheaper delay buffers: the clkbuf_16 and
  the clkbuf_4 ends ahead of single gates draw 11 mW together, and delay
  buffers of 2 to 5 uW in their place would save about 7 mW for the same
  delays;
* the trees' delay buffers at most 1,450 in all (a quarter fewer than
  1,926) and at most 6.5 mW (half of 13.06 mW);
* total power at least 2% below release 1.3's;
* ``clk`` at ss after global routing within about 0.3 ns between the 1st
  and 99th percentiles, and routed, on sign-off's extraction, ``make
  clock-tree`` passing at ss and ff, with every port register within 0.5 ns
  of its clock's mean at every corner;
* setup at ss at least +0.3185 ns, hold met at every corner in both modes.

Skew: the ECO stage balances the routed tree
--------------------------------------------

Routing moves the sinks against the global routes by the regions' wire
capacitance, which no layer figure follows, so the routed tree is balanced
where the real wires are known: in the ECO stage, on its own extraction,
which ``make eco-calibration`` finds equal to sign-off's.
``flow/clock_skew.tcl`` walks the ``clk`` tree from its root and takes the
highest clock or delay buffer whose sinks all lie at one end: first every
node whose sinks all lie after the register mean is made faster until the
latest sink is within 0.24 ns of the mean, then every node whose sinks lie
more than a 0.47 ns window below the latest sink left is made slower. Each
step to the next drive (clkbuf_16, 8, 4, 2, 1, then the clkdlybuf4s cells)
is timed and taken back if it moves the other end of the node's sinks past
its bound at ss, or past the tree's ends at ff, or its output slew past
0.22 ns on a leaf net (0.35 ns above), and each resized cell is fitted in
place as the stage's other resizes are. The stage's timing counts the
``clk`` sinks more than half the skew target from the mean (0.24 ns at ss,
0.12 ns at ff) as misses, so a pass runs while any is left and a pass that
adds any is dropped.

The stage ran on a copy of the release 1.3 attempt's routed database (the
build of the R87 check, ``make route THREADS=2``). Pass 1 resized 57 clock
nodes, 48 of them tree buffers, 7 delay buffers of the trim on global
routes and 2 of the trim after the tree: 42 were made stronger (27 clkbuf_4
to clkbuf_8, 13 clkbuf_8 to clkbuf_16), mostly in the band's left and
middle, and 15 clkbuf_16 weaker (to clkbuf_8, 4 or 2), mostly toward its
right end. It routed them with no violation::

    eco: clk sinks -0.410 to +0.327 ns from the mean at ss (late), -0.126 to +0.102 ns at ff (early)
    eco: 57 clock nodes resized for skew, clk sinks -0.185 to +0.284 ns at ss, -0.069 to +0.102 ns at ff
    eco: pass 1, func setup 0.153 / 3.474 ns, hold 0.315 / 0.047 ns at ss / ff, 0 and 0 endpoints below the targets,
         0 slew and 0 capacitance pins; ...; clk skew 0.433 / 0.177 ns at ss / ff, 0 and 0 sinks outside the windows
    eco: pass 1 kept, 0 misses against 421

================================ =================== ===================
On the stage's extraction         routed (pass 0)     pass 1
================================ =================== ===================
``clk`` skew at ss                0.702 ns            0.433 ns
``clk`` skew at ff                0.239 ns            0.177 ns
``clk`` mean at ss / ff           6.235 / 2.275 ns    6.307 / 2.293 ns
sinks outside the windows         316 at ss, 3 at ff  0
setup at ss, ``func``             +0.142 ns           +0.153 ns
hold at ff                        -0.015 ns           +0.047 ns
pins over slew / capacitance      49 / 1              0 / 0
================================ =================== ===================

The stage's result then went through the finish stage (``make layout``),
``signoff run signoff/ouzel_bdp.toml --only parasitics,slack,electrical,
clocks,corners,power`` and ``make clock-tree`` on that run's extraction.
All six groups pass, and ``make clock-tree`` passes every item at ss and
ff for the first time:

================================= ======================== ========================
On sign-off's extraction           release 1.3 attempt      attempt with route-14's
                                                            ECO stage
================================= ======================== ========================
``clk`` at ss (make clock-tree)    5.844 to 6.547 ns,       6.071 to 6.504 ns,
                                   skew 0.703 ns, fails     skew 0.433 ns, passes
``clk`` at ff                      2.142 to 2.381 ns,       2.207 to 2.384 ns,
                                   skew 0.239 ns            skew 0.177 ns
``axil_clk`` at ss / ff            0.352 / 0.123 ns         0.352 / 0.123 ns
``clk`` port registers from the    0.372/0.187/0.114 ns     0.225/0.130/0.076 ns
mean at ss / tt / ff
clock pins over 150 ps at tt       0 (147.11 ps)            0 (147.12 ps)
setup at ss / hold at ff           +0.1393 / +0.0496 ns     +0.1527 / +0.0465 ns
pins over slew or capacitance      1                        0
power at tt (clock)                173.12 (62.32) mW        173.18 (62.39) mW
================================= ======================== ========================

The earliest ``clk`` sink is now a scheduler register
(``u_sched.entry_bank[184]``), the latest ``g_window[3]``'s
``current_fraction[4]``. The resizes leave the power as it was: the
downsized tree buffers save what the upsized ones cost.

.. image:: route_14_eco_layout.png

``make eco-calibration`` on that final database and sign-off folder (2
threads, with the stage's timing script that now also measures the tree)
ends PASS and reads 0.0 ps between the stage's slack and sign-off's on
every timing, so the stage balanced the tree on sign-off's own figures; its
``clk`` skew (0.433 and 0.177 ns) equals ``make clock-tree``'s. The
endpoint classes after the stage (``make endpoint-classes``, the stage's
extraction) keep lane 0's paths as the worst class, +0.153 ns against
+0.142 ns before it.

Power: cheaper delay buffers
----------------------------

Both trims build their chains from a table of delay buffers. Route-13's
table, which the flow keeps, took the clkbuf_16 as its smallest step (about 0.2 ns for 15 uW),
ended every chain ahead of a gate with a clkbuf_4, and the trim on global
routes took the table's figures 15% high and padded a branch only by
whole steps below its lack, so that it fell short of its target by up to a
step. The trials' table held the figures measured on route-13's global routes
(clkdlybuf4s50_1 0.82 ns, clkdlybuf4s25_1 0.54 ns, clkdlybuf4s15_1 0.34 ns,
clkbuf_1 0.20 ns), ended a chain ahead of a single gate in its last delay
buffer, and took for each chain the longest cell within half a step of
what was left.

The first trial (``route-14a``: figures, cells and the nearest step, with a
pad wherever a branch lacked 0.1 ns) ran the tree and global routing under
make from the attempt's placement (4 threads). It padded far more branches,
most by a single clkbuf_1:

================================ ================== ==================
Figure (ss, late arrival)         route-13           route-14a
================================ ================== ==================
trim after the tree               762 (+19)          1,946 (+19)
``clk`` after it                  5.895 to 6.257 ns  6.007 to 6.293 ns
trim on global routes             653 + 492          1,594 + 661
``clk`` after it                  6.380 to 6.853 ns  6.570 to 7.057 ns
delay buffers in all              1,926              4,220
their power, estimated            13.06 mW           10.3 mW
worst setup / hold after global   -0.09 / +0.04 ns   -0.10 / +0.05 ns
routing
================================ ================== ==================

The estimate takes each cell's mean power per master on the attempt
(clkbuf_1 2.1 uW, clkbuf_4 4.6 uW, clkdlybuf4s 4.9 to 5.6 uW). The trim on
global routes now reached its target with the median (6.751 ns) but not
with the spread, since its target, the 99.5th percentile, sits 0.43 ns
above the median: the banks' port 0 branch (151 sinks) and the band's own
late end lie there on the global routes, 0.35 to 0.45 ns after the rest,
so nearly every branch is padded. The floor of half a step bought no
balance and cost 2,300 cells, so the second trial (``route-14b``) padded
only where a branch lacks 0.15 ns or more. Its trim after the tree placed
786 and 187 delay buffers (``clk`` 5.968 to 6.269 ns), but its global
routing stage stopped three times in the stock stage's slew repair, before
the hook: first on congestion in the reroutes that the repair's estimates
make (GRT-0232, one GCell one track over at (538, 635) um), then, with the
allowance on the full route, on the incremental route after it (GRT-0116),
whose allowance the router takes from that route's own call, which the
stock stage does not pass. route-13's placement with its own tree routes
clean through the same repair, so the cause is the new tree's pads, placed
where legalization put them, and each retry costs 50 minutes.

A fourth run (``route-14c``: route-14b's trims) gave the allowance at
both ends of the stock stage's incremental routes (4 threads, beside
release 1.3's clean run).
It passed the slew repair (834 buffers in 679 nets, 2,627 s against 745 s
on release 1.3) and the timing repair (322 endpoints, 984 s), each ending
with congestion (GRT-0115), and five rounds of antenna repair (2,861
diodes), and then stopped where the stage estimates parasitics after them
(EST-0005, no global routes held): the antenna repair reroutes without the
allowance and keeps no congested route. The last route's report held 15
GCells one track over, all horizontal, ten of them in the band's right
half (x 1,100 to 1,360 um, y 700 to 920 um) and three at its left end
(524 to 559 um, 635 to 642 um), each among twelve to eighteen nets,
clock leaf and delay-buffer nets among them. The allowance only moves the
stop, so it is not in the flow either.

The third trial (``route-14d``) kept route-13's rules whole (its figures,
the 15% on global routes, the aim short of the target) and changed only
the cells: a clkbuf_1 (0.22 ns) took the clkbuf_16's place as the
smallest step, and a chain ahead of a single gate ended in a clkbuf_1 in
place of a clkbuf_4. It ran the tree and global routing under make from
the attempt's placement (4 threads, beside the clean run of main's head).
Its trim after the tree placed 690 and 420 delay buffers (route-13: 593
and 169), 831 of them clkbuf_1, for about 3.0 mW against route-13's 5.0 mW
on the per-cell figures, with ``clk`` at 5.878 to 6.277 ns (route-13:
5.895 to 6.257 ns). Timed on the placement estimate at ss, a clkbuf_1
ahead of a gate took 0.217 ns (575 cells), as its figure says, but one
ahead of another clock buffer 0.174 ns (256) and a clkbuf_2 0.179 ns
against its 0.31 ns (48), so the second pass padded what the first left
short; route-13's clkbuf_4 ahead of a gate (0.255 ns) and clkbuf_16
(0.240 ns) had run over their figures instead. Its global routing stage
routed the full route without overflow and then stopped in the stock slew
repair's reroutes (GRT-0232), as route-14b did.

Two trees (973 and 1,110 delay buffers after the tree) stopped in that
repair, while route-13's (762) and route-14a's (1,946) routed through it:
after the repair the band's global grid runs full in a few GCells, and
which tree passes does not follow the count of pads alone. Until that
margin is understood, a change to the trims cannot be judged before global
routing, so a cheaper tree keeps route-13's pads where they are, which the
ECO stage can do on the routed database.

Power: the ECO stage gives the delay buffers the lightest drive
---------------------------------------------------------------

``route-14e`` keeps route-13's trims, their 1,926 delay buffers and their
places, and changes only their cells, in the ECO stage on the routed
database, where the stage's extraction equals sign-off's. Before the tree
balance, each delay buffer of the ``clk`` tree with at most 64 sinks below
it tries the lighter clock buffers from clkbuf_1 up, each swap timed, and
keeps the first whose output slew stays within 0.20 ns on a leaf net
(0.35 ns above) and whose sinks stay within the target window about the
register mean at ss (or no further out than they were) and within the
tree's ends at ff (``flow/clock_skew.tcl``). The balance then evens out
what the swaps moved. The stage ran under ``make route THREADS=4`` on a
copy of release 1.3's build from its routed database (``5_3_fillcell``,
the same layout as the attempt's), beside the clean run of main's head::

    eco: 1412 of 1435 clk delay buffers made lighter (954 clkbuf_4 to clkbuf_1, 35 clkbuf_2 to clkbuf_1,
         386 clkbuf_16 to clkbuf_1, 23 clkbuf_16 to clkbuf_4, 14 clkbuf_4 to clkbuf_2),
         clk sinks -0.392 to +0.309 ns at ss, -0.117 to +0.110 ns at ff
    eco: 57 clock nodes resized for skew, clk sinks -0.203 to +0.266 ns at ss, -0.065 to +0.110 ns at ff
    eco: pass 1, func setup 0.020 / 3.506 ns, hold 0.342 / 0.053 ns at ss / ff, ...; clk skew 0.444 / 0.187 ns
         at ss / ff, 10 and 0 sinks outside the windows; 0 routing violations, ...
    eco: 71 of 72 clk delay buffers made lighter (32 clkbuf_2 to clkbuf_1, 28 clkbuf_4 to clkbuf_1,
         11 clkbuf_16 to clkbuf_1), clk sinks -0.279 to +0.209 ns at ss, -0.086 to +0.096 ns at ff
    eco: 11 clock nodes resized for skew, clk sinks -0.235 to +0.210 ns at ss, -0.077 to +0.096 ns at ff
    eco: pass 2, func setup 0.141 / 3.506 ns, hold 0.342 / 0.042 ns at ss / ff, ...; clk skew 0.434 / 0.183 ns
         at ss / ff, 0 and 0 sinks outside the windows; 0 routing violations, 0 antenna nets, 0 long reroutes
    eco: pass 2 kept, 0 misses against 10

The swaps hardly moved the sinks (the tree's ends moved 0.018 ns at ss),
since a clkbuf_1 takes nearly the delay of the clkbuf_4 or clkbuf_16 that
it replaces for these loads. Pass 1's hold repair (37 buffers) put a
dlygate4sd3_1 (1.34 ns at ss) on ``g_beam[0]``'s path from
``digit_select[0]`` (``axil_clk``) to ``overlap[17]``, whose capture
register was then among the tree's earliest sinks: setup fell to +0.020
ns there. Pass 2's balance brought that sink up and setup back to +0.141
ns. Of the 1,926 delay buffers, 1,537 are now clkbuf_1 (103 on release
1.3), 354 clkbuf_4 (1,328), 12 clkbuf_16 (432), 4 clkbuf_2, 1 clkbuf_8 and
18 clkdlybuf4s cells, as before; every swap is in place, and the stage
rerouted 2,193 nets in pass 1 and 149 in pass 2 without a routing
violation.

The step that main's flow holds also prints the tree's ends before the
swaps; that report line was added after this run and changes nothing
else.

The stage's result went through the finish stage (``make layout``), the
same six groups of ``signoff run`` (all pass) and ``make clock-tree`` on
that run's extraction (every item passes at ss and ff):

================================= ======================== ======================== ========================
On sign-off's extraction           release 1.3              route-14 (tree balance)  route-14e (lighter delay
                                                            on the attempt           buffers and balance)
================================= ======================== ======================== ========================
``clk`` at ss (make clock-tree)    5.844 to 6.546 ns,       6.071 to 6.504 ns,       6.059 to 6.493 ns,
                                   skew 0.703 ns, fails     skew 0.433 ns, passes    skew 0.434 ns, passes
``clk`` at ff                      2.142 to 2.381 ns,       2.207 to 2.384 ns,       2.200 to 2.383 ns,
                                   skew 0.239 ns            skew 0.177 ns            skew 0.183 ns
``clk`` mean at ss / ff            6.234 / 2.274 ns         6.307 / 2.293 ns         6.294 / 2.285 ns
``axil_clk`` at ss / ff            0.352 / 0.123 ns         0.352 / 0.123 ns         0.352 / 0.123 ns
``clk`` port registers from the    0.372/0.187/0.114 ns     0.225/0.130/0.076 ns     0.225/0.110/0.068 ns
mean at ss / tt / ff
clock pins over 150 ps at tt       0 (147.12 ps)            0 (147.12 ps)            0 (147.01 ps)
setup at ss / hold at ff           +0.1429 / +0.0496 ns     +0.1527 / +0.0465 ns     +0.1414 / +0.0418 ns
pins over slew or capacitance      0                        0                        0
power at tt                        173.11 mW                173.18 mW                164.59 mW
clock power at tt                  62.32 mW                 62.39 mW                 53.80 mW
================================= ======================== ======================== ========================

Total power falls 8.52 mW (4.9%) below release 1.3's and clock power
8.52 mW, below release 1.2's 56.77 mW: the per-cell figures of the listing
estimate the delay buffers at about 5.2 mW against 13.06 mW. The ``clk``
tree's mean insertion at ss rose 0.06 ns from release 1.3's, the balance's
share, and its latest sink (6.493 ns) is within the 6.8 ns budget.

``make eco-calibration`` on that final database and sign-off folder (2
threads) ends PASS and reads 0.0 ps between the stage's slack and
sign-off's on every timing, so the swaps and the balance were timed on
sign-off's own figures.

.. image:: route_14e_layout.png

Against the aims
----------------

Results of route-14e (main's flow, on release 1.3's routed database), on
sign-off's extraction:

============================================ =============================================
Aim                                          Result
============================================ =============================================
``clk`` within about 0.3 ns (1st to 99th     not measured on a new tree; route-13's tree,
percentile) at ss after global routing       which the flow keeps, reads 0.316 ns
``make clock-tree`` passing at ss and ff,    met (0.434 and 0.183 ns)
routed, on sign-off's extraction
port registers within 0.5 ns of the mean     met (0.225 ns at ss, 0.068 ns at ff)
clock power at most 56.8 mW                  met (53.80 mW)
delay buffers at most 1,450 and 6.5 mW       power met by the listing's per-cell figures
                                             (about 5.2 mW); count not met (1,926, as
                                             route-13's trims place them)
total power 2% below release 1.3             met (164.59 against 173.11 mW, -4.9%)
setup at ss at least +0.3185 ns              not met (+0.1414 ns; ``g_beam[0]``'s path
                                             from ``digit_select[0]`` through a hold
                                             buffer of the stage's first pass)
hold at every corner in both modes           met (+0.0418 ns at ff)
============================================ =============================================

The flow on main keeps route-13's trims, gives their delay buffers the
lightest drive in the ECO stage and balances the routed tree there. No
clean run has judged that flow yet.
The trims' trials (route-14a to route-14d) reached no routed result, so
the count aim stays open until the trims need fewer pads, for instance
from a shorter latest branch, and pass global routing.
