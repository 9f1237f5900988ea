Release 1.4 attempt: make signoff of 6255817 (route-14's tree balance)
======================================================================

The release 1.4 attempt is main's flow of 6255817: route-13's trims with
the ECO stage's balance of the routed ``clk`` tree (``runs/route_14.rst``),
before the stage's lighter delay buffers (route-14e) were in the flow. It
ran as one uninterrupted ``make signoff`` from a clean checkout of 6255817
with an empty build folder, at 10 threads (``make signoff THREADS=10``),
from 06:43:46 UTC to 12:26:44 UTC, 5 h 42 min 58 s, with exit status 0. No
stage was restarted or finished by hand. Route-14d's tree and global
routing, route-14e's ECO stage and sign-off subset, and one CI run shared
the machine on 4 other threads, so placement, the tree, global routing and
detailed routing each took longer than release 1.3's.

It is not a release: under the revised release rule against release 1.3
its total power had to fall more than 2%, and it reads 173.18 mW against
173.11 mW. It shows on a clean run what route-14 found on a copy of the
attempt's routed database: the ECO stage's balance brings ``clk`` within
its skew targets at ss and ff. Release 1.3 stays the release.

.. image:: release_1_4_attempt_layout.png

Stages
------

Elapsed times from the flow's logs; the ECO stage from its log's times,
the rest from the run's console and its files' times, to the minute.

=========================== =========== ==============================================
Stage                       Elapsed     Result
=========================== =========== ==============================================
synthesis                   2 min 25 s  84,588 cells (as release 1.3)
floorplan                   1 min
placement                   26 min
clock tree                  15 min 18 s 593 and 169 delay buffers, as release 1.3
global routing              73 min 46 s 653 and 492 delay buffers, as release 1.3
detailed routing            84 min 35 s 0 violations
ECO stage                   about       pass 1: 57 clock nodes resized for skew,
                            37 min      116 cells changed, setup +0.153 ns at ss,
                                        hold +0.047 ns at ff, clk 0.433 / 0.177 ns
                                        at ss / ff, 0 misses
finish                      about
                            10 min
views                       about       every view written and read back
                            26 min
``signoff run``             about       SIGNOFF OPEN, 29 groups pass
                            48 min
own checks                  about       every check passes
                            13 min
=========================== =========== ==============================================

Every stage up to detailed routing repeated release 1.3's figures line for
line in the trims' reports (``routed globally clk 10169 sinks, arrival
6.046 / 6.135 / 6.256 / 6.798 ns``, 653 and 492 delay buffers), and the
ECO stage repeated route-14's run on the copy of the attempt's routed
database (57 nodes resized, setup +0.153 ns, ``clk`` 0.433 and 0.177 ns on
the stage's extraction).

Sign-off
--------

``signoff run signoff/ouzel_bdp.toml`` inside the run ended::

    SIGNOFF OPEN ouzel_bdp (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Only the mutants fail (25 of 30 against 26, control 17 of 20), under
their pending row. The record passes against release 1.3's file: every
figure lies within 2%, power 173.18 mW against 173.11 mW.

============================== ==================================== ================================
Figure                         release 1.4 attempt                  release 1.3
============================== ==================================== ================================
Setup at ss, ``func``          +0.1527 ns                           +0.1429 ns
Hold at ff / tt / ss           +0.0465 / +0.1138 / +0.3152 ns,      +0.0496 / +0.1074 / +0.2758 ns,
                               both modes                           both modes
Pins over slew / capacitance   0 / 0 at every corner                0 / 0 at every corner
Clock pins over 150 ps at tt   0 of 11,926 (worst 147.12 ps)        0 of 11,926 (worst 147.12 ps)
``clk`` port registers from    0.225 ns at ss, 0.130 ns at tt,      0.372 ns at ss, 0.187 ns at tt,
the mean                       0.076 ns at ff                       0.114 ns at ff
``axil_clk`` port registers    0.202 ns at ss                       0.202 ns at ss
Clock insertion, ``clk``       mean 6.307 ns at ss, 2.293 ns at ff  mean 6.234 ns at ss, 2.274 ns at ff
Power at tt on the workload    173.18 mW (clock 62.39 mW)           173.11 mW (clock 62.32 mW)
DRC, LVS, antennas             clean                                clean
============================== ==================================== ================================

The worst setup endpoint is release 1.3's, ``u_addr.g_lane[0].gather_phase[2]``
to ``u_addr.g_lane[0].visit_flag``.

Own checks
----------

``make clock-tree`` on sign-off's extraction passes every item at ss and ff,
the first clean run to do so, and its bad input (1 pF on one register's
clock net) fails as it must:

=================== ============================== ============================== ==============
Item                release 1.4 attempt            release 1.3                    target
=================== ============================== ============================== ==============
``clk`` ss skew     0.433 ns (6.071 to 6.504 ns),  0.703 ns (5.844 to 6.546 ns),  0.5 ns
                    passes                         fails
``clk`` ss latest   6.504 ns, passes               6.546 ns, passes               6.8 ns
``clk`` ff skew     0.177 ns (2.207 to 2.384 ns),  0.239 ns, passes               0.25 ns
                    passes
``clk`` ff latest   2.384 ns, passes               2.381 ns, passes               2.8 ns
``axil_clk`` ss     0.352 ns, latest 6.251 ns      0.352 ns, latest 6.251 ns      0.5 / 6.8 ns
``axil_clk`` ff     0.123 ns, latest 2.275 ns      0.123 ns, latest 2.275 ns      0.25 / 2.8 ns
=================== ============================== ============================== ==============

The other own checks of ``make signoff`` pass on the final layout: the
cell list (111,229 instances), the floorplan check, the four-state
simulation after both resets, the scan shift of all eight chains at 20 MHz
(11,926 flops), the SRAM read nets and every hand-off view, each check
failing on its bad input.

The release rule
----------------

Judged under the revised rule against release 1.3, every item that
release 1.3 passed still passes (setup at ss, hold at every corner in both
modes, every port budget, no pin over slew or capacitance, every clock pin
within 150 ps at tt, the clocks group, 29 sign-off groups, every own
check), and the ``clk`` skew at ss improves from 0.703 to 0.433 ns, within
its target. The rule's power bar fails: total power had to fall more than
2% below release 1.3's 173.11 mW, and the run reads 173.18 mW, since its
flow keeps route-13's trims and their delay buffers. The run is therefore
an attempt, and release 1.3 stays the release. Main's flow since then
(23a7a48) gives those delay buffers the lightest drive in the ECO stage,
which on release 1.3's routed database read 164.59 mW with the same tree
balance (route-14e, ``runs/route_14.rst``); no clean run has judged it
yet.
