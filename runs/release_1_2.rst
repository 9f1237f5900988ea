Release 1.2: make signoff of 291c325
=====================================

Release 1.2 is route-12's flow and design rebuilt by one uninterrupted
``make signoff`` from a clean checkout of 291c325 with an empty build
folder, at 10 threads (``make signoff THREADS=10``). 291c325 is main's head
of the start of the session with the pending list brought to route-12's
sign-off subset: the rows of slack and electrical, which route-12 passed,
dropped, and a row for the record added (review row R84). The run started
at 11:45:30 UTC and ended at 15:44:45 UTC, 3 h 59 min 14 s, with exit
status 2, since ``make clock-tree`` failed. No stage was restarted or
finished by hand.

The run's final netlist is the same file as route-12's (``6_final.v``, same
SHA-1), and its layout picture is the same image: the flow at 10 threads
reproduced route-12, which had been built stage by stage at 2 to 11
threads.

Stages
------

Elapsed times from the flow's logs; the ECO stage, the finish stage, the
views, ``signoff run`` and the own checks from the run's console, to the
minute.

=========================== =========== ==============================================
Stage                       Elapsed     Result
=========================== =========== ==============================================
synthesis                   1 min 38 s  84,588 cells
floorplan                   1 min 1 s
placement                   20 min 10 s
clock tree                  10 min 4 s
global routing              40 min      0 overflow, setup -0.20 ns, hold +0.05 ns,
                                        9 slew pins
detailed routing            67 min 5 s  0 violations
ECO stage                   about       pass 0: setup +0.318 ns at ss, hold +0.028 ns
                            25 min      at ff, 7 slew pins; pass 1: 12 cells, hold
                                        +0.051 ns, 0 slew and capacitance pins, every
                                        target met, so no further pass ran
finish                      about 6 min
views                       about       every view written and read back
                            28 min
``signoff run``             about       SIGNOFF OPEN, 27 groups pass
                            34 min
own checks                  about 7 min clock-tree fails; the rest pass
=========================== =========== ==============================================

The ECO stage ran to its end inside ``make signoff`` for the first time:
pass 1 left no endpoint or pin below its targets and was the best of the
two timings. The stage's lines::

    eco: pass 0, func setup 0.318 / 3.383 ns, hold 0.253 / 0.028 ns at ss / ff, 0 and 0 endpoints below the targets, 7 slew and 0 capacitance pins
    eco: pass 1 after hold repair, setup 0.318 ns, hold 0.051 ns, 0 slew and 0 capacitance violations
    eco: pass 1, func setup 0.318 / 3.383 ns, hold 0.282 / 0.051 ns at ss / ff, 0 and 0 endpoints below the targets, 0 slew and 0 capacitance pins
    eco: pass 1 is the best of 2 timings, 0 endpoints and pins miss

Sign-off
--------

``signoff run signoff/ouzel_bdp.toml`` inside the run ended::

    SIGNOFF OPEN ouzel_bdp (not signed off): 27 passed; open: mutants, clocks, record; not applicable: frozen, rebuilt, levels, faults

Every failing item is on the pending list, and no pending row stood over a
passing item: no group failed on a missing or stale row. The open items
are the clocks group's ``port_skew/func/ss_100C_1v60/clk`` (0.7293 ns,
6 of 270 port registers over 0.5 ns), the mutants (25 of 30) and the
record, whose ``runs/signoff.csv`` held release 1.1's figures.

============================== ================================ ================================
Figure                         release 1.2                      release 1.1
============================== ================================ ================================
Setup at ss, ``func``          +0.3185 ns                       -1.038 ns (25 endpoints)
Hold at ff / tt / ss           +0.0511 / +0.1226 / +0.2816 ns,  +0.053 / +0.110 / +0.271 ns
                               both modes
Shift mode, setup at ss        +13.889 ns                       --
Pins over slew / capacitance   0 / 0 at every corner            155 / 1 at ss
Clock pins over 150 ps at tt   0 of 11,926 (worst 148.77 ps,    22 of 11,344 (worst 167.7 ps)
                               ``u_xbar.spare_word[31]``)
Port registers from the mean   ``clk`` 0.729 ns at ss (6 of     0.31 ns
                               270 over 0.5), 0.468 at tt,
                               0.291 at ff; ``axil_clk`` 0.206
Power on the workload at tt    167.53 mW                        159.44 mW
IR drop                        0.044%                           0.044%
Wire length                    7,365,742 um                     6,908,376 um
Cells (synthesis)              84,588                           76,972
Mutants, all / control         25 of 30 / 17 of 20              25 of 30 / 19 of 20
DRC, LVS, antennas, routing,   pass                             pass
equivalence, gate-level
simulation, IR, power, goals,
ports
============================== ================================ ================================

