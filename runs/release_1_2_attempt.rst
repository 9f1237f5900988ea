Release 1.2 attempt: make signoff of 3e26a5b
=============================================

route-11's flow was run whole from a clean checkout of 3e26a5b with an
empty build folder, at 10 threads (``make signoff THREADS=10``). 3e26a5b
holds release 1.1's design with the radix-4 overlap stage and every fix of
route-11 (review rows R66 to R71). The run started at 05:16:56 UTC and
stopped after 2 h 48 min 51 s with exit status 2, in the second pass of
the ECO stage. It was not restarted and not finished from a saved stage,
since a second clean run of about four hours could not end inside the
session. There is no final layout, no hand-off view and no ``signoff run``
of this commit, so release 1.1 stays the release.

Stages
------

========================== ========== ==============================================
Stage                      Elapsed    Result
========================== ========== ==============================================
synthesis                  1 min      80,938 cells, as route-11
floorplan and placement    21 min     HPWL 5,628,568 um after detailed placement
clock tree                 19 min     ``clk`` 6.818 to 7.313 ns, ``axil_clk`` 6.892 to
                                      7.271 ns at ss after the trim (estimates)
global routing             51 min     0 overflow, 9,015,146 um, setup -0.58 ns and
                                      hold +0.05 ns after repair (setup repair 30 min),
                                      12 slew and 0 capacitance pins
detailed routing           61 min     0 violations, 0 antenna nets
ECO stage, pass 0 timing   3 min      see below
ECO stage, pass 1          11 min     see below
ECO stage, pass 2          1 min      stopped: ``[ERROR EST-0104] inconsistent
                                      parasitics state`` in ``repair_design``
========================== ========== ==============================================

