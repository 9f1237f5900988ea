route-11
========

route-11 is a timing closure of release 1.1. This record measures how much
setup each class of endpoint loses between global routing and the routed
layout, on release 1.1 itself, and lists route-10 after global routing by
the same classes.

Margin lost after global routing
--------------------------------

The slack after global routing is an estimate, and the margin that each
class of setup endpoint must keep there is its own loss to the routed
result. ``scripts/endpoint_classes.tcl`` lists every setup endpoint at ss
within a margin (1.0 ns unless ``CLASS_MARGIN`` is set), either on a database
after global routing with the estimate from its routes, or on a routed
database with a SPEF. Each row gives the endpoint's class: the launching and
the capturing unit, and the kind of stage that dominates its worst path,
with the delays that decided it. The unit is the top-level instance, with a
generate block below it kept apart (``u_addr.g_lane``), or ``SRAM`` or
``port``. ``scripts/endpoint_classes.py`` groups the rows and, given two
listings of the same design, gives each class's loss (the slack after
global routing less the routed slack of the same endpoint). You list a
database after global routing, and then a routed one against it, with::

    make endpoint-classes THREADS=3 ODB=$RESULTS/5_1_grt.odb
    make endpoint-classes THREADS=3 ODB=$RESULTS/6_final.odb \
        SPEF=build/signoff/ouzel_bdp/parasitics/ss_100C_1v60.spef \
        BEFORE=build/endpoint_classes/5_1_grt.csv

The kind is the first of these tests that holds on the worst path:

========== ================================================================
Kind       Worst path
========== ================================================================
sram       launched at an SRAM output pin
clock      launch latency less capture latency less the common path
           credit is at least 10% of the data path delay
repeaters  buffers and inverters, including the clock and delay buffers and
           every cell that repair named ``place``, ``rebuffer``, ``split``,
           ``wire`` or ``fanout``, take at least 30% of the data path delay
distance   wires take at least 10% of the data path delay, or the drivers'
           Manhattan distances to the path's next pin add up to 1,500 um
logic      every other path
========== ================================================================

Release 1.1 by class
--------------------

