route-7: why routed timing does not follow the global-route estimate
====================================================================

Setup at ss read -0.43 ns after the tree with placement parasitics, -1.15 ns
after repair at global routing and -2.01 ns at sign-off on the routed layout.
``scripts/timing_gap.tcl`` times the 20 worst setup endpoints of the routed
layout along the same pins on all three databases, splits each path into
clock skew (capture minus launch latency), cell delay and wire delay, and
compares each net, the 20 worst slew pins and the clock tree. You run it on
route-7's results with::

   GAP_RESULTS=<flow results of route-7> \
   GAP_SPEF=<sign-off>/parasitics/ss_100C_1v60.spef \
   GAP_VIEWS=<flow views> scripts/timing_gap.sh

It writes ``build/timing_gap/timing_gap.rst`` in under two minutes at two
threads. The tables below are taken from that file.

Results
-------

The figures are at ss, 1.60 V, 100 C with 5% OCV. Slew pins are those over
0.75 ns, with those on clock nets in parentheses. Mean figures are over the
20 paths. Clock skew is that of every ``clk`` register and SRAM clock pin.

=========================== =========== ============ ============
Stage                       After tree  Global route Routed
=========================== =========== ============ ============
Parasitics                  placement   global route sign-off SPEF
Worst slack (ns)            -0.43       -1.15        -2.01
Slew pins                   2,040 (234) 837 (278)    2,530 (335)
Mean slack (ns)             1.41        -0.20        -1.35
Mean skew (ns)              -0.72       -1.28        -1.76
Mean cell delay (ns)        8.85        9.76         10.11
Mean wire delay (ns)        0.18        0.27         0.58
``clk`` insertion (ns)      6.19 - 7.29 5.98 - 7.56  5.82 - 8.27
``clk`` skew (ns)           1.09        1.58         2.45
Clock net capacitance (pF)  134.0       163.0        159.5
=========================== =========== ============ ============

The worst path (the spare bus to ``g_window[17]``'s word) has its launch
clock at 6.77, 7.59 and 8.03 ns at the three stages and its capture clock
at 6.19, 6.01 and 5.98 ns.

Cause: the slow corner's wire resistance
----------------------------------------

The router followed the global route. The nets of the 20 paths and of the
slew pins have 35.8 mm of guide and 35.9 mm of routed wire with the same
share on each layer, and the twelve clock nets that grew most are within 8%
of their guides. The
difference between global route and sign-off is therefore the RC model.
Sign-off extracts the slow corner with the kit's max rules, whereas every
estimate of the flow takes the platform's ``setRC.tcl``:

===== ============== ================== =====
Layer Estimate       Sign-off ss        Ratio
      (ohm per um)   (ohm per um)
===== ============== ================== =====
met1  0.893          1.665              1.86
met2  0.893          1.665              1.86
met3  0.157          0.232              1.48
met4  0.157          0.232              1.48
===== ============== ================== =====

The flow's own extraction (``rcx_patterns.rules``, 1.21 ohm per um on met1)
lies between the two. The cut resistances differ too, 0.38 against 3.41
ohm for via3. The capacitance per um of the path nets rose from 0.181 fF at
global route to 0.205 fF routed (13%). On net40666 (path 7), wire delay
went from 0.54 to 1.01 ns with 2.8 mm on the same
layers and 5% more capacitance. Over the 20 paths the wire delay rose by
0.31 ns, cell delay by 0.35 ns (larger loads and slower input slews), and
skew by 0.48 ns.

A probe confirmed it. In a session of its own, 5_1_grt.odb was estimated
again from its global routes after ``setRC.tcl``, with sign-off's layer
and cut resistance set by ``set_layer_rc`` on met1 to met4, and then also
with 13% more capacitance on those layers:

================================== =========== ========= ==========
Parasitics of 5_1_grt.odb          Worst slack Slew pins ``clk`` skew
================================== =========== ========= ==========
``setRC.tcl``, as in the flow      -1.15       837       1.58
sign-off resistance                -1.37       1,049     2.01
sign-off resistance, 13% more C    -2.42       2,142     2.28
routed, sign-off SPEF              -2.01       2,530     2.45
================================== =========== ========= ==========

The routed figures lie between the last two, because the routed clock nets
have less capacitance per um than their guides (0.194 against 0.209 fF),
whereas the data nets have more.

Cause: long upper clock nets at minimum width
---------------------------------------------

The launch clock of the worst paths passes the longest nets of the tree.
``clknet_5_13_0_clk_root`` has 4.03 mm of wire for a 1.94 mm half
perimeter and loads its clkbuf_16 with 941 fF (844 fF at global route), so
its slew is 1.38 ns. ``clknet_1_0_0_clk_root`` has 1.7 mm of wire
and feeds ``clkbuf_2_1_0``, whose stage takes 1.10 ns routed against 0.77 ns at
global route. The capture clocks of the same paths sit on short branches.
Latency thus grows with resistance on one side only. ``pre_route.tcl``
removes the tree's non-default rules from every clock net before global
routing, so no clock net has wider wires (0 of 5,969). 63% of the routed
clock wire is on met1 and met2, where the slow corner gives 1.67 ohm per
um, against 55% in the guides and none in the placement estimate, which
takes every clock wire as met3 (``set_wire_rc -clock -layer met3``).
``clk`` skew grew from 1.09 ns after the tree to 1.58 ns at global route
and 2.45 ns routed.

Cause: detours and the clock in the estimate after the tree
-----------------------------------------------------------

From the tree to global routing, the guides of the clock nets are 1.27
times their half perimeter (391 mm against 309 mm), and those of the path
and slew-pin nets 1.34 times. Some detours are far larger. The net of
``g_window[5].u_window.g_slot[0].word[25]``, which feeds ``current_word[21]``
and the scan input of ``u_addr.shift_line[2]``, spans 311 um but has 1.7 mm
of guide and of wire, so it carries 340 fF against 57 fF estimated after
the tree, and its loads see 2.65 to 2.76 ns of slew.
The skew of the 20 paths moved from -0.72 to -1.28 ns over this step.

Cause: slew repair runs once, on the nominal estimate
-----------------------------------------------------

Repair at global routing removed 506 slew violations on the flow's
estimate, before an hour of timing repair, the incremental routes after it
and 3,574 antenna diodes. The repair leaves clock nets alone. Global
routing still ends with 837 pins over the limit (257 of them diode pins),
and with sign-off's resistance the far ends of the long nets double their
slew. 2,530 pins exceed the limit after routing, 335 on clock nets and 564
of them diode pins.

The fixes that follow from this are to give the flow's estimates the slow
corner's resistance (a layer parasitics file in place of the platform's
``setRC.tcl``), to keep the upper clock levels on met3 and met4 with their
wide rule, and to repair slew again after timing repair and antenna
repair. None of them has been run.

Limits of the analysis
----------------------

Guide lengths are taken from the global route's boxes, one gcell wide, less
that width. Five of the 20 paths have no path through every routed pin on
the tree's database, because repair at global routing swapped pins, so they
are timed there between the same two registers. The resistances in the
table are those of a wire at minimum width. Hold and the fast corner were
not analysed. The script fails on a missing input, an unparsed report
line or a stage table without one of its sections.
``tests/cases/timing_gap_faults.tcl`` drops the clock records of the
global-route table, and the report then stops with ``grt.tsv has no clock
section``.
