route-13
========

route-13 is route-12's RTL, ports, latency and outline with its clock tree
rebuilt at the cause of route-12's routed spread. It was built beside the
clean run of release 1.2 (run record release 1.2), in a build folder of its
own, from route-12's placement. Figures are midpoints of the early and late
arrival, the basis of ``make clock-tree``, unless a line says otherwise.

The cause of route-12's routed spread
-------------------------------------

``scripts/clock_groups.tcl`` lists every clock sink and every tree node
(clock buffer, delay buffer, clock gate) of one database at one corner,
with the node's delay, output slew and its net's length on each layer;
``scripts/clock_groups.py`` compares the stages. It ran on route-12's
database after the tree (the placement estimate with the wire figures that
the trim used), after global routing (the global routes), routed before the
ECO stage (the stage's own extraction) and final (sign-off's extraction),
at ss and at ff. The whole listings are ``runs/route_13_route12_clock_ss.txt``
and ``runs/route_13_route12_clock_ff.txt``. ``clk`` over all its sinks:

=========================== ================ ================ ================
Figure                      after the trim   global routes    routed (final)
=========================== ================ ================ ================
register mean, ss           6.184            6.029            5.789
span, ss                    5.972 to 6.369   5.758 to 7.170   5.393 to 6.518
                            (0.397)          (1.412)          (1.125)
1st to 99th percentile, ss  0.264            0.752            0.653
span, ff                    2.213 to 2.360   2.137 to 2.623   1.993 to 2.410
                            (0.147)          (0.485)          (0.417)
port registers, ss          -0.159 to +0.151 -0.257 to +1.088 -0.342 to +0.729
port registers over 0.5 ns  0                14               6
=========================== ================ ================ ================

By sink group, the median's offset from the register mean at ss:

=============================== ========== ========== ==========
Group                           trim       global     routed
=============================== ========== ========== ==========
stream input's port registers   -0.031     -0.035     -0.104
(111; latest of them)           (+0.151)   (+1.088)   (+0.729)
scheduler (895)                 +0.023     -0.009     -0.109
arm (2,034)                     +0.028     +0.004     -0.049
crown (389)                     +0.021     -0.024     -0.069
band (7,607)                    -0.016     -0.030     +0.037
banks' port 0 branch (151)      -0.023     +0.387     +0.109
SRAM clock pins (12)            +0.099     +0.294     +0.052
=============================== ========== ========== ==========

The latest sink, ``u_stream_in.column_data[30]``, sits in the row channel
between the lowest and the middle bank row, 100 um from the arm's top, and
its clock ran from that top up to the upper row channel and back down twice
(the tool's lines, at ss, delay and slew in ns, length on met1/met2/met3/met4
in um)::

    node            after the trim           global routes                    routed
    clk_tree_1353   0.384 0.239              0.436 0.513  166/393/814/276     0.405 0.382  204/437/518/44
    clk_tree_1337   0.583 0.438              0.882 0.634  255/504/883/221     0.766 0.579  195/491/882/209
    clk_tree_1336   0.538 0.264              0.738 0.435    0/0/656/566       0.641 0.388   51/367/584/154
    sink arrival    6.166                    7.117                            6.518

``clk_tree_net_1337`` spans 892 um; it routed 1,777 um, and a fresh global
route of the same database gave it 3,208 um. The arm's tree had been built
over both row channels at once, with each node at the centre of its
children, so its nets crossed the middle bank row, which routing can only go
round. On a fresh global route of route-12's tree, 15 upper clock nets of
more than 200 um span ran over 1.5 times their span and 5 over twice; the
banks' port 0 branch, one tree over all three rows, was among them
(``clk_bank_top`` 306/483/234/0 um routed, ``clk_tree_net_1535``).

The earliest sink, ``u_sched.source[105]``, hangs under long upper nets on
met3 and met4 (``clk_tree_1407`` 499/384 um, ``clk_tree_1397`` 724 um of met3),
each of which routed 10 to 15% faster than its estimate. Fitted by
``scripts/clock_wire_rc.py`` on all 1,185 upper clock nets of 20 um or more
against sign-off's extraction, those nets run 49% on met3, 36% on met4 and
14% on met1 and met2, at 0.206 and 0.201 fF and 0.256 and 0.265 ohm per um
at ss (0.171 fF, 0.151 and 0.160 ohm at ff). The estimate took every clock
wire at met3's resistance with the signal nets' 18% more capacitance,
0.254 fF and 0.232 ohm per um: 23% high in capacitance and 10% low in
resistance. The global-route estimate takes each layer's signal figures,
which put met3 about 20% high and met4 about 13% low in capacitance, so the
met4 legs routed later and the met3 legs earlier than it said.