Release 1.1 was listed at three points: after global routing
(``5_1_grt.odb``), routed before the ECO stage (``5_3_fillcell.odb`` with
the ECO stage's extraction before its pass) and final (``6_final.odb`` with
sign-off's extraction at ss). Each later listing also timed the endpoints of
the first, and the first was timed again on the endpoints that only the
final one had, so that every class compares the same endpoints. Each run
took about one minute at 3 threads.

::

    endpoint_classes: read 5_1_grt.odb, 153155 instances
    endpoint_classes: parasitics from the global-route estimate
    endpoint_classes: worst setup slack -0.408 ns at ss
    endpoint_classes: 833 endpoints within 1.0 ns
    endpoint_classes: kinds repeaters 340, clock 169, logic 296, distance 20, sram 15
    endpoint_classes: read 6_final.odb, 528513 instances
    endpoint_classes: parasitics from the SPEF ss_100C_1v60.spef
    endpoint_classes: worst setup slack -1.038 ns at ss
    endpoint_classes: 572 endpoints within 1.0 ns

======================== ============== ================== =========
Setup at ss              Global routing Routed, before ECO Final
======================== ============== ================== =========
worst slack              -0.408 ns      -0.735 ns          -1.038 ns
endpoints below zero     98             61                 25
endpoints within 1.0 ns  833            574                572
======================== ============== ================== =========

The table gives each class by its kind after global routing, with the worst
slack of its endpoints at both ends and the per-endpoint loss (slack after
global routing less final slack). A negative loss is a gain. The last column
is the worst loss up to the routed layout before the ECO stage.

============= =============== ========= ===== ============ ====== ====== ====== ==========
Launch        Capture         Kind      Count Global route Final  Loss   Median Before ECO
============= =============== ========= ===== ============ ====== ====== ====== ==========
u_stream_in   u_addr.g_lane   repeaters 67    -0.222       -1.038 0.816  0.031  0.739
u_addr.g_lane u_addr.g_lane   repeaters 29    0.013        -0.159 0.643  0.195  0.528
u_sched       u_sched         repeaters 60    -0.408       -0.049 0.134  -0.184 0.184
u_addr.g_lane u_addr          repeaters 103   -0.058       -0.043 0.201  -0.056 0.226
u_addr        u_sched         repeaters 43    -0.131       -0.007 0.255  -0.090 0.238
u_addr        u_sched         distance  12    -0.117       0.014  -0.029 -0.132 0.086
u_addr.g_lane u_addr.g_window repeaters 35    0.021        0.080  0.041  -0.079 0.049
u_addr.g_lane u_addr          distance  7     0.044        0.143  -0.099 -0.221 -0.074
SRAM          u_xbar          sram      15    0.245        0.269  0.333  0.096  0.349
g_window      g_window        logic     36    0.026        0.343  -0.147 -0.413 -0.157
g_beam        g_beam          clock     169   -0.376       0.388  -0.449 -0.664 -0.445
g_beam        g_beam          logic     229   -0.192       0.396  -0.373 -0.673 -0.297
port          u_stream_in     repeaters 1     0.692        0.405  0.287  0.287  0.290
g_beam        g_beam          repeaters 2     0.024        0.534  -0.504 -0.507 -0.501
u_addr.g_lane u_addr          logic     29    0.507        0.967  -0.183 -0.412 -0.181
u_addr.g_lane u_addr.g_window distance  1     0.768        0.982  -0.214 -0.214 -0.196
u_addr.g_lane u_addr.g_lane   logic     2     0.969        1.825  -0.827 -0.861 -0.490
============= =============== ========= ===== ============ ====== ====== ====== ==========

The loss is not one figure for the block. The classes whose paths are mostly
repeaters in the address unit lose, up to 0.82 ns on the line-start flag
path (the stream input to the lanes) and 0.64 ns inside the lanes, while
every endpoint of the beams and windows gains at least 0.15 ns, and 0.41 to
0.67 ns at the median. Within a losing class the median
endpoint loses little, and the worst one loses most, so a class's margin
must be taken from its worst loss, not its median.

Cause on the line-start flag path
---------------------------------

The worst final endpoint (``u_addr.g_lane[0].visit_bow[2]``) lost 0.513 ns
to routing and 0.303 ns to the ECO stage:

=========================== ============== ================== =========
Worst path, ns              Global routing Routed, before ECO Final
=========================== ============== ================== =========
startpoint                  column_number  column_number      column_valid
slack                       -0.222         -0.735             -1.038
launch clock latency        6.589          6.743              6.750
capture clock latency       6.023          6.082              6.092
common path credit          0.334          0.336              0.337
clock to Q                  0.780          0.770              1.189
logic cells (17)            5.711          5.770              4.624
repeaters                   4.434 (11)     4.788 (11)         5.665 (13)
wires                       0.246          0.269              0.232
data path                   11.171         11.597             11.710
=========================== ============== ================== =========

Routing cost the data path 0.43 ns, 0.35 ns of it in the repeaters, and the
clock 0.09 ns (launch 0.154 ns later, capture 0.059 ns later). The
repeaters lose because the long nets that they drive carry more capacitance
after extraction than in the estimate, while the short nets carry less.
Over the nets of the 25 final failing paths (539 of 543 with an estimate
above 0.5 fF), sign-off's extraction against the global-route estimate,
both at ss:

============= ===== ========================= ===================
Estimated     Nets  Capacitance, median / 90% Resistance, median
============= ===== ========================= ===================
under 10 fF   316   0.67 / 1.14               0.63
10 to 30 fF   110   1.08 / 1.31               0.86
30 to 60 fF   61    1.15 / 1.33               0.93
above 60 fF   52    1.18 / 1.27               1.00
============= ===== ========================= ===================

On the worst path the long nets that the ECO stage left alone carried 18% to
36% more than their estimate (``_015676_`` 112.5 fF estimated, 153.0 fF
extracted). The layers do not explain the loss. The guides of these nets put
27%, 30%, 32% and 12% of their length on met1 to met4 and the routed wires
28%, 32%, 29% and 10%, and the routed length was 1.03 times the guide's at
the median. The estimate's
capacitance per layer (``flow/layer_rc.tcl``, the platform's figure plus 6%)
is therefore low for nets above about 10 fF and high for short ones.

The ECO stage resized 252 cells and added 65 buffers. On this endpoint it
made the path through ``column_valid`` the worst, by resizing one cell on it
(``_093071_``, ``nand3_1`` to ``nand3_2``) and rerouting the nets at its
pins. The input net ``net25826`` came back 708 um long instead of 237 um
(54 fF to 152 fF, 180 to 801 ohm), so that its ``buf_2`` (``place25828``)
takes 1.00 ns at a slew of 1.19 ns. ``column_valid`` itself was rerouted
from 281 um to 400 um (61 fF to 90 fF), and its clock to Q rose from 0.77
to 1.19 ns. Of the 543 nets, 37 were rerouted by the ECO stage. The nets that
it tears up come back longer in the full layout, so a class whose nets it
touches loses again after routing.

Clock latency moved little on the losing classes (the median launch latency
rose 0.16 ns and the capture latency 0.14 ns on the line-start class). All
400 beam endpoints in the listing are paths from the coefficient registers,
which are clocked by ``axil_clk`` and share no clock path with ``clk``, so
they get no common path credit. They gain because their short nets are
over-estimated and because the coefficient registers' launch latency fell
by 0.27 ns at the median after routing.

route-10 by class
-----------------

route-10's database after global routing (the second global routing, with
the margin taken out of the repair) lists 795 endpoints within 1.0 ns. The
projection subtracts release 1.1's worst loss of the same class and gives
no credit to a class that gained. The line-start flag path now launches at the address unit's own
copy of the stream input's state, so its class takes the loss of the
stream input's class that it replaces.

============= =============== ========= ===== ============ =========== =========
Launch        Capture         Kind      Count Global route Loss on 1.1 Projected
============= =============== ========= ===== ============ =========== =========
SRAM          u_xbar          sram      10    -2.211       0.333       -2.544
g_beam        g_beam          logic     166   -0.540       -0.373      -0.540
g_beam        g_beam          clock     207   -0.292       -0.449      -0.292
u_sched       u_sched         repeaters 35    -0.159       0.134       -0.293
u_addr        u_sched         repeaters 98    -0.100       0.255       -0.355
u_addr        u_sched         logic     1     -0.099       none        -
u_addr.g_lane u_addr          repeaters 77    -0.002       0.201       -0.203
g_window      g_window        logic     36    0.018        -0.147      0.018
u_addr        u_addr.g_lane   repeaters 39    0.034        0.816       -0.782
u_sched       u_sched         logic     2     0.035        none        -
u_addr.g_lane u_addr.g_lane   distance  27    0.041        none        -
u_addr.g_lane u_addr          distance  22    0.133        -0.099      0.133
u_addr.g_lane u_addr.g_lane   repeaters 18    0.147        0.643       -0.496
u_addr.g_lane u_addr.g_window repeaters 23    0.183        0.041       0.142
u_addr.g_lane u_addr.g_window distance  6     0.242        -0.214      0.242
u_addr.g_lane u_addr          logic     20    0.297        -0.183      0.297
u_addr        u_addr.g_lane   distance  1     0.353        0.816       -0.463
u_packer      port            repeaters 1     0.450        none        -
u_core_reset  g_window        repeaters 4     0.620        none        -
port          u_addr          repeaters 2     0.729        none        -
============= =============== ========= ===== ============ =========== =========

If release 1.1's losses hold, route-10 would sign off about -0.8 ns on the
line-start flag path, -0.5 ns inside the lanes and -0.2 to -0.4 ns in and
into the scheduler, besides the one SRAM output net. The beams' overlap
registers keep -0.54 ns without credit, and less if they gain as they did
on release 1.1. Every class of the address unit and the scheduler within
1 ns therefore needs the cause of its loss removed (the estimate's
capacitance on long nets, the ECO stage's reroutes) or a margin of its own
loss after global routing.

SRAM read-data nets
-------------------

The SRAM outputs are met4 pins (0.38 by 1.06 um) on the macro's edge, and
pin access found only planar access points on the macros
(``macroValidPlanarAp 1214``, ``macroValidViaAp 0``). Each bank's top edge
lies 0.8 um into a GCell row (6.9 um), and in route-10's global route every
upward met2 and met4 edge of that row was full across the bank's width, so
the router let each pin on that edge out through one met4 track in its own
GCell column. The ``dout0`` pins face up, 12.2 to 12.9 um apart. After the
tree, 164 of the 384 output buffers (103 of the 192 on ``dout0``) had their
input in a neighbouring column. Bank 5's ``dout0[30]`` lost its column's
track to ``dout0[31]``'s buffer and ran 170 um along the row on met3, and
repair then chained buffers on it. Release 1.1 had four such nets after
global routing (banks 1, 3 and 5, up to 345 um) and kept all four in its
routed layout (up to 106 um). On route-9 the repair had stopped on the same
net while the buffer alone was kept::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_out42339/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net sram_out_net42337

The hook before global routing now places each output buffer in the nearest
row off its bank with its input in its pin's column and fixes it, and the
buffer and the net from the pin to it are kept from every repair from
placement through the ECO stage (repair skips a kept net). A trial on
route-10's database after the tree (2 threads, 47 minutes for the stage)
routed without overflow, with no RSZ-3006, every pin-to-buffer guide within
13.8 um and the setup through the ``dout0`` pins at +0.13 ns; the worst
setup went from -2.21 to -0.52 ns. The same trial found a hold miss of
-1.67 ns from the same cause in another form: legalization moved a clock
delay buffer into the first row above bank 5, whose lower 0.84 um lies in
the blocked GCell row, and its net ran 642 um along the row (2.13 ns). The
tap cell halo above and below the banks is therefore 7.5 um instead of 5, so
the first row starts above that GCell row. ``make sram-read-nets`` lists the
384 nets (length from the pin to the first cell, buffers up to the first
other cell, slew at the first cell) and fails on a repair cell ahead of a
pin's own buffer. It fails on route-10 after global routing (1 net), on
release 1.1 after global routing and routed (4 nets), and on its bad input,
and passes on the trial.

Repair's cells and settings
---------------------------

Two settings of the flow limited what repair could do on the long nets.
The sky130hd platform sets ``MATCH_CELL_FOOTPRINT = 1``, which holds every
resize to cells of the same width. Release 1.1's tree stage repaired setup
with it (its log: ``repair_timing -setup_margin 0 -hold_margin 0.05
-repair_tns 100 -match_cell_footprint -verbose``), and so did the design
repair at placement, so a ``buf_6`` could not become a ``buf_12`` nor an
``inv_8`` an ``inv_16``. On route-9's worst path one ``buf_6`` drove
380 fF in 1.15 ns at ss and nine repeaters took 5.40 ns (run record
route-10, Line-start flag path). The flow now overrides the setting to 0
(the ECO stage's repair never held to it). Second, design and setup repair
took the delay buffers of the cell list as plain buffers. route-10's repair
after global routing began bank 5's chain on ``dout0[30]`` with a
``clkdlybuf4s15_1`` (1.39 ns of slew). ``flow/repair_cells.tcl`` now sets
the ``clkdlybuf4s*``, ``dlygate4sd*`` and ``dlymetal6s*`` cells dont_use
around every design and setup repair (placement, the tree, global routing,
the ECO stage) and lets hold repair alone use them. The tree's trim places
its delay buffers itself and is not affected.

Port buffering in global placement picks the lowest-drive buffer and runs
before that hook. On route-11's database after the tree, 132 input and 27
output port buffers were still ``clkdlybuf4s15_1`` cells (release 1.1: 133
and 98), each 0.4 ns at ss. A hook before global placement now sets the
delay buffers dont_use for that stage, and on route-11's database before
global placement ``buffer_ports`` then took ``buf_1`` for all 333 ports
instead of ``clkdlybuf4s15_1``. That hook came after route-11's placement
and is not in its layout.

Setup repair after the tree had no margin, so it stopped as soon as the
estimate met timing. It now repairs to 0.3 ns, and the slow corner's
estimate takes the platform's wire capacitance plus 18% (plus 6% before),
the middle of the 1.08 to 1.18 times that sign-off's extraction showed over
the estimate on release 1.1's failing nets above 10 fF. The repair after
global routing keeps the flow's margin of zero, since a margin there costs
tens of minutes of incremental routing.

Beams' overlap stage
--------------------

The overlap stage computes the centre less ``k`` times the neighbours' sum
registered in the stage before. The stage before now also registers three
times the sum, and the coefficient register holds each of ``k``'s four
radix-4 digits as a one-hot select of the sum, twice the sum or three times
the sum, loaded at the same ``axil_clk`` edge as ``k`` from the same value.
The stage adds the centre and the four selected multiples in three
carry-save levels and one carry-propagate adder. A coefficient write still
takes effect in the same cycle. Timed on the synthesized netlist at ss with
ideal clocks and no wires:

============================== ========= =========
Overlap registers              route-10  route-11
============================== ========= =========
slack into the registers       +1.308 ns +2.407 ns
arrival                        9.716 ns  8.617 ns
full adders on the worst path  4         2
slack out of the registers     +1.703 ns +1.646 ns
cells of the whole design      78,474    80,938
flops of the whole design      11,358    11,726
============================== ========= =========

Every combination of centre, ``k`` and sum (134,086,656) is simulated
against release 1.1's beam with Verilator by ``make overlap-exhaustive``,
which also applies all 262,144 pairs of neighbour doses at three values of
``k``. None differs, and a copy with one digit broken fails with 33,751,039
mismatches. The comparison was first run outside the repository and is now
part of ``make ci``. ``make lockstep`` against release 1.1's RTL (997421c) passes its
28 cases, and each of its eleven faults, among them a new one that decodes
the digits from the old coefficient, shows a mismatch.

Clock trim
----------

route-10's tree reached 6.69 to 7.20 ns after the trim, with 162 sinks above
its target of 7.068 ns (the arrival that all but the latest 0.5% reach).
Listed driver by driver on route-10's database after the tree, 149 of them
hang on clock gates (81 on ``sdlclkp_2``, 67 on ``sdlclkp_4``), 63 below
the arm's top (the packer's gated words) and 79 below ``axil_clk``'s band
top (the register unit's and the beams' coefficient registers). The gates' delay exceeds a leaf buffer's, and the
largest gate cannot go faster. Before the trim, the banks' port 0 branch
(38 sinks, 6.791 to 7.118 ns) is the latest region, the band's 99.5th
percentile is 6.896 ns, the arm's 6.515 ns and the crown's 6.393 ns, so the
port 0 branch sets every register's insertion.

A trial trim padded to the latest sink itself, took the delay buffers at
their mean delay rather than a tenth above it, aimed the sink chains at
three quarters of what a sink lacked, and then sized each sink driver
within 0.02 ns of the target. On route-10's placement it left 6.710 to
7.301 ns on ``clk`` and 71 sinks more than 0.02 ns after its target of
7.118 ns, a wider spread than route-10's 0.51 ns. The late sinks sat below
padding chains of ``clkbuf_1`` cells that drive a ``clkbuf_16`` tree buffer,
whose delay and output slew run well over the chain's figure, and below a
level-one buffer trimmed to ``clkbuf_1`` ahead of a ``clkbuf_16`` leaf. The
trial did not go in: route-11 keeps route-10's trim, whose spread is the
smaller one measured, and the fix of the port 0 branch and of the chains'
cells is left open.

Run
---

route-11 started as one ``make signoff`` of 08ddfa1 from a clean checkout
with an empty build folder at 10 threads. Synthesis, the floorplan,
placement and the tree ran through, and the stage of global routing stopped
twice in its last hook, where the incremental route after the slew repair
found congestion: first with GRT-0232 (two GCells in the band one track
over, after 54 minutes), then, with the allowance named at the start of the
incremental route only (123de3f), with GRT-0116, since ``global_route``
sets the allowance anew on every call. The third start, with the flow of
7a5a74f at 14 threads, redid global routing from the database after the
tree and routed in detail. Its ECO stage stopped at the start of its first
pass, whose copy of the stage's scripts lacked ``flow/repair_cells.tcl``
(fixed in 5447430), and ``make route`` of 5447430 at 14 threads then ran the
stage again on the same routed database. route-11's layout is therefore not an uninterrupted
``make signoff``, and its placement and tree come from 08ddfa1 (without the
port buffer hook of e39c42a).

=========================== ================== =========================
Figure at ss                route-10           route-11
=========================== ================== =========================
synthesized cells           78,474             80,938
setup after the tree        -0.19 ns           -0.48 ns, TNS -22.14 ns
hold after the tree         +0.05 ns           +0.05 ns
clk after the trim          6.69 to 7.20 ns    6.911 to 7.400 ns
axil_clk after the trim     6.64 to 7.11 ns    6.827 to 7.223 ns
global route overflow       0                  0 (9,034,080 um)
setup after global routing  -2.21 ns           -0.79 ns
hold after global routing   +0.05 ns           -0.43 ns (5 endpoints)
slew / capacitance pins     14 / 1             45 / 1
SRAM read nets, worst       289.8 um, chained  13.8 um, own buffer
=========================== ================== =========================

The tree's insertion rose by about 0.2 ns, since the slow corner's estimate
now carries 11% more wire capacitance, and its spread stayed at 0.49 ns on
``clk`` and 0.57 ns over both clocks. Setup after the tree is worse than
route-10's on the same estimate for the same reason. After global routing
the SRAM outputs are closed as a class: every one of the 384 pins drives
its own buffer within 13.8 um (``make sram-read-nets`` passes), and the
spare read's SRAM cycle keeps -0.114 ns at its worst of nine endpoints,
against +0.368 ns on route-10's other bits. Five endpoints miss hold at ff,
three at SRAM data inputs (-0.16 ns at bank 1's ``din0[23]``) and one at
``u_xbar.spare_word[24]``'s scan input (-0.22 ns).

The endpoint listing after global routing (``make endpoint-classes``),
worst endpoint of each class within 1 ns:

============= =============== ========= ========= ====== ===== =========
Launch        Capture         Kind      Endpoints Worst  Skew  1.1 loss
============= =============== ========= ========= ====== ===== =========
g_beam        g_beam          logic     274       -0.792 0.87  gain
u_addr.g_lane u_addr.g_lane   repeaters 77        -0.560 0.54  0.643
u_sched       u_sched         distance  2         -0.556 0.45  none
u_sched       u_sched         repeaters 55        -0.530 0.57  0.134
u_addr        u_sched         repeaters 66        -0.485 0.19  0.255
u_addr.g_lane u_addr          logic     25        -0.434 0.33  gain
g_window      g_window        logic     52        -0.423 0.17  gain
u_addr        u_addr.g_lane   repeaters 25        -0.360 0.35  0.816
g_beam        g_beam          clock     70        -0.339 1.07  gain
u_addr.g_lane u_addr          repeaters 102       -0.324 0.37  0.201
SRAM          u_xbar          sram      9         -0.114 0.11  0.333
============= =============== ========= ========= ====== ===== =========

Skew is the launch latency less the capture latency less the common path
credit on the worst path, with the derates. No class keeps its margin, and
if release 1.1's losses hold, the address unit's classes miss by 0.8 to
1.2 ns after routing. The worst paths carry 0.2 to 1.1 ns of clock cost,
from the tree's spread and from the 5% derates on a 7 ns insertion below
the paths' common point, which is now the largest share that a fix can
remove. The beams' overlap and gain stages (-0.79 ns, 0.87 ns) launch from
registers late in the tree and capture early. The radix-4 overlap stage did not show its gain in the
placed design. Its worst path moved to the gain stage (``product_low``),
and ``overlap[18]`` still reads -0.74 ns.

Routed
------

Detailed routing ended with no violation after its tenth iteration
(26 minutes at 14 threads), and three rounds of antenna repair left no
antenna net. The ECO stage timed the routed database on its own extraction
(OpenROAD's, with the kit's max and min rules) in both modes before its
first pass::

    eco: pass 0, setup at ss -0.153 ns, TNS -1.14 ns, 13 endpoints; hold at ss -0.434 ns, at ff -0.180 ns;
        shift setup 13.830 ns, hold -0.434 and -0.180 ns; 32 slew and 1 capacitance pins;
        0 routing violations, 0 antenna nets

=========================== =============================== ==========================
Figure at ss                release 1.1, routed before ECO  route-11, routed before ECO
=========================== =============================== ==========================
setup                       -0.735 ns, 61 endpoints         -0.153 ns, 13 endpoints
hold                        met                             -0.434 ns, 4 endpoints
slew / capacitance pins     not recorded                    32 / 1
=========================== =============================== ==========================

Setup now fails at the beams' gain stage (``g_beam[3].u_beam.product_low[23]``,
-0.15 ns), the scheduler's ``candidate_class`` registers (-0.15 to -0.05 ns),
``u_xbar.spare_word[5]`` (-0.10 ns) and two of the lanes' ``visit_bow``
registers (-0.07 ns). Hold fails at three SRAM data inputs (bank 1's
``din0[23]`` -0.43 ns and ``din0[27]`` -0.01 ns, bank 3's ``din0[8]``
-0.10 ns) and at ``u_xbar.spare_word[24]``'s scan input (-0.23 ns); the
repair after global routing left them with RSZ-0064.

Listed against global routing on the same endpoints, every class of
route-11 gained from global routing to the routed layout except two that
lost at most 0.04 ns:

============= =============== ========= ===== ======= ====== ========== ==========
Launch        Capture         Kind      Count Global  Routed Loss worst Loss median
============= =============== ========= ===== ======= ====== ========== ==========
g_beam        g_beam          logic     274   -0.792  -0.154 -0.450     -0.790
u_addr        u_sched         repeaters 66    -0.485  -0.147 -0.105     -0.394
SRAM          u_xbar          sram      9     -0.114  -0.100 0.035      -0.091
u_addr.g_lane u_addr.g_lane   repeaters 77    -0.560  -0.071 -0.138     -0.584
u_sched       u_sched         repeaters 55    -0.530  -0.054 0.039      -0.474
u_addr        u_addr.g_lane   repeaters 25    -0.360  0.047  -0.154     -0.454
g_window      g_window        logic     52    -0.423  0.297  -0.318     -0.615
u_addr.g_lane u_addr          repeaters 102   -0.324  0.309  -0.275     -0.532
g_beam        g_beam          clock     70    -0.339  0.364  -0.326     -0.694
============= =============== ========= ===== ======= ====== ========== ==========

On release 1.1 the address unit's classes lost up to 0.82 ns over the same
span (0.74 ns before its ECO stage). The estimate's 18% capacitance removes
that loss's first cause, and the estimate after global routing is now
pessimistic by 0.1 to 0.8 ns. The figures come from the ECO stage's extraction, not from sign-off's.

ECO stage
---------

The stage's first pass repaired on the extraction of pass 0: repair_design
took the slew pins from 32 to 13 and the capacitance pin to none, two
``buf_16`` cells at drivers left one slew pin, setup repair took setup to
-0.127 ns on its estimate, and hold repair brought hold to +0.051 ns. It
changed 60 cells and tore up 127 more nets. Routed and extracted again::

    eco: pass 1, setup at ss -0.277 ns, TNS -2.78 ns, 23 endpoints; hold at ss 0.226 ns, at ff 0.051 ns;
        shift setup 13.861 ns, hold 0.226 and 0.051 ns; 5 slew and 0 capacitance pins;
        0 routing violations, 0 antenna nets
    eco: pass 1 is worse than pass 0, back to pass 0

=================== =================== =================== ===================
ECO pass            0 (routed)          1 (buffering)       2 (sizing)
=================== =================== =================== ===================
setup at ss         -0.153 ns, 13       -0.277 ns, 23       -0.103 ns, 3
TNS                 -1.14 ns            -2.78 ns            -0.20 ns
hold at ss / ff     -0.434 / -0.180 ns  +0.226 / +0.051 ns  +0.226 / +0.051 ns
slew / capacitance  32 / 1              5 / 0               5 / 0
routing / antennas  0 / 0               0 / 0               0 / 0
=================== =================== =================== ===================

Pass 1 met hold and left 5 slew pins, but lost 0.124 ns of setup below
zero, more than the stage allows, so the stage went back to pass 0 and
started a second pass that sizes alone. Its reroutes cost setup again, as
on release 1.1. The second pass, sizing alone, met hold, left 5 slew pins
and none over capacitance, and took setup to -0.103 ns (3 endpoints, TNS
-0.20 ns), so it became the best pass. The stage was stopped when its third
pass began, and its result was not taken on to the final stage.



The picture shows the cells and macros of the routed database before fill
(``runs/route_11_routed.png``).

Not run
-------

The ECO stage's third and later passes, the final stage, the hand-off views, the whole
``signoff run`` and the own checks of the final layout (scan shift, four-state,
cell list, floorplan check, ``make clock-tree``) did not run on route-11, so
none of its figures is sign-off's. route-11 has no uninterrupted
``make signoff`` and does not replace release 1.1. The class loss of
release 1.1 is measured on that one layout. The kinds' thresholds were not
varied, and the per-net comparison on release 1.1 covers only the nets of
its 25 final failing paths, read with commands outside the repository
(``estimate_parasitics -spef_file`` and the databases' instance lists).
Only ``scripts/endpoint_classes.py`` has a bad input in ``tests/cases``.