Own checks
----------

==================================== ==========================================================
Check                                Result
==================================== ==========================================================
views read back (``make views``)     pass: abstract, timing models, both netlists, GDS
                                     against LEF, the four constraint files; each bad copy
                                     failed as it must
cell list                            pass, 110,293 instances
floorplan check (final database)     pass
four-state after both resets         pass, 63 ``clk`` and 61 ``axil_clk`` samples
scan shift, 8 chains at 20 MHz       pass, 11,926 flops, every bit back at its chain's length
SRAM read nets                       pass, 384 nets, worst 17.0 um
``make clock-tree``                  fail: ``clk`` skew 1.125 ns at ss (5.393 to 6.518 ns)
                                     and 0.417 ns at ff (1.993 to 2.410 ns); 6 port
                                     registers over 0.5 ns at ss; ``axil_clk`` 0.414 and
                                     0.144 ns, within
==================================== ==========================================================

Release decision
----------------

Against release 1.1, item by item (review row R81): setup at ss improves
from -1.038 to +0.3185 ns, the electrical count from 156 to 0 and the
clock-pin count from 22 to 0; hold is met at ff and ss in both modes and
every port budget is met; every group that release 1.1 passed passes, and
slack and electrical now pass too (27 groups against 25); every own check
that release 1.1 passed passes. ``make clock-tree`` failed on release 1.1
as well (skew 0.739 ns at ss, 0.275 ns at ff); here it fails by more, on
the ``clk`` skew and the six port registers of the stream input, which is
the one stated exception of the release rule. Figures that moved without an
item changing: power 167.53 mW against 159.44 mW (5% more, with 10% more
cells), 7% more wire, and 17 of 20 control mutants caught against 19 (the
bar is 14). Release 1.2 therefore replaces release 1.1 as the release, with
its port registers and ``clk`` skew stated in the README, the pending row
and the integration notes, and release 1.3 must bring them back.

Changes at the ports
--------------------

``make lockstep`` on the checkout of 291c325, after the run, ran the release's RTL and release 1.1's RTL (997421c) side by
side: all 28 cases passed with no mismatch and no port masked in any cycle,
and each of its 14 faults showed a mismatch. No change at the ports since
release 1.1 was found.

ECO stage calibration
---------------------

``make eco-calibration`` on the release's final database and sign-off
folder (3 threads, exit 0) reads, in ps, the stage's slack minus
sign-off's, on the worst 100 endpoints of each timing and every failing
one; its ``every`` column is the largest difference on every endpoint::

    mode   corner        check  endpoints ports extraction mean/med/max session mean/med/max   stage mean/med/max registers  every target all/reg
    func   ss_100C_1v60  setup        100     4          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ss_100C_1v60  hold         100     3          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ff_n40C_1v95  hold         100     0          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ss_100C_1v60  hold         100     3          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ff_n40C_1v95  hold         100     0          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0

So the stage's own figures are sign-off's. Among them, the spare read's
half-period SRAM cycle keeps +1.126 ns at ss (``u_xbar.spare_word[14]``
from bank 0's ``dout0[14]``, the ECO stage's listing of endpoint classes),
against the plan's aim of 1 ns and +0.269 ns on release 1.1.

Port registers
--------------

``doc/port_registers.csv`` gives each of the 368 port registers' offset
from its clock's mean at ss and ff on the release's sign-off extraction
(``scripts/port_registers.py`` over ``scripts/clock_groups.tcl``).

Record and release run
----------------------

``runs/signoff.csv`` was recorded from the release's build by ``signoff run
signoff/ouzel_bdp.toml --record`` with ``--only bench,size,design,placement,
routing,slack,power,exceptions`` and then ``--only constrained``, which
renewed the timed-endpoint count (53,486 against release 1.1's 50,942,
outside the record's 2%). The first ended SIGNOFF FAIL only on the pending
row of the record, which nothing failed under any longer; the row was then
removed, with the rows of the ECO stage, the clean run and the SRAM cycle,
which this run closes.

One ``signoff run signoff/ouzel_bdp.toml --release`` then ran on the
release's build, with the checkout of 291c325 holding that file and the
corrected pending list, from 16:08 to 16:44 UTC::

    SIGNOFF FAIL ouzel_bdp (not signed off): 28 passed; failed: mutants, clocks; not applicable: frozen, rebuilt, levels, faults

The record passes against the recorded file, and the release bars fail the
two open items.
