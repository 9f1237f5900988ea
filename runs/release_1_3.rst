Release 1.3: make signoff of edefc4a (route-13's flow)
======================================================

Release 1.3 is route-13's flow with the ECO stage's fixed pin lookup
(review row R87), run by one uninterrupted ``make signoff`` from a clean
checkout of edefc4a with an empty build folder, at 10 threads (``make
signoff THREADS=10``). edefc4a brought the pending list to main's flow
before the run: a row for the record's power figure alone, with its
ceiling of 176.6 mW (the attempt's 173.12 mW plus 2%), one for the mutants
and one for the ``clk`` skew at ss of ``make clock-tree``, and none for
electrical. The run started at 23:42:17 UTC and ended at 04:30:57 UTC, 4 h 48 min 40 s,
with exit status 2, since ``make clock-tree`` failed on that one item.
No stage was restarted or finished by hand. Route-14's trials ran beside
it on 4 to 5 other threads, and detailed routing took 78 min against the
attempt's 63.

It qualifies under the revised release rule (review rows R81, R88 to R90)
and is the release.

.. image:: release_1_3_layout.png

Stages
------

Elapsed times from the flow's logs; the ECO stage, the finish stage, the
views, ``signoff run`` and the own checks from the run's console and its
files' times, to the minute.

=========================== =========== ==============================================
Stage                       Elapsed     Result
=========================== =========== ==============================================
synthesis                   1 min 42 s  84,588 cells (as release 1.2)
floorplan                   58 s
placement                   19 min 42 s
clock tree                  10 min 26 s 762 delay buffers, as the attempt
global routing              56 min 30 s 0 overflow, setup -0.09 ns, hold +0.04 ns;
                                        1,145 delay buffers, as the attempt
detailed routing            78 min 9 s  0 violations
ECO stage                   about       pass 0: setup +0.142 ns at ss, hold -0.015 ns
                            33 min      at ff, 49 slew and 1 capacitance pins; pass 1:
                                        41 cells, setup +0.143 ns, hold +0.050 ns,
                                        0 slew and 0 capacitance pins
finish                      about 6 min
views                       about       every view written and read back
                            24 min
``signoff run``             about       SIGNOFF OPEN, 28 groups pass
                            44 min
own checks                  about       clock-tree fails on clk skew at ss; the rest pass
                            8 min
=========================== =========== ==============================================

Every stage up to detailed routing repeated the attempt's figures, line for
line in the trims' reports (``routed globally clk 10169 sinks, arrival
6.046 / 6.135 / 6.256 / 6.798 ns``, 653 and 492 delay buffers). The ECO
stage with the fixed lookup found the SRAM input that the attempt's stage
had dropped and buffered its net, as on the copy of the attempt's routed
database::

    eco: driver wire54985 (sky130_fd_sc_hd__buf_16) of net54983 has no size that fits and clears 1 pins
    eco: net54983 buffered at (799.5, 1786.3) um for 1 of its loads
    eco: pass 1, func setup 0.143 / 3.473 ns, hold 0.276 / 0.050 ns at ss / ff, 0 and 0 endpoints below the targets, 0 slew and 0 capacitance pins; ...
    eco: pass 1 is the best of 2 timings, 0 endpoints and pins miss

Detailed routing took 15 min longer than the attempt's, since route-14's
trials shared the machine (4 to 5 threads beside the run's 10).

Sign-off
--------

``signoff run signoff/ouzel_bdp.toml`` inside the run ended::

    SIGNOFF OPEN ouzel_bdp (not signed off): 28 passed; open: mutants, record; not applicable: frozen, rebuilt, levels, faults

Every group that failed did so under its pending row: the mutants (25 of
30) and the record's ``power_mw`` alone (173.11 mW against release 1.2's
recorded 167.53 mW, under the row's ceiling of 176.6 mW). The other 16
record figures lie within 2% of release 1.2's, the exception and
endpoint counts among them (3 exceptions, 0 excepted endpoints, 53,486
timed endpoints). No group failed for a missing or stale row.

============================== ==================================== ================================
Figure                         release 1.3                          release 1.2
============================== ==================================== ================================
Setup at ss, ``func``          +0.1429 ns                           +0.3185 ns
Hold at ff / tt / ss           +0.0496 / +0.1074 / +0.2758 ns,      +0.0511 / +0.1226 / +0.2816 ns
                               both modes
Shift mode, setup at ss        +14.075 ns                           +13.889 ns
Pins over slew / capacitance   0 / 0 at every corner                0 / 0 at every corner
Clock pins over 150 ps at tt   0 of 11,926 (worst 147.12 ps)        0 of 11,926 (worst 148.77 ps)
``clk`` port registers from    0.372 ns at ss (0 of 270 over 0.5),  0.729 ns at ss (6 of 270 over),
the mean                       0.187 ns at tt, 0.114 ns at ff       0.468 ns at tt, 0.291 ns at ff
``axil_clk`` port registers    0.202 ns at ss                       0.206 ns at ss
Clock insertion, ``clk``       mean 6.234 ns at ss, 2.274 ns at ff  mean 5.789 ns at ss, 2.119 ns at ff
Power at tt on the workload    173.11 mW (clock 62.32 mW)           167.53 mW (clock 56.77 mW)
Placed cells                   114,191                              113,151
Cell area                      1,035,637 um2                        1,024,540 um2
Wire                           7.384 m                              7.366 m
IR drop                        0.044%                               0.044%
DRC, LVS, antennas             clean                                clean
Mutants, all-logic / control   25 of 30 / 17 of 20                  25 of 30 / 17 of 20
============================== ==================================== ================================

The worst setup endpoint is release 1.2's and the attempt's,
``u_addr.g_lane[0].gather_phase[2]`` to ``u_addr.g_lane[0].visit_flag``
inside the address lane. Its margin is smaller than release 1.2's (+0.14
against +0.32 ns), since its data path takes other gates after the repairs
of route-13's tree (0.244 ns longer, ``runs/release_1_3_attempt.rst``);
under the revised rule a smaller positive margin is stated, not a bar.

Own checks
----------

Run by ``make signoff`` on the final layout:

* cell list (``scripts/check_cells.tcl``): pass, 111,211 instances.
* floorplan check: pass.
* four-state after both resets: pass, 63 ``clk`` and 61 ``axil_clk``
  samples known, no control output unknown.
* scan shift of all eight chains at 20 MHz on the final netlist: pass,
  11,926 flops.
* SRAM read nets: pass.
* hand-off views: every view read back (the abstract, both timing models,
  both netlists, GDS against LEF, the four constraint files), and each
  check failed on its bad input.
* ``make clock-tree`` on sign-off's extraction: one item fails, the
  ``clk`` skew at ss.

=================== ============================== ============================== ==============
Item                release 1.3                    release 1.2                    target
=================== ============================== ============================== ==============
``clk`` ss skew     0.703 ns (5.844 to 6.546 ns),  1.125 ns, fails                0.5 ns
                    fails
``clk`` ss latest   6.546 ns, passes               6.518 ns, passes               6.8 ns
``clk`` ff skew     0.239 ns, passes               0.417 ns, fails                0.25 ns
``clk`` ff latest   2.381 ns, passes               2.410 ns, passes               2.8 ns
``axil_clk`` ss     0.352 ns, latest 6.251 ns      0.414 ns, latest 6.148 ns      0.5 / 6.8 ns
``axil_clk`` ff     0.123 ns, latest 2.275 ns      0.144 ns, latest 2.241 ns      0.25 / 2.8 ns
=================== ============================== ============================== ==============

Insertion is on the midpoint basis that the check uses (review row R90).
Each item that release 1.2 met is met, and the ``clk`` skew at ff now
passes as well (review row R88).

``make eco-calibration`` on the final database and sign-off folder (4
threads, after the run, exit 0) reads 0.0 ps between the ECO stage's slack
and sign-off's on the worst 100 endpoints of every timing, and sign-off's
SPEF timed in a session of its own gives sign-off's worst slacks to the
picosecond (setup +0.1429 ns at ss, hold +0.0496 ns at ff).

The release rule
----------------

Judged under the revised rule (review rows R81, R88 to R90) against
release 1.2, with no exception:

============================================ ====== ==========================================
Item                                         Result Note
============================================ ====== ==========================================
setup at ss, hold at ff, tt and ss, both     met    +0.1429 ns; hold +0.0496 ns at ff
modes
every port budget                            met    slack and corners pass
no pin over slew or capacitance, no clock    met    0 pins; worst clock pin 147.12 ps
pin over 150 ps at tt
port registers within 0.5 ns (clocks group)  met    0.372 ns at ss; release 1.2 failed it
every other group that release 1.2 passed    met    28 groups pass
record figures within 2%, power at most      met    16 of 17 within 2%; power 173.11 mW
176.6 mW
own checks, item by item                     met    only the ``clk`` skew at ss misses, as on
                                                    release 1.2
============================================ ====== ==========================================

One record figure moved past 2% of release 1.2's: ``power_mw``, +5.58 mW
(+3.3%), from route-13's clock tree, whose trim on global routes adds 1,145
delay buffers (clock power 62.32 against 56.77 mW). It buys the clocks
group, every port register within 0.372 ns of the mean where release 1.2
had six up to 0.729 ns, and the ``clk`` tree within its target at ff.
Setup at ss fell from +0.3185 to +0.1429 ns, a stated margin and not a
bar. The run is release 1.3 and is tagged ``release-1.3``.

Record and release run
----------------------

``runs/signoff.csv`` was recorded from the release's build by ``signoff run
signoff/ouzel_bdp.toml --record --only bench,size,design,placement,routing,
slack,power,exceptions,constrained`` (its own output folder), which renewed
all 15 figures of the file. It ended SIGNOFF FAIL only on the pending row
of the record's power, which nothing failed under any longer; the row was
then removed.

``doc/port_registers.csv`` gives each of the 368 port registers' offset
from its clock's mean at ss and ff on the release's sign-off extraction
(``scripts/port_registers.py`` over ``scripts/clock_groups.tcl``). ``make
lockstep`` on edefc4a passed its 28 cases against release 1.1's RTL, and
each of its fourteen faults showed a mismatch.

One ``signoff run signoff/ouzel_bdp.toml --release`` then ran on the
release's build, with the checkout of edefc4a holding that file and the
corrected pending list, from 04:48 to 05:32 UTC::

    SIGNOFF FAIL ouzel_bdp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The record passes against the recorded file, and the release bars fail
only the mutants, the one open sign-off item. The other open item, the
``clk`` skew at ss, is the project's own check (``make clock-tree``).
