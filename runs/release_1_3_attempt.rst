Release 1.3 attempt: make signoff of e1796f5 (route-13)
=======================================================

The release 1.3 attempt is route-13's flow (``runs/route_13.rst``) run by
one uninterrupted ``make signoff`` from a clean checkout of e1796f5 with an
empty build folder, at 10 threads (``make signoff THREADS=10``). e1796f5 is
main's head of the start of the session with the pending list brought to
route-13's own runs: the clocks row dropped, since route-13's global routes
held every ``clk`` port register within 0.27 ns of the mean, and the
``clock_tree`` row kept, since they spread ``clk`` 0.520 ns at ss. The run
started at 17:38:02 UTC and ended at 21:59:02 UTC, 4 h 21 min 0 s, with exit
status 2, since ``make clock-tree`` failed. No stage was restarted or
finished by hand.

It is not a release: under the release rule (review row R81) it does not
improve on release 1.2 in setup at ss, and it fails the electrical group,
which release 1.2 passed (below). Release 1.2 stays the release.

.. image:: release_1_3_attempt_layout.png

Stages
------

Elapsed times from the flow's logs; the ECO stage, the finish stage, the
views, ``signoff run`` and the own checks from the run's console and its
files' times, to the minute.

=========================== =========== ==============================================
Stage                       Elapsed     Result
=========================== =========== ==============================================
synthesis                   1 min 29 s  84,588 cells (as release 1.2)
floorplan                   43 s
placement                   18 min 41 s
clock tree                  9 min 28 s
global routing              53 min 42 s 0 overflow, setup -0.09 ns, hold +0.04 ns,
                                        70 slew pins (signal nets)
detailed routing            63 min 14 s 0 violations
ECO stage                   about       pass 0: setup +0.142 ns at ss, hold -0.015 ns
                            45 min      at ff, 49 slew and 1 capacitance pins; pass 1:
                                        40 cells, setup +0.139 ns, hold +0.050 ns,
                                        1 slew pin left; pass 2 gained nothing
finish                      about 6 min
views                       about 9 min every view written and read back
``signoff run``             about       SIGNOFF FAIL, 27 groups pass
                            40 min
own checks                  about       clock-tree fails; the rest pass
                            10 min
=========================== =========== ==============================================

The global routing stage's lines are those of route-13's global routing
stage under ``make route`` (``runs/route_13.rst``), figure for figure:
``routed globally clk 10169 sinks, arrival 6.046 / 6.135 / 6.256 / 6.798
ns``, two trim passes with 653 and 492 delay buffers, ``worst slack max
-0.09``, ``worst slack min 0.04``. The ECO stage's lines::

    eco: pass 0, func setup 0.142 / 3.457 ns, hold 0.233 / -0.015 ns at ss / ff, 0 and 1 endpoints below the targets, 49 slew and 1 capacitance pins; ...
    eco: 6 nets over the limits buffered, 0 kept nets left
    eco: pass 1, func setup 0.139 / 3.473 ns, hold 0.276 / 0.050 ns at ss / ff, 0 and 0 endpoints below the targets, 1 slew and 0 capacitance pins; ...
    eco: pass 2 gains nothing over pass 1, which stays
    eco: pass 1 is the best of 3 timings, 2 endpoints and pins miss

Sign-off
--------

``signoff run signoff/ouzel_bdp.toml`` inside the run ended::

    SIGNOFF FAIL ouzel_bdp (not signed off): 27 passed; failed: electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The clocks group passed, so dropping its row was right. Two groups failed
on items that had no pending row, both real misses:

* electrical: ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``,
  1 pin over, ``g_bank[3].u_bank.u_sram.u_macro/din0[14]`` at 0.7644 ns
  against 0.75 ns.
* record: ``power_mw`` 173.12 mW against release 1.2's recorded 167.53 mW
  (allowed 3.35 mW); the other 16 figures lie within 2%.

============================== ==================================== ================================
Figure                         release 1.3 attempt                  release 1.2
============================== ==================================== ================================
Setup at ss, ``func``          +0.1393 ns                           +0.3185 ns
Hold at ff / tt / ss           +0.0496 / +0.1074 / +0.2757 ns,      +0.0511 / +0.1226 / +0.2816 ns
                               both modes