No clock cell changed after the trim: the listing finds the same 7,154 tree
nodes with the same masters after the tree and in the final database, so
the ECO stage sized no clock driver on route-12. Against the routed
offsets, the placement estimate's offsets after the trim leave a residual of
0.144 ns (standard deviation; correlation 0.42), the global routes' 0.121 ns
(correlation 0.66).

route-12's spread therefore came from three causes: the arm's tree and the
port 0 branch crossing bank rows, which routing detours; clock wire figures
23% high in capacitance, which made the long met3 legs look slow, so that
the trim delayed everything else against them; and the per-layer figures
of the global-route estimate.

The fix at those causes
-----------------------

Four changes, each at one of the causes above (commits aa759c4, 616677b,
a058cef and f192f7f):

- The arm's tree is split by the row channels between the bank rows. Each
  channel takes the arm's sinks nearest to it, in the channel and beside
  the banks above and below, and its tree hangs on a chain that runs up the
  channel right of the bank column, with a buffer at the corner, and then
  along the row (``flow/pre_cts.tcl``). The crown's chain gets the same
  corner buffer.
- The banks' port 0 branch is split by the lines that its drivers sit on:
  the lowest row's bottom edge, the two row channels (each row's port 0
  clock pin, writers and output word lie along the edge above it) and the
  top row's top edge. Each line's tree hangs on the chain up the gap where
  the chain passes the line, through a chain along the line.
- The trim's estimate takes the fitted clock wire figures
  (``flow/clock_rc.tcl``).
- The hook after global routing trims again on the global routes
  (``flow/grt_trim.tcl``), with the clock nets' fitted layer figures
  (``flow/clock_layer_rc.tcl``), and then runs the slew repair, a setup
  repair and the hold repair at both corners before the SRAM input pads
  and the last incremental route. The pads are built in the database, so a
  placement estimate then clears the estimator's record of the edited
  nets: without it, the next repair stopped on EST-0104 in a dry run on
  route-13's first tree, and with it the same session repaired.

On a fresh global route of route-13's first tree (arm split, port 0 branch
still one tree), 9 upper clock nets of more than 200 um span ran over 1.5
times their span and 1 over twice, against 15 and 5 on route-12's tree;
the upper nets' share on met1 and met2 fell from 7.2% to 4.3%. The
remaining detours were the port 0 branch's (``clk_tree_net_1535`` 2.63
times its span), which the split by lines then addressed.

After the tree
--------------

