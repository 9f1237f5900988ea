Runs
====

Each row is one flow run at 8 threads on the commit named. place-3 ran the
RTL of 5c9db2d with scan stitching hooks that were then being written. Slack is at
ss, 1.60 V, 100 C in ``func`` for setup and at ff, 1.95 V, -40 C for hold,
from the flow's own report. Area is that of the standard cells and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - place-1
     - 325d48f
     - global placement
     - -12.6
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - place-2
     - dcb3301
     - global placement
     - -0.49
     - -1.67
     - +0.04
     - not routed
     - not routed
     - 0.79
   * - place-3
     - 5c9db2d
     - global placement
     - +0.34
     - 0.00
     - +0.08
     - not routed
     - not routed
     - 0.82

   * - place-4
     - 56daaa2
     - global placement, scan stitched
     - +0.13
     - 0.00
     - not recorded
     - not routed
     - not routed
     - 0.82

   * - place-5
     - 0e763bd
     - global placement, scan stitched, band seeded
     - -0.38
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 0.82
   * - route-1
     - 56daaa2
     - clock tree, global routing stopped
     - -0.10
     - not recorded
     - +0.05
     - over 51,000
     - not routed
     - 0.82
   * - route-2
     - 0e763bd
     - clock tree, global routing stopped
     - -0.38
     - -7.93
     - +0.03
     - 35,000 to 64,000
     - not routed
     - 0.84
   * - route-3
     - 2288a1e
     - clock tree repair, stopped
     - -5.27 (before repair)
     - not recorded
     - -1.94 (before repair)
     - not reached
     - not routed
     - not recorded
   * - grt-base
     - 0e763bd
     - global placement, five global-route iterations
     - not measured
     - not measured
     - not measured
     - 66,892
     - not routed
     - not recorded
   * - grt-c1
     - 0e763bd
     - same, band 500 um, density 0.40
     - not measured
     - not measured
     - not measured
     - 96,276
     - not routed
     - not recorded
   * - grt-d1
     - 0e763bd
     - same, control registers seeded
     - not measured
     - not measured
     - not measured
     - 454,688
     - not routed
     - not recorded
   * - grt-d2
     - 0e763bd
     - same, band 500 um, channel 100 um
     - not measured
     - not measured
     - not measured
     - 125,905
     - not routed
     - not recorded
   * - grt-e1
     - 0e763bd
     - same, band 360 um, channel 220 um
     - not measured
     - not measured
     - not measured
     - 58,188
     - not routed
     - not recorded
   * - grt-e2
     - 0e763bd
     - same, band 300 um, channel 280 um
     - not measured
     - not measured
     - not measured
     - 54,493
     - not routed
     - not recorded
   * - grt-e2s
     - 0e763bd
     - grt-e2 with layers derated 20%
     - not measured
     - not measured
     - not measured
     - 24,147
     - not routed
     - not recorded
   * - grt-f1
     - 0e763bd
     - same, band 330 um, channel 300 um
     - not measured
     - not measured
     - not measured
     - 49,743
     - not routed
     - not recorded
   * - grt-f2
     - 0e763bd
     - grt-e2 with one site of padding
     - not measured
     - not measured
     - not measured
     - 132,144
     - not routed
     - not recorded
   * - route-4
     - 84c3be0
     - clock tree, global routing (5 iterations), one detailed-routing pass
     - -0.04 (after the tree)
     - -0.08 (after the tree)
     - +0.05 (after the tree)
     - 37,289 (total)
     - 225,980 (router), 24,075 m1.2 at sign-off
     - not recorded
   * - grt-col1
     - 9afbdc4
     - global placement, banks in a column, five global iterations without the clock nets
     - not measured
     - not measured
     - not measured
     - 1,917
     - not routed
     - 0.83 (with taps)
   * - route-5
     - 9afbdc4
     - first tree, global routing (30 iterations), antenna repair stopped
     - -0.19 (after the tree)
     - -0.48 (after the tree)
     - -0.50 at ss (after the tree)
     - 7,358 (total)
     - not routed
     - 0.83 (with taps, placed)
   * - cts-b
     - 9afbdc4
     - route-5's placement, tree without latency balancing, then route-5's second global route and detailed routing
     - -0.02 (after the tree)
     - -0.02 (after the tree)
     - -0.05 (after the tree)
     - 3,162 (total)
     - 134,634 after the first detailed pass, 108,744 after the second
     - 0.83 (with taps, placed)
   * - grt-b1
     - 911ca3d (band and density only)
     - global placement, 20 global iterations without clock nets
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
   * - grt-b2
     - as grt-b1, density 0.50
     - global placement, 5 global iterations without clock nets
     - not recorded
     - not recorded
     - not recorded
     - 2,245
     - not routed
     - not recorded
   * - grt-b3
     - 911ca3d
     - placement of route-6, 20 global iterations without clock nets
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
   * - place-b4
     - c689481 (RTL of 8aa7805)
     - placement; 20 global iterations without clock nets, at each layer adjustment
     - not recorded
     - not recorded
     - not recorded
     - 2 at 20% on every layer, 15 at 45/35/10/10%, 1 at 40/30/10/10%
     - not routed
     - not recorded
   * - route-6
     - 911ca3d (RTL of 8aa7805)
     - detailed routing, final stage; ECO stopped; whole sign-off
     - -2.74 (sign-off, ss)
     - -351 (sign-off, ss)
     - -0.41 at ss, -0.20 at ff (sign-off)
     - 0 (with every net)
     - 0 (router and sign-off DRC)
     - 0.98 (with taps, routed)
   * - route-7
     - 43b5c8a (RTL of b92a2fb)
     - detailed routing, final stage; ECO left out; whole sign-off
     - -2.01 (sign-off, ss)
     - -267.5 (sign-off, ss)
     - -0.43 at ss, -0.18 at ff (sign-off)
     - 0 (with every net)
     - 0 (router and sign-off DRC)
     - 1.06 (with taps, routed)
   * - route-8-grt1
     - 51e49b2
     - global routing, stopped on 14 overflows after 30 iterations
     - -0.21 (after the tree)
     - -0.98 (after the tree)
     - +0.05 (after the tree)
     - 14
     - not routed
     - not recorded
   * - route-8
     - 51e49b2 (RTL of 7411b9e), global routing of beff74b
     - detailed routing, final stage; whole sign-off; ECO stage stopped
     - -1.91 (sign-off, ss)
     - see ``runs/route_8.rst``
     - -0.07 at ff (sign-off)
     - 0 (50 iterations)
     - 0 (router)
     - see ``runs/route_8.rst``
   * - route-8-eco
     - 9503603, limits of 383a50a (route-8's results)
     - ECO stage, final stage, views; whole sign-off
     - -2.27 (sign-off, ss)
     - -34.5 (sign-off, ss)
     - +0.04 at ff (sign-off)
     - not rerun
     - 0 (router), 0 (sign-off)
     - see ``runs/route_8.rst``
   * - route-9
     - eb2cc32 (clean checkout; global routing of 6b72118 and eb2cc32)
     - ECO stage, final stage, views; whole sign-off
     - -0.80 (sign-off, ss)
     - -6.43 (sign-off, ss)
     - passes (sign-off)
     - 0 (25 iterations)
     - 0 (router)
     - see ``runs/route_9.rst``
   * - release-1.1
     - 997421c (clean checkout, one uninterrupted ``make signoff``)
     - ECO stage, final stage, views; whole sign-off
     - -1.04 (sign-off, ss)
     - -4.58 (sign-off, ss)
     - passes (sign-off)
     - 0
     - 0 (router)
     - 0.97
   * - route-10
     - ff7040f, hooks of 9b28c83
     - global routing
     - -2.21
     - -6.89
     - +0.05
     - 0
     - not routed
     - not recorded
   * - route-11
     - 08ddfa1 to the tree, 7a5a74f from global routing
     - detailed routing and two ECO passes (the second, sizing, best: setup -0.103, hold +0.051, 5 slew pins)
     - -0.153 (ECO extraction, ss)
     - -1.14
     - -0.434 (ECO extraction)
     - 0
     - 0 (router)
     - not recorded
   * - release-1.2 attempt
     - 3e26a5b (clean checkout, ``make signoff`` at 10 threads)
     - ECO stage pass 1; stopped in pass 2 (EST-0104) after 2 h 49 min
     - -0.022 (ECO extraction, ss, after pass 1)
     - -0.02
     - +0.050 (ECO extraction)
     - 0
     - 0 (router)
     - not recorded
   * - route-12
     - RTL of b115320, flow of 29770c2, ECO stage of 16f94ae
     - ECO stage (one pass), finish; sign-off's slack, electrical and clocks groups
     - +0.32 (sign-off, ss)
     - 0
     - +0.051 (sign-off, ff)
     - 0
     - 0 (router)
     - not recorded
   * - release-1.2
     - 291c325
     - ``make signoff``, whole ``signoff run`` and own checks
     - +0.3185 (sign-off, ss)
     - 0
     - +0.0511 (sign-off, ff)
     - 0
     - 0
     - 1.02
   * - route-13a
     - tree of 616677b, hook after global routing of a058cef
     - global routing (stopped in detailed routing)
     - -0.10 (flow)
     - not recorded
     - +0.05 (flow)
     - 0
     - not routed
     - not recorded
   * - route-13
     - tree of 616677b, hook after global routing of f192f7f
     - global routing; detailed routing stopped with the session, unended
     - -0.09 (flow)
     - -0.26 (ss, one corner)
     - +0.04 (flow)
     - 0
     - not routed
     - not recorded
   * - release-1.3 attempt
     - e1796f5
     - ``make signoff``, whole ``signoff run`` and own checks
     - +0.1393 (sign-off, ss)
     - 0
     - +0.0496 (sign-off, ff)
     - 0
     - 0
     - 1.04
   * - release-1.3
     - edefc4a
     - ``make signoff``, whole ``signoff run`` and own checks
     - +0.1429 (sign-off, ss)
     - 0
     - +0.0496 (sign-off, ff)
     - 0
     - 0
     - 1.04
   * - route-14
     - ECO stage of 20939c7 on the release-1.3 attempt's routed database
     - ECO stage, finish, ``signoff run --only`` six groups
     - +0.1527 (sign-off, ss)
     - 0
     - +0.0465 (sign-off, ff)
     - 0
     - 0
     - not recorded
   * - release-1.4-attempt
     - 6255817
     - ``make signoff``, whole ``signoff run`` and own checks
     - +0.1527 (sign-off, ss)
     - 0
     - +0.0465 (sign-off, ff)
     - 0
     - 0
     - 1.04
   * - route-14a
     - trims of route-14a (not in main), placement of the release-1.3 attempt
     - global routing
     - -0.10 (flow)
     - not recorded
     - +0.05 (flow)
     - 0
     - not routed
     - 1.08
   * - route-14b
     - trims of route-14b (not in main), placement of the release-1.3 attempt
     - stopped in global routing (GRT-0232, then GRT-0116)
     - not reached
     - not reached
     - not reached
     - 0 on the full route
     - not routed
     - not recorded
   * - route-14c
     - trims of route-14b with the allowance at both ends of the incremental routes (not in main)
     - stopped in global routing after the antenna repair (EST-0005)
     - not reached
     - not reached
     - not reached
     - 15 GCells one track over after the repairs
     - not routed
     - not recorded
   * - route-14d
     - route-13's trims with clkbuf_1 in place of the clkbuf_16 step and the clkbuf_4 end ahead of a gate (not in main)
     - stopped in global routing (GRT-0232)
     - not reached
     - not reached
     - not reached
     - 0 on the full route
     - not routed
     - not recorded
   * - route-14e
     - ECO stage with the delay buffers made lighter, on release 1.3's routed database
     - ECO stage, finish, ``signoff run --only`` six groups
     - +0.1414 (sign-off, ss)
     - 0
     - +0.0418 (sign-off, ff)
     - 0
     - 0
     - not recorded
   * - mend-1
     - 315ec17
     - placement (stopped)
     - -4.70
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - mend-2
     - b17ac0b
     - global routing (stopped in the stage's repairs)
     - -1.03
     - not recorded
     - -0.03
     - not recorded
     - not routed
     - not recorded
   * - mend-3
     - 64b3ba7
     - global routing (stopped, GRT-0232 in the slew repair)
     - 0.00 (placement)
     - 0.00 (placement)
     - not recorded
     - 0 before the slew repair
     - not routed
     - not recorded
   * - mend-4
     - 9ff77ee
     - global routing (stopped in the hook's setup repair)
     - -0.39 to -0.90 (setup repair, 394 endpoints)
     - -96.4 (setup repair)
     - -0.04 (before the setup repair)
     - 0 GCells reported after the slew repair
     - not routed
     - not recorded
   * - mend-5
     - 4c246f4
     - global routing (GRT-0228 in the hook's setup repair)
     - -0.26 (setup repair, 393 endpoints)
     - -87.9 (setup repair)
     - -0.06 (before the setup repair)
     - 0 GCells reported after the slew repair
     - not routed
     - not recorded
   * - mend-6
     - 519a1d6
     - detailed routing (make signoff went on)
     - -0.19 (4 endpoints)
     - -0.2 (setup repair's endpoint total)
     - +0.03
     - 0 GCells reported after each repair
     - 0 (detailed router)
     - not recorded
   * - mend-6 ECO (make-4)
     - 9980b2a
     - sign-off (ECO stage kept pass 0)
     - -0.0023
     - -0.0023
     - -0.0050
     - as mend-6
     - 0 (detailed router)
     - 1.060
   * - release 1.4 (make-5)
     - 48d55a9
     - sign-off
     - +0.0788
     - 0
     - +0.0532
     - as mend-6
     - 0 (detailed router), DRC clean
     - 1.061
   * - mend-7
     - 519a1d6, trim to the 99th percentile
     - global routing (GRT-0228 in the hook's second setup repair)
     - -0.135 (setup repair, 79 endpoints)
     - not recorded
     - -0.06 (before the second setup repair)
     - 0 GCells reported after the second slew repair
     - not routed
     - not recorded
   * - mend-8
     - 519a1d6, one congestion iteration
     - global routing (stopped in the first slew repair)
     - not recorded
     - not recorded
     - not recorded
     - 0 after the full route
     - not routed
     - not recorded
   * - mend-9
     - as mend-8, trim to the 99th percentile
     - global routing (stopped in the first slew repair)
     - not recorded
     - not recorded
     - not recorded
     - 0 after the full route
     - not routed
     - not recorded
   * - mend-10
     - 6c20875
     - global routing (running when recorded)
     - -1.32 (before the first setup repair)
     - not recorded
     - -0.04 (before the first setup repair)
     - 0 GCells reported after the first slew repair
     - not routed
     - not recorded

place-4 and place-5 are the flow of ``make ci`` at 4 threads on a fresh clone, with the
scan chains stitched after global placement. Clocks are ideal at global placement, and the wires are estimated from the
placement. Hold is not repaired before the clock tree.

route-3 is P2 with routability-driven placement, at 6 threads.
The grt probes ran the RTL of 0e763bd (unchanged since) through global
placement at 4 or 7 threads and five global-route iterations without a
tree. Their overflow is the router's total from its final congestion
report, which is not the same measure as route-2's. ``runs/global_routing.rst``
describes them.
route-1 ran the flow files that commit 56daaa2 then took in. route-1 and
route-2 are placements P1 and P2 of ``runs/clock_tree_and_routing.rst``.
Their slack is after the tree and repair, with both corners loaded in the
flow, and the overflow is the global router's summed overflow of the listed
tiles when it was stopped.

grt-col1 and route-5 ran the RTL of a3d5b79 (unchanged since) with the
column floorplan of 9afbdc4 at 8 threads; route-5 continued from
grt-col1's placement, with the global route passing on congestion as the
flow now sets it (``-allow_congestion``, added after 9afbdc4). Its hold figure is the worst of
both corners after the tree and repair.

grt-b1 to place-b4 are probes that each ran from the same synthesized
netlist (the RTL of 8aa7805) and differ only in the floorplan and placement
settings named. route-6 continued from grt-b3's placement with the flow of
911ca3d at 6 threads; its last steps ran at 8. route-7 is the flow of
43b5c8a from synthesis at 8 threads, with the shared window buses, the
band register lattice, the derived clock trees and the new layer
adjustments.

route-8 is the flow of 51e49b2 from synthesis at 8 threads on the frozen
RTL, with the trees built by the flow's hook and the slow corner's wire
resistance; route-8-grt1 is its first global route, and route-8 continued
from the same tree with the global-route settings of beff74b and detailed
routing at 14 threads. route-8-eco is
route-8's routed database after the ECO stage of 9503603 at 6 threads; it is
the layout of release 1.0. route-9 is
the flow of eb2cc32 from a clean checkout at 10 threads on the RTL after
the freeze (R48 to R55), in the 2,582 um outline; its global routing ran
three times, after 6b72118 and eb2cc32, with the earlier stages kept.
release-1.1 is ``make signoff`` of 997421c (route-9's RTL and flow) from a
clean checkout with an empty build folder at 10 threads, without a restart
(``runs/release_1_1.rst``); it is the layout of release 1.1. route-10 is
the RTL of ff7040f at 5 threads through placement, with the hooks of
9b28c83 at 6 threads from the tree. route-11 began as ``make signoff`` of
08ddfa1 from a clean checkout at 10 threads; its global routing stopped twice
in the hook after it, and the flow of 7a5a74f redid global routing from the
database after the tree at 14 threads and went on to detailed routing
(``runs/route_11.rst``).
The release-1.2 attempt is ``make signoff`` of 3e26a5b from a clean
checkout with an empty build folder at 10 threads; it stopped in the ECO
stage's second pass and was not restarted (``runs/release_1_2_attempt.rst``).
route-12 is the RTL of b115320 placed at 2 threads, with the flow of
29770c2 from the tree (4 threads) through global routing (8) and detailed
routing (11), and the ECO stage of 16f94ae; it is not a clean run
(``runs/route_12.rst``).
release-1.2 is ``make signoff`` of 291c325 from a clean checkout with an
empty build folder at 10 threads, without a restart (3 h 59 min;
``runs/release_1_2.rst``); it is the layout of release 1.2, and its final
netlist is route-12's. Its cell area is the standard cells' and taps'
(``cell_area_um2`` of its sign-off run, 1,024,540 um2).
route-13a and route-13 ran at 4 threads in their own build folder from
route-12's placement (RTL of b115320, unchanged since), with the stamps of
the stages up to placement recorded for it: the tree of 616677b and the
global routing stage under ``make route``, route-13a with the first trim on
global routes and route-13 with that trim's guards (``runs/route_13.rst``).
The release-1.3 attempt is ``make signoff`` of e1796f5 (route-13's flow,
RTL of b115320) from a clean checkout with an empty build folder at 10
threads, without a restart (4 h 21 min; ``runs/release_1_3_attempt.rst``).
Its global routing stage repeated route-13's figure for figure. It did not
qualify as a release. Its cell area is ``cell_area_um2`` of its sign-off
run (1,035,609 um2).

Release 1.3 is ``make signoff`` of edefc4a (route-13's flow with the ECO
stage's fixed pin lookup) from a clean checkout with an empty build folder
at 10 threads, without a restart (4 h 49 min; ``runs/release_1_3.rst``).
The release 1.4 attempt is ``make signoff`` of 6255817 (route-14's tree
balance in the ECO stage) from a clean checkout with an empty build folder
at 10 threads, without a restart (``runs/release_1_4_attempt.rst``).
route-14 is the ECO stage with the tree balance (``make route THREADS=2``)
on a copy of the release-1.3 attempt's build from its routed database
before the stage; route-14a and route-14b ran the tree and global routing
at 4 and 5 threads from the attempt's placement with the trims that
``runs/route_14.rst`` describes, which are not in main, and route-14c and
route-14d did so at 4 threads; route-14e is the ECO stage with the lighter
delay buffers (``make route THREADS=4``) on a copy of release 1.3's build
from its routed database before the stage.
mend-1 to mend-3 are ``make signoff`` of the commits named, main's RTL with
the two mends, from clean checkouts with empty build folders at 12 threads
(``runs/rtl_mends.rst``). mend-4 and mend-5 are ``make signoff`` at 12
threads of clean checkouts of the commits named on mend-3's build, whose
stages up to the clock tree have the same inputs.
mend-6 to mend-9 are the global routing stage alone (the flow's make
target of its database, 6 threads each, side by side) on copies of
mend-3's build; ``make signoff`` at 12 threads of 519a1d6 then went on from
mend-6's database (``runs/rtl_mends.rst``).
mend-6 ECO (make-4) and release 1.4 (make-5) are ``make signoff
THREADS=10`` of the commits named on mend-6's build, which redid the ECO
stage and what follows (``runs/rtl_mends.rst``, ``runs/release_1_4.rst``);
their slack is sign-off's, and their cell area ``cell_area_um2`` of their
sign-off runs.
mend-10 is ``make cts THREADS=12`` of 6c20875 on a build whose stages up
to placement ``make cts THREADS=12`` of 480b9d0 had built from an empty
folder (mend-3r, whose tree equals mend-3's), followed by the global
routing stage alone at 8 threads (``runs/clock_tree_mend.rst``).