Shift mode, setup at ss        +14.073 ns                           +13.889 ns
Pins over slew / capacitance   1 / 0 at ss, 0 / 0 at tt and ff      0 / 0 at every corner
Clock pins over 150 ps at tt   0 of 11,926 (worst 147.11 ps,        0 of 11,926 (worst 148.77 ps)
                               ``u_xbar.spare_word[31]``)
``clk`` port registers from    0.372 ns at ss (0 of 270 over 0.5),  0.729 ns at ss (6 of 270 over),
the mean                       0.187 ns at tt, 0.114 ns at ff       0.468 ns at tt, 0.291 ns at ff
``axil_clk`` port registers    0.202 ns at ss                       0.206 ns at ss
Clock insertion, ``clk``       mean 6.234 ns at ss, 2.274 ns at ff  mean 5.789 ns at ss, 2.119 ns at ff
Power at tt on the workload    173.12 mW (clock 62.32 mW)           167.53 mW (clock 56.77 mW)
Placed cells                   114,190                              113,151
Cell area                      1,035,609 um2                        1,024,540 um2
Wire                           7.385 m                              7.366 m
IR drop                        0.044%                               0.044%
Mutants, all-logic / control   25 of 30 / 17 of 20                  25 of 30 / 17 of 20
============================== ==================================== ================================

The worst setup endpoint is the same as release 1.2's,
``u_addr.g_lane[0].gather_phase[2]`` to ``u_addr.g_lane[0].visit_flag``,
inside the address lane; it lost 0.179 ns. Listed at ss on each final
database with sign-off's SPEF (``report_checks -format
full_clock_expanded``, one corner loaded), the loss is in the data path,
not the tree:

============================== ============ ============ ==========
Part of the path               release 1.2  attempt      change
============================== ============ ============ ==========
launch clock arrival (late)    6.180        6.531        +0.351
capture clock arrival (early)  5.578        5.905        +0.327
data path, clock to D          10.200       10.444       +0.244
library setup time             0.567        0.491        -0.076
reconvergence pessimism        0.274        0.285        +0.011
slack                          +0.318       +0.139       -0.179
============================== ============ ============ ==========

The capture register's early arrival lies 0.60 to 0.63 ns before the
launch register's late arrival on both layouts (0.27 to 0.29 ns of it given
back as reconvergence pessimism), and the tree moved both by about the same
amount (0.024 ns of the loss). The data path takes other gates after the first stage on the
attempt (the repairs after the tree and after global routing sized and
restructured the cone differently), 0.244 ns longer, with a faster slew at
D. The clock power rose
5.55 mW (+9.8%) with the 1,145 delay buffers of the trim on global routes
(653 and 492 in its two passes) and the split arm and port 0 trees; the
rest of the power moved under 1%.

Own checks
----------

Run by ``make signoff`` on the final layout:

* cell list (``scripts/check_cells.tcl``): pass.
* floorplan check: pass.
* four-state after both resets: pass, 63 ``clk`` and 61 ``axil_clk``
  samples known, no control output unknown.
* scan shift of all eight chains at 20 MHz on the final netlist: pass,
  11,926 flops.
* SRAM read nets: pass.
* hand-off views: every view read back (the abstract and pin map, both
  timing models, both netlists, GDS against LEF, the four constraint
  files), and each check failed on its bad input.
* ``make clock-tree`` on sign-off's extraction: **fails** at ss.

========== ========================================== ==========================================
Corner     release 1.3 attempt                        release 1.2
========== ========================================== ==========================================
ss, clk    skew 0.703 ns (5.844 to 6.547 ns), fails   skew 1.125 ns (5.393 to 6.518 ns), fails
ss, axil   skew 0.352 ns, passes                      skew 0.414 ns, passes
ff, clk    skew 0.239 ns (2.142 to 2.381 ns), passes  skew 0.417 ns, fails
ff, axil   skew 0.123 ns, passes                      skew 0.144 ns, passes
========== ========================================== ==========================================