On the placement estimate after the trim, with the tree's own wire
figures, at ss (route-12's tree on its own estimate for comparison):

=============================== =================== ===================
Figure                          route-12            route-13
=============================== =================== ===================
``clk`` span, midpoint, ss      5.972 to 6.369      5.614 to 5.959
                                (0.397)             (0.345)
1st to 99th percentile          0.264               0.271
``clk`` span, ff                0.147               0.156
port registers, ss              -0.159 to +0.151    -0.159 to +0.124
trim's late arrivals, ss        6.271 to 6.680      5.895 to 6.257
delay buffers of the trim       1,007               762
setup / hold after the repair   +0.18 / +0.05       +0.22 / +0.05
=============================== =================== ===================

After global routing
--------------------

The global routing stage of f403e36's tree and a058cef's hook ran under
``make route`` at 4 threads to its end (1 h 03 min, 0 overflow, 9.24 m of
wire; log lines below). Its trim on global routes made the tree worse at
its ends::

    post_grt: routed globally clk 10169 sinks, arrival 6.046 / 6.135 / 6.256 / 6.798 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 6.666 ns with 907 delay buffers
    post_grt: pass 2 padded to 6.666 ns with 205 delay buffers
    post_grt: trimmed clk 10169 sinks, arrival 6.432 / 6.553 / 6.731 / 7.578 ns (min, 5%, median, max)
    post_grt: 38 pins over the slew limit, 1 over the capacitance limit
    worst slack max -0.10
    worst slack min 0.05

The antenna diodes that the flow's antenna repair puts on the tree's nets
counted as early sinks: one pad drove two diodes 908 um apart with 1.1 ns
of slew, and the latest sink hung 0.70 ns below a level-one buffer whose
net ran to such a pad. The median rose 0.475 ns where the figures asked
0.41 ns. The stage was stopped in detailed routing. The trim now counts
only register, latch and macro clock pins, takes its delay figures 15%
higher, and takes out any pad that legalization moved more than 20 um
(``flow/grt_trim.tcl``, f192f7f). Tried alone on that stage's database with
its pads taken out and the nets routed afresh::

    post_grt: routed globally clk 10169 sinks, arrival 6.035 / 6.131 / 6.260 / 7.031 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 6.940 ns with 621 delay buffers, 0 taken out again after legalization moved them
    post_grt: pass 2 padded to 6.940 ns with 851 delay buffers, 0 taken out again after legalization moved them
    post_grt: trimmed clk 10169 sinks, arrival 6.668 / 6.743 / 6.854 / 7.044 ns (min, 5%, median, max)

with no clock pin over the slew limit. On the midpoint basis:

=============================== ================ ================ ================ ================
Figure                          route-12         route-13, first  route-13, pads   same, trimmed
                                                 trim             out, no trim     again (f192f7f)
=============================== ================ ================ ================ ================
``clk`` span, ss                5.758 to 7.170   6.268 to 7.380   5.922 to 6.812   6.479 to 6.950
                                (1.412)          (1.112)          (0.890)          (0.472)
1st to 99th percentile, ss      0.752            0.470            0.664            0.351
``clk`` span, ff                0.485            0.379            0.349            0.192
port registers, ss              -0.257 to +1.088 -0.343 to +0.186 -0.280 to +0.258 -0.260 to +0.148
port registers over 0.3 ns      14               3                0                0
=============================== ================ ================ ================ ================

Without the trim the banks' port 0 lines came 0.48 to 0.58 ns after the
mean on the global routes: the chain from the node over the region tops to
the gap (``clk_tree_1546``) ran 1,939 um for a 775 um span, 835 um of it on
met1, in the congested row under the banks, which the router's clock layers
(met3 and met4) do not prevent.

route-13's global routing stage under make
------------------------------------------

The global routing stage of f192f7f ran under ``make route`` at 4 threads
from the tree of 616677b (the same tree inputs) to its end: 1 h 06 min, 0
overflow, 9.24 m of wire. The hook's lines::

    post_grt: routed globally clk 10169 sinks, arrival 6.046 / 6.135 / 6.256 / 6.798 ns (min, 5%, median, max)
    post_grt: pass 1 padded to 6.666 ns with 653 delay buffers, 0 taken out again after legalization moved them
    post_grt: pass 2 padded to 6.666 ns with 492 delay buffers, 0 taken out again after legalization moved them
    post_grt: trimmed clk 10169 sinks, arrival 6.380 / 6.449 / 6.591 / 6.853 ns (min, 5%, median, max)
    post_grt: trimmed axil_clk 1757 sinks, arrival 6.427 / 6.499 / 6.623 / 6.749 ns (min, 5%, median, max)
    post_grt: 52 pins over the slew limit, 1 over the capacitance limit
    post_grt: 0 SRAM inputs padded, 0 left short, 0 congested GCells after the hold repair
    post_grt: 70 pins over the slew limit, 1 over the capacitance limit
    worst slack max -0.09
    worst slack min 0.04

None of the 70 slew pins is on a clock net (listed on the stage's
database); they are signal nets, which the ECO stage repairs. On the
midpoint basis, with the flow's layer figures, against the aims:

=============================== ================ ================ ==============
Figure                          route-12         route-13         aim
=============================== ================ ================ ==============
``clk`` spread, ss              1.412            0.520            about 0.35
(span)                          (5.758 to 7.170) (6.222 to 6.742)
1st to 99th percentile, ss      0.752            0.355
port registers from the mean,   -0.257 to +1.088 -0.266 to +0.165 within 0.3
ss                              (14 over 0.5)    (0 over 0.3)
``clk`` spread, ff              0.485            0.199            about 0.2
latest sink, ss                 7.170            6.742            6.8 routed
=============================== ================ ================ ==============

The port registers and the ff spread meet their aims; the ss spread misses
by 0.17 ns at its ends (0.355 between the 1st and 99th percentile). Timed
one corner a session (``scripts/stage_timing.tcl``) on the same basis:

=================== ================================ ================================
Mode and corner     route-12 after global routing    route-13 after global routing
=================== ================================ ================================
func, ss            setup -0.204, hold +0.136        setup -0.087, hold +0.339
func, ff            setup +3.319, hold +0.052        setup +3.351, hold +0.035
shift, ss           setup +13.654, hold +0.136       setup +13.771, hold +0.339
shift, ff           setup +17.643, hold +0.052       setup +17.690, hold +0.035
=================== ================================ ================================

After the tree, on the placement estimate, both hold +0.049 to +0.050 ns at
ff and +0.245 to +0.271 ns at ss in both modes, and setup +0.177 (route-12)
and +0.220 ns (route-13) at ss.

Endpoint classes
----------------

``make endpoint-classes`` on route-13's database after global routing,
timing route-12's listed endpoints as well (margin 1 ns; the loss is
route-12's slack less route-13's):

