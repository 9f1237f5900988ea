route-14: the clk tree's power and its skew at ss
================================================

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