At ss the earliest ``clk`` sink is ``g_window[17].u_window.source[6]``
(5.844 ns) and the latest ``g_window[2].u_window.dose[0]`` (6.547 ns); the
latest insertion with the late derate is 6.874 ns against 6.8 ns. At ff
the tree meets its target for the first time.

``make eco-calibration`` on the attempt's final database and sign-off
folder (8 threads, after the run, exit 0) reads, in ps, the stage's slack
minus sign-off's on the worst 100 endpoints of each timing::

    mode   corner        check  endpoints ports extraction mean/med/max session mean/med/max   stage mean/med/max registers  every target all/reg
    func   ss_100C_1v60  setup        100     4          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ss_100C_1v60  hold         100     5          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    func   ff_n40C_1v95  hold         100     1          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ss_100C_1v60  hold         100     5          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0
    shift  ff_n40C_1v95  hold         100     1          0.0/0.0/0.0          0.0/0.0/0.0          0.0/0.0/0.0       0.0    0.0       0.0/0.0

So the stage's own figures are sign-off's here too, and each of its bad
inputs failed.

The release rule
----------------

Judged item by item against release 1.2, the better of releases 1.1 and
1.2 in every item, with no exception (review row R81):

========================================= ============== =================================
Item                                      Result         Against release 1.2
========================================= ============== =================================
setup at ss must improve                  no             +0.1393 against +0.3185 ns
electrical count must improve             no, regresses  1 pin against 0
clock-pin count must improve              no             0 against 0
hold at ff and ss in both modes           met            +0.0496 ns at ff
every port budget                         met
every group that release 1.2 passed       no             electrical and record fail
every own check that release 1.2 passed   yes            and ``make clock-tree`` passes at
                                                         ff, where release 1.2 failed
port registers within 0.5 ns              yes            0.372 ns, where release 1.2 failed
========================================= ============== =================================

The attempt does not qualify, so it is recorded as an attempt: no
``--record`` of ``runs/signoff.csv``, no tag, and no ``--release`` run.
It is the first layout whose clocks group passes and whose ``clk`` tree
meets its target at ff.

Causes and fixes
----------------

* The slew pin. The ECO stage reads the timer's report of pins over the
  limits and looks each pin up in the database. The timer prints an
  instance's bus brackets bare (``g_bank[3].u_bank.u_sram.u_macro``), the
  database keeps them escaped, so the lookup failed and the pin was dropped
  without a line: the stage's own count said 1 slew pin in every pass, but
  no step saw its net. The net (``net54983``) runs 540 um from a
  ``buf_16`` repair buffer at (797, 2056) um down to bank 3's input. The
  fix looks the pin up again with the brackets escaped and prints every
  pin that it still cannot find (``flow/eco.tcl``, ``database_pin_name``).
  ``tests/cases/eco_pin_names.tcl`` loads an ECO stage database at ss with
  its extraction and runs the stage's own procedures on the timer's
  report: on the attempt's ``5_4_eco.odb`` it finds the net with the fix
  (pass) and nothing without it (fail).

  The ECO stage with the fix (e946f38) was then run by ``make route
  THREADS=8`` on a copy of the attempt's build, from its routed database
  before the stage (stamps kept up to detailed routing). It found the
  pin, could not size the ``buf_16`` up, and buffered the net at (799.5,
  1786.3) um; its pass 1, routed and extracted, reads::

      eco: pass 1 routed, 0 routing violations, 0 antenna nets, 0 open nets, 41 cells changed, 0 long reroutes, 0 cells held
      eco: pass 1, func setup 0.143 / 3.473 ns, hold 0.276 / 0.050 ns at ss / ff, 0 and 0 endpoints below the targets, 0 slew and 0 capacitance pins; ...
      eco: pass 1 is the best of 2 timings, 0 endpoints and pins miss

  These are the stage's own figures, which equalled sign-off's on the
  attempt (above); neither the finish stage nor ``signoff run`` ran on this
  copy, and it is not a clean run.
* The record's power. The added clock buffers of route-13's tree cost
  5.55 mW; the record is renewed only from a release.
* ``clk`` skew at ss. The spread on the global routes was 0.520 ns on the
  flow's basis, and routed 0.703 ns on sign-off's extraction.