The ECO stage times on its own extraction (OpenRCX with the kit's rules),
not sign-off's. Its figures, from ``5_4_eco.log``:

=============================== ============================ ============================
Figure                          routed, before the stage     after pass 1
=============================== ============================ ============================
Setup at ss, ``func``           -0.196 ns, 4 endpoints,      -0.022 ns, 1 endpoint,
                                TNS -0.26 ns                 TNS -0.02 ns
Hold at ff / ss                 -0.007 / +0.145 ns           +0.050 / +0.268 ns
Shift mode                      met                          setup +13.640 ns, hold met
Pins over slew / capacitance    8 / 0                        1 / 0
Cells changed, routing          --                           24, 0 violations, 0 antenna
                                                             nets
=============================== ============================ ============================

The worst path both times ran from ``u_stream_in.written_count[6]`` to
``u_regs.s_axil_rdata[6]``. Before the stage, route-11 read -0.153 ns on
the same extraction and release 1.1 -0.735 ns.

Cause of the stop
-----------------

Pass 2 started from pass 1's database. The pass session read the
constraints, annotated the extraction, then removed the fillers to open the
routing, and ``repair_design`` stopped::

    eco: pass 2 after clock sizing, setup -0.022 ns, hold 0.050 ns, 1 slew and 0 capacitance violations
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 356 EST-0104

The same steps repaired on the routed database that pass 1 started from.
In a session of its own on the two databases, ``remove_fillers`` after the
parasitics had been read gave EST-0104 on pass 1's database only, and
``remove_fillers`` ahead of them let ``repair_design`` run on both. No pass
had yet started from another pass's database: route-11 dropped its first
pass, so its second started from the routed database again. The stage now
removes the fillers before it reads the parasitics (099ef62).

Calibration of the ECO stage
----------------------------

The calibration that the plan asks for on this run's final database could
not be made, since the run wrote none. ``make eco-calibration`` was run on
release 1.1's final database against release 1.1's sign-off extraction,
and later on a copy of this run's routed database finished outside the run
(next section).

The first calibration, with the stage's timing script as the clean run
ran it (constraints read before the extraction, both corners in one
session), found the two extractions identical on every listed endpoint but
the stage up to 189 ps optimistic for hold at ss and 47 ps at ff, and
209 ps for setup on output ports. Every difference was on a port path. The
constraints place the port delays against the register nearest the mean
clock arrival, and they pick it when they are read. Read before the
extraction, they picked ``u_addr.delay_active[5]``, whose routed arrival is
0.19 ns earlier than that of ``u_addr.delay_sample[73]``, which sign-off
picks. With both corners loaded the fast corner also took the slow
corner's reference, 12.5 ps more. The stage now reads its extraction, then
the constraints, then the extraction again, one corner a session
(099ef62). The calibration run again on the same database (7 min 13 s at
4 threads) reads, in ps, the stage's slack minus sign-off's::

    mode   corner        check  endpoints ports extraction mean/med/max session mean/med/max   stage mean/med/max registers  every target all/reg
    func   ss_100C_1v60  setup        100     0          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ss_100C_1v60  hold         100     8          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ff_n40C_1v95  hold         100     8          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ss_100C_1v60  hold         100     8          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ff_n40C_1v95  hold         100     8          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0

Each row holds the worst 100 endpoints of each timing and every failing
one; "every" is the largest difference over all 25,437 endpoints. Sign-off's
own worst slacks (-1.038 ns setup at ss, +0.271 ns hold at ss, +0.0531 ns
at ff, in both modes) are met to the picosecond by its SPEF timed alone.
The stage's setup and hold targets are therefore zero (be955e8). The two
extractions agree because the stage runs the same OpenRCX rules and cut
resistances as sign-off on the same database: the SPEFs differ only in
their date line. The same comparison on a final layout of 3e26a5b's
design, finished outside the run, follows below. Setup at ff is compared
only as a worst slack, and the typical corner not at all.

The stage on a copy of the routed database
------------------------------------------

To test the ECO stage's fixes and to calibrate it on a final layout of this
design, a copy of the clean run's routed database (``5_3_fillcell.odb``)
was taken through the ECO stage of 099ef62 at 4 threads, the flow's finish
stage and ``signoff run signoff/ouzel_bdp.toml`` on a checkout of 3e26a5b,
outside ``make signoff``. This layout was finished by hand from a saved
stage, so it is neither the clean run nor a release, and it had no hand-off
views or own checks. The stage kept pass 1, whose second pass changed no
cell, and then stopped at its very end on ``invoked "return" outside of a
proc`` after copying the best pass; its driver now ends with ``exit``
(16f94ae), and the finish stage took the copied pass.

``signoff run`` on that layout ended::

    SIGNOFF FAIL ouzel_bdp (not signed off): 25 passed; failed: slack, record; open: mutants, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

=============================== ========================== ==========================
Figure                          ECO stage, pass 1          sign-off
=============================== ========================== ==========================
Setup at ss, ``func``           +0.006 ns                  +0.0057 ns (written_count[6]
                                                           to s_axil_rdata[6])
Hold at ff / tt / ss            +0.050 / -- / +0.218 ns    +0.0502 / +0.1042 / +0.2180 ns
Shift mode at ss, setup / hold  +13.640 / +0.218 ns        +13.6401 / +0.2180 ns
Pins over slew at ss            1 (clock net)              1, ``clk_tree_1203/A`` 0.839 ns
Clock pins over 150 ps at tt    --                         16 of 11,726 (worst 156.45 ps,
                                                           ``u_xbar.spare_word[17]``)
Mutants                         --                         25 of 30
=============================== ========================== ==========================

Slack failed only because its pending row names a miss that no longer
fails on this layout, and record because ``runs/signoff.csv`` holds release
1.1's figures. DRC, LVS, antennas, routing, equivalence, gate-level
simulation, IR drop, power, the ports and hold at every corner passed. The
stage's own figures equal sign-off's to the picosecond. ``make
eco-calibration`` on this final database gives the table below.

In ps, the stage's slack minus sign-off's, on the worst 100 endpoints of
each timing and every failing one (7 min at 3 threads)::

    mode   corner        check  endpoints ports extraction mean/med/max session mean/med/max   stage mean/med/max registers  every target all/reg
    func   ss_100C_1v60  setup        100     1          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ss_100C_1v60  hold         100     1          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ff_n40C_1v95  hold         100     3          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ss_100C_1v60  hold         100     1          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ff_n40C_1v95  hold         100     3          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0

The stage's targets stay at zero.

Release decision
----------------

The run wrote no final layout, so it gives no sign-off figure to judge
against release 1.1. It is recorded as an attempt, and release 1.1
(997421c) stays the release.

Not checked
-----------

No ``signoff run``, hand-off views, ``make clock-tree``, scan shift,
four-state or cell-list check ran on 3e26a5b's layout. The figures above
are the flow's and the ECO stage's own.
