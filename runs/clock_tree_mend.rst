Runs of the clock tree mend
===========================

Release 1.4's ``clk`` tree missed the plan's targets (Clocking) past
release 1.3's figures: on sign-off's extraction it spans 6.093 to 6.928 ns
at ss (skew 0.835 ns, insertion over 6.8 ns) and 0.268 ns at ff. These
runs find the cause of its late end, the detoured net of design review
row R97, and lay out main's RTL again with the mend (row R101). Every run
here is on a build folder that began empty in this working session.

Runs
----

=========== =============================== =========== ==================================================
Run         Flow                            Threads     What it ran
=========== =============================== =========== ==================================================
mend-3r     480b9d0                         12          ``make cts``: synthesis, floorplan, placement and
                                                        the tree; its trimmed tree equals mend-3's
                                                        (``clk`` 5.955 / 6.023 / 6.157 / 6.346 ns)
probe-a     480b9d0, mend-3r's tree         4           the global routing stage's hook before it, the
                                                        full route and the antenna repair, then the
                                                        upper clock nets' routes and the arrivals at ss
                                                        as the trim on the global routes measures them
probe-b     probe-a's route                 4           the detoured nets and the 8,085 signal nets with
                                                        met3 or met4 guides in their pin boxes marked for
                                                        an incremental route
mend-10     6c20875, mend-3r's placement    12 (tree),  ``make cts``, then the global routing stage
                                            8 (global   (the flow's make target of its database)
                                            routing)
probe-c     6c20875, mend-10's tree         4           as probe-a
=========== =============================== =========== ==================================================

The experiments' scripts (the probes) were run from outside the
repository and are not part of the flow; ``flow/clock_routes.tcl`` is the
flow's own listing of the routes that probe-a's listing led to.

The cause
---------

Probe-a reproduced release 1.4's full route (9,580,346 um, no overflow)
and its arrivals (``clk`` 6.090 / 6.168 / 6.331 / 7.130 ns, min, 5%,
median, max, at ss on the global routes, as in mend-4). The ten latest
sinks are the packer's write data and the spare word registers, all on the
port 0 branch. The branch's chain starts beside the node over the region
tops, and its first net, ``clk_tree_net_1505``, runs from
``clk_tree_1505`` at (1,461, 858) um to ``clk_tree_1504`` at (775, 953) um
at the foot of the gap between the bank columns: a leg of 686 um along the
band's top, then 95 um up the gap. Its route::

    clk_tree_net_1505: 2 pins 781 um apart, routed 1757 um: met1 708, met2 828, met3 110, met4 110 um

Counted from the guides of every net, the band's met3 held 9 to 10 wires
in each 6.9 um GCell of the rows from 690 to 945 um between x = 780 and
1,450 um, about the layer's 10 tracks less the router's 5% allowance; met1
held 12 to 19 on average along each row. In the GCell row along the banks' bottom edge met3 held 6,
and under the banks none. Upright, the gap's column held 2 to 9 met4 wires
per GCell. So the band's horizontal clock layer has no room for a clock net
several hundred microns long, the router does not hold a clock net to its
clock layers where they are full, and the net went up the channel right of
bank 1, along its top edge and down the gap. 17 other upper nets ran over
100 um on met1 and met2 or longer than 1.5 times their pins' half
perimeter plus 50 um, none of them more than 949 um; the ten latest sinks all hang below
``clk_tree_net_1505``.

Probe-b tried to give the net its corridor in the held route: the
detoured nets and the signal nets in their boxes, marked by reconnecting a
pin (and, in a second try, with their guides removed), were routed again
by one incremental route, which took 8 and 12 s and changed nothing: the
router's incremental route takes only nets whose pins moved, so the route,
the detour and the arrivals stayed as they were. Moving 8,000 drivers aside
and back, as mend-5 did for the clock nets alone, was not tried.

The mend
--------

The chain now starts beside the trunk buffer nearest the gap's column and
runs up that column through the band, on met4 (design review, row R101).
On ``clk`` that is ``clk_trunk_buffer_1`` at (821, 240) um, and the branch
hangs on it through a chain of 7 buffers. ``make cts THREADS=12`` of the
mend (mend-10), from mend-3r's placement::

    pre_cts: clk port 0 branch hangs on clk_trunk_buffer_1 at (821, 240) um through a chain of 7 buffers
    post_cts: built clk 10199 sinks, arrival 2.659 / 5.072 / 5.518 / 5.886 ns (min, 5%, median, max)
    post_cts: pass 1 padded to 5.829 ns with 337 delay buffers
    post_cts: pass 2 padded to 5.829 ns with 173 delay buffers
    post_cts: trimmed clk 10199 sinks, arrival 5.604 / 5.667 / 5.759 / 5.971 ns (min, 5%, median, max)
    post_cts: trimmed axil_clk 1757 sinks, arrival 5.615 / 5.689 / 5.789 / 5.919 ns (min, 5%, median, max)

Mend-3r's tree had been trimmed to 6.157 ns at the median. ``make
clock-tree``'s script on the tree stage's database, with wires estimated
from the placement (midpoint basis):

=================== ========================== ==========================
Item                mend-10                    mend-3r
=================== ========================== ==========================
``clk`` ss          5.420 to 5.754 ns, skew    5.763 to 6.140 ns, skew
                    0.334 ns                   0.377 ns
``clk`` ff          2.137 to 2.294 ns, skew    2.267 to 2.457 ns, skew
                    0.157 ns                   0.190 ns
``axil_clk`` ss     5.409 to 5.687 ns, skew    5.767 to 6.066 ns, skew
                    0.278 ns                   0.299 ns
``axil_clk`` ff     2.079 to 2.192 ns, skew    2.233 to 2.365 ns, skew
                    0.113 ns                   0.132 ns
=================== ========================== ==========================

Both pass every item on that basis; the check judges the routed layout.
Probe-c's full route of mend-10's tree (9,557,134 um in the stage, no
overflow) and antenna repair gave ``clk`` 5.802 / 5.910 / 6.047 / 6.375 ns
at ss before the trim on the global routes, and ``axil_clk`` 5.756 / 5.816
/ 5.936 / 6.108 ns: the late tail of 0.8 ns is gone, and the latest sinks
are bank read data and window registers in the band. The chain's first
net, ``clk_tree_net_1805`` from (827, 238) to (774, 948) um, routes 921 um
for pins 762 um apart, 293 um of it on met1 and met2. The stage's own
listing on its full route::

    post_grt: full route: 16 of 1526 upper clock nets detoured, 21947 um of them on met1 and met2 in all

Mend-10's global routing stage
------------------------------

The stage (the flow's make target of its database, 8 threads) began at
09:29 UTC. Pin access took 450 s and the full route 622 s (9,557,134 um,
no overflow); the antenna repair added 4,405 diodes and 447 jumpers. The
hook's first slew repair took 2,385 slew and 9 capacitance violations to
37 and 2 pins (1,077 buffers, 1,894 resized cells) in about 75 min, with
no GCell reported over, and the setup repair then started from -1.32 ns
at ss (mend-6: -1.67 ns), with hold at -0.04 ns. The stage was still
running when this record was written.

What was not run
----------------

Mend-10 has not finished global routing, so the trim on its global
routes, detailed routing, the ECO stage, the final stage, ``signoff run``
and ``make clock-tree`` have not run on it. ``make clock-tree`` and the
pending list still judge release 1.4's layout. The probes ran 4 threads
beside the stage; the stages of mend-10 ran at 12 threads (the tree) and
8 (global routing), so a rebuild repeats them exactly only at those
counts.