=============== =============== ========= ========= ============ =========== ===========
Launch          Capture         Kind      Endpoints Worst before Worst after Loss, median
=============== =============== ========= ========= ============ =========== ===========
g_beam          g_beam          logic     74        -0.204       -0.087      -0.147
u_addr          u_sched         logic     1         +0.179       -0.038      +0.217
u_addr          u_sched         repeaters 93        -0.116       -0.033      -0.038
u_sched         u_sched         repeaters 25        -0.035       -0.020      -0.086
u_addr.g_lane   u_addr          repeaters 107       +0.007       -0.010      +0.118
g_beam          g_beam          clock     175       -0.151       +0.017      -0.213
u_addr          u_addr.g_lane   repeaters 31        +0.316       +0.103      +0.172
u_addr.g_lane   u_addr.g_window repeaters 24        +0.221       +0.189      +0.132
port            u_addr          repeaters 6         +0.047       +0.335      -0.277
SRAM            u_xbar          sram      1         +0.939       +1.090      -0.151
=============== =============== ========= ========= ============ =========== ===========

The balanced tree took back the skew that the scheduler's capture had been
given by accident: the one ``u_addr`` to ``u_sched`` logic endpoint lost
0.217 ns, to -0.038 ns, and the address lanes into ``u_addr`` lost 0.118 ns
at the median. No class is short by more than 0.087 ns after global
routing, against 0.204 ns on route-12, and route-12's routed layout gained
0.52 ns from global routing to its ECO stage; the listing after route-13's
ECO stage decides whether a class needs an RTL change. The spare read's
SRAM cycle gained 0.151 ns (+1.090 ns).

Routing
-------

route-13's detailed routing started under ``make route`` at 4 threads right
after its global routing stage, beside release 1.2's sign-off. It had not
ended when this record was landed, so its routed tree, its ECO stage, the
sign-off subset and ``make clock-tree`` on it are not known yet. Its
global routing stage has run under make to its end with every new step of
the hook (review row R85), and on the global routes it beats route-12 in
every clock figure above and in setup, so the next session starts route-13's
clean ``make signoff`` from main's head.

That detailed routing stopped with the session, unended. Route-13 was then
routed, through its ECO stage and sign-off, by the release 1.3 attempt's
clean ``make signoff`` of e1796f5 (``runs/release_1_3_attempt.rst``), whose
global routing stage repeated the figures above. Against the aims of the
section on the fix, routed and on sign-off's extraction:

=============================== ================ ================ ==============
Figure                          release 1.2      route-13 routed  aim
=============================== ================ ================ ==============
``make clock-tree``, clk, ss    1.125            0.703            0.5
``make clock-tree``, clk, ff    0.417            0.239            0.25
port registers from the mean    0.729 ss,        0.372 ss,        0.5
                                0.291 ff         0.114 ff
clock pins over 150 ps at tt    0 (148.77 ps)    0 (147.11 ps)    0
=============================== ================ ================ ==============

The port registers, the clock pins and the ff tree meet their aims; the ss
tree misses by 0.203 ns.

Files
-----

``runs/route_13_route12_clock_ss.txt`` and ``..._ff.txt`` are written by
``scripts/clock_groups.py`` from the tables of ``scripts/clock_groups.tcl``
on route-12's databases after the tree, after global routing, routed before
the ECO stage and final.
