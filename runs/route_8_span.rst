route-8: the bank read cycle stage by stage
===========================================

The requirements give the path from a bank read register to a window one
clock cycle. On route-8 its spare bus paths are the worst setup paths
after the lane's bow lookup, at -1.864 ns against the layout's -1.911 ns.
This record takes the worst spare bus path and the worst port 1 path
apart stage by stage on the routed layout, and follows the clock latencies
of the cycle's 20 worst paths from the tree to the routed layout.

Every figure is at ss, 1.60 V, 100 C in the ``func`` mode, with propagated
clocks, 5% OCV and ``constraints/func.sdc``. The routed layout
(``5_3_fillcell.odb``) is timed with the slow corner's extraction of the
routed database (``5_4_eco_before_slow.spef``), whose worst setup slack of
-1.911 ns is the same as sign-off's. The earlier databases take the flow's
layer parasitics (``flow/layer_rc.tcl``), with the placement estimate
after the tree (``4_cts.odb``) and the global-route estimate after global
routing (``5_1_grt.odb``). No path here passes an SRAM, so no figure rests
on the typical-only SRAM view.

Running the listing
-------------------

You run all three layouts with::

   PATH_RESULTS=<route-8 flow results> scripts/path_stages.sh

The routed layout is timed first. The start and end registers of its 20
worst paths of the cycle go to ``build/path_stages/routed.pairs``, and the
same registers are then timed on ``5_1_grt.odb`` and ``4_cts.odb``. Each
layout is one OpenROAD session of ``scripts/path_stages.tcl``, which takes
the database from ``PATH_ODB``, an optional SPEF from ``PATH_SPEF``, the
pairs from ``PATH_PAIRS`` and the output file from ``PATH_OUT``. You can
run it alone on a later layout::

   PATH_ODB=<results>/5_3_fillcell.odb PATH_SPEF=<results>/5_4_eco_before_slow.spef \
   PATH_OUT=build/path_stages/routed.rst openroad -no_init -exit -threads 2 scripts/path_stages.tcl

The three sessions took 3 min 11 s at two threads. The script reports as
it runs::

   path_stages: parasitics from the SPEF 5_4_eco_before_slow.spef
   path_stages: worst setup slack -1.911 ns
   path_stages: 198 spare bus, 192 port 1 and 3568 window registers
   path_stages: worst spare bus path, slack -1.864 ns, data path 12.147 ns, launch 7.373 ns, capture 6.488 ns
   path_stages: worst port 1 path, slack 2.997 ns, data path 7.451 ns, launch 7.559 ns, capture 6.526 ns
   path_stages: 20 worst, slack -1.864 to -0.626 ns, launch 7.373 to 7.776 ns, capture 6.440 to 6.752 ns
   path_stages: worst spare bus path gains 1.010 ns without derates, computed 1.011 ns

The tables below are taken from its output. Times are in ns, lengths in
um and loads in fF.

Worst spare bus path
--------------------

The worst path of the cycle runs from bank 2's spare select
(``u_xbar.g_bank[2].spare_select``) to the word register
``g_window[17].u_window.g_slot[1].word[17]`` at the band's right end. Each
row is one driver and the net that it drives. The lengths by layer are the
net's routed wires in the database, and the Manhattan distance runs from
the driver's pin to the path's next pin. The wire delay is the timer's
delay along the net, while the wire's capacitance shows in the driver's
cell delay. The location is that of the driver's output pin.

== ===================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== ==========
#  Instance                              Cell      Drive Fanout met1 met2 met3 met4 Manhattan Cell  Wire  Slew out Slew in Load  Location
== ===================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== ==========
0  u_xbar.g_bank[2].spare_select$_DFF_P_ sdfxtp_4  4     17     70   32   0    0    47        0.890 0.006 0.165    0.166   59.0  865, 1484
1  place40028                            buf_4     4     17     48   31   6    0    23        0.419 0.006 0.163    0.163   64.6  827, 1492
2  _075186_                              nand2_1   1     1      16   0    0    0    16        0.242 0.000 0.200    0.200   12.5  828, 1514
3  _075188_                              nand3_4   4     1      127  15   0    0    144       0.265 0.005 0.213    0.213   25.7  843, 1514
4  wire48540                             clkbuf_8  8     1      307  4    0    0    309       0.395 0.029 0.141    0.150   64.4  974, 1530
5  wire48539                             buf_16    16    1      44   138  264  0    357       0.330 0.018 0.106    0.111   97.6  1288, 1530
6  wire48538                             buf_8     8     1      72   79   55   305  400       0.332 0.020 0.143    0.145   105.9 1511, 1666
7  wire48537                             buf_8     8     1      34   22   236  0    281       0.320 0.010 0.102    0.103   67.8  1497, 2050
8  wire48536                             buf_8     8     2      1    86   309  0    395       0.290 0.010 0.088    0.089   55.0  1232, 2063
9  place34119                            buf_4     4     1      17   3    0    0    20        0.270 0.010 0.060    0.060   12.1  926, 1976
10 _075189_                              a21oi_4   4     1      0    29   0    0    30        0.180 0.010 0.160    0.160   6.5   944, 1979
11 place33091                            buf_2     2     1      0    9    0    0    9         0.240 0.000 0.071    0.071   6.4   945, 2009
12 place33090                            buf_6     6     1      29   242  272  286  520       0.540 0.060 0.559    0.569   180.0 946, 2017
13 _075193_                              nand3_4   4     1      66   26   0    0    96        0.390 0.000 0.248    0.248   22.6  944, 2537
14 wire46541                             buf_8     8     1      92   315  0    0    402       0.370 0.020 0.101    0.112   66.7  877, 2563
15 wire46540                             buf_8     8     1      0    220  161  0    382       0.300 0.030 0.103    0.112   68.3  794, 2248
16 place31918                            buf_4     4     1      53   6    0    0    59        0.300 0.000 0.068    0.068   16.1  957, 2028
17 place31917                            buf_12    12    1      388  122  141  0    648       0.280 0.080 0.135    0.204   142.1 1014, 2022
18 wire46505                             buf_16    16    1      0    14   536  494  1033      0.430 0.050 0.208    0.221   241.1 1550, 1905
19 place31916                            clkbuf_16 16    1      0    2    815  373  1191      0.500 0.050 0.251    0.264   230.8 1019, 1408
20 wire46493                             buf_16    16    1      24   6    207  476  711       0.430 0.020 0.166    0.172   174.5 1840, 1032
21 wire46492                             buf_16    16    3      261  342  325  35   546       0.370 0.130 0.188    0.309   228.1 1616, 551
22 place31915                            buf_12    12    4      55   81   362  37   435       0.430 0.030 0.141    0.151   141.7 1261, 739
23 place31914                            buf_4     4     3      41   93   149  0    154       0.430 0.010 0.182    0.182   73.8  1676, 717
24 place31913                            buf_2     2     4      47   11   6    0    12        0.370 0.000 0.117    0.117   21.7  1828, 719
25 _075624_                              nand2_1   1     1      1    0    0    0    2         0.180 0.000 0.155    0.155   9.0   1824, 728
26 _075632_                              nand4_4   4     1      25   20   117  201  155       0.710 0.010 0.797    0.797   86.1  1820, 727
27 wire43531                             buf_6     6     1      18   43   229  0    285       0.620 0.010 0.128    0.128   66.0  1961, 711
28 place30488                            buf_4     4     1      4    5    0    0    10        0.270 0.000 0.041    0.041   3.3   2209, 673
29 place30487                            buf_2     2     1      6    59   259  0    326       0.420 0.010 0.260    0.260   57.4  2214, 668
== ===================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== ==========

The SRAMs stand in three rows of two at the left of the die, with their
rows at y 964 to 1381, 1537 to 1953 and 2110 to 2526 um and the two
columns at x 70 to 753 and 814 to 1497 um. The select register is placed
in the channel between the lower two rows. The OR of the six banks' spare
words is a chain in bank order. Banks 0 to 2 join at the NAND3 beside the
select (843, 1514), bank 3 at the a21oi in the channel above bank 3
(944, 1979), and banks 4 and 5 at the NAND3 at (944, 2537), above the top
row. The path goes round bank 3's right edge to reach that channel, so the
finished word leaves for the band from the top of the column. It comes
back down through the gap between banks 4 and 5, passes the column's right
edge twice more, and meets the final NAND4 at (1820, 727) before it runs
east to window 17. Besides the launch register, six of its 29 drivers are
logic. The other 23 are repeaters, and they take 8.66 of the 12.15 ns.

Where the cycle goes
--------------------

The two paths side by side, with the OCV share that the 5% derate takes
(late on the launch clock and the data, early on the capture clock):

=============================== ========= ======
Item                            Spare bus Port 1
=============================== ========= ======
Launch clock latency            7.373     7.559
Clock to Q                      0.890     0.986
Logic cells (6 and 4)           1.967     0.930
Repeaters (23 and 12)           8.656     5.260
Wires                           0.634     0.275
Data path                       12.147    7.451
Capture clock latency           6.488     6.526
Skew (capture less launch)      -0.885    -1.033
Setup time                      0.509     0.340
Uncertainty                     0.353     0.346
Common path credit              0.260     0.406
OCV, late on the data path      0.578     0.355
OCV, late on the launch clock   0.351     0.360
OCV, early on the capture clock 0.341     0.343
OCV less the common path credit 1.011     0.652
Slack                           -1.864    2.997
Routed length (um)              10559     4712
Manhattan, driver to load (um)  8997      4305
Manhattan, start to end (um)    2491      2469
=============================== ========= ======

Against the 11.764 ns period, the spare bus path spends 0.89 ns in the
launch register, 1.97 ns in six gates, 8.66 ns in 23 repeaters and
0.63 ns in wire delay. That is 12.15 ns from the launch edge, or 11.26 ns
after the register's output. On the global-route estimate the same path
reads 12.24 and 11.18 ns, the 11.2 ns of route-8's record. The capture
clock arrives 0.885 ns before the launch clock, and setup (0.51 ns) and
uncertainty (0.35 ns) take the rest, less the 0.26 ns credit for the
common clock path.

The derate takes 0.578 ns on the data path, 0.351 ns on the launch clock
and 0.341 ns on the capture clock, 1.270 ns in all, and the common path
credit returns 0.260 ns of it. Timed again with every derate at 1, the
same path gains 1.010 ns (computed 1.011 ns) and still misses by 0.854 ns.
Of the 0.885 ns of skew, 0.692 ns is the derate on the insertion below
the common point (``clk_tree_1593``, at 2.47 to 2.73 ns), and the two
branches themselves differ by 0.19 ns.

Detours
-------

Driver to load, the spare bus path's stages add up to 9.00 mm, and its
nets hold 10.56 mm of routed wire. A straight line from the select
register to window 17's word is 2.49 mm. Repeaters and wire cost the path
1.03 ns for each mm of stage distance, so the 6.5 mm beyond the straight
line take about 6.7 ns, and the straight line itself about 2.6 ns. The
same registers on the three layouts:

============================ ============== ========= ========== ======
Layout                       Stage distance Repeaters Data path  Slack
============================ ============== ========= ========== ======
Straight line                2.49 mm        -         -          -
After the tree (placement)   4.69 mm        14        8.553      1.932
After global routing         9.00 mm        23        12.237     -1.868
Routed (SPEF)                9.00 mm        23        12.147     -1.864
============================ ============== ========= ========== ======

The first 2.2 mm come from the OR chain, which ends above the top bank
row, so bank 2's term climbs the column and the finished word comes back
down. The other 4.3 mm appeared at global routing. After the tree, the
placement estimate timed four stretches of the path as straight lines
over banks 3, 5 and 1, where met1 to met4 are blocked. Global
routing took them around the bank column's right edge and through the gap
between banks 4 and 5, and the repair after global routing put nine more
repeaters on them (Manhattan distance in um, stage by stage):

============================= ========== ============ ======================================
Stretch                       After tree Global route Route after global routing
============================= ========== ============ ======================================
``_075188_`` to ``_075189_``  563        1,906        around bank 3's right edge (x 1511)
``_075193_`` to place31918    520        880          through the gap between banks 4 and 5
place31917 to place31916      615        1,681        around bank 3's right edge (x 1550)
place31916 to place31915      908        2,448        around bank 1's right edge (x 1840)
============================= ========== ============ ======================================

So the data path grew by 3.7 ns between the tree and global routing, and
the path went from +1.93 to -1.87 ns. The router then followed the global
route. The path's nets hold 10.55 mm of guide and 10.56 mm of routed wire,
and the routed data path is 0.09 ns shorter than its estimate.

Clock paths of the spare bus path
---------------------------------

Launch, to the spare select register:

================== =============== ======= ===== ===== ==========
Driver             Cell            Arrival Slew  Load  Location
================== =============== ======= ===== ===== ==========
clk (port)         ouzel_bdp       0.000   0.100 10.6  0, 240
clk_root_buffer    clkbuf_16       0.400   0.156 85.4  27, 238
clk_trunk_buffer_1 clkbuf_16       0.775   0.175 98.5  426, 241
clk_trunk_buffer_2 clkbuf_16       1.161   0.175 98.7  827, 238
clk_trunk_buffer_3 clkbuf_16       1.534   0.158 86.5  1231, 241
clk_trunk_buffer_4 clkbuf_16       1.908   0.172 96.2  1339, 529
clk_trunk_buffer_5 clkbuf_16       2.190   0.060 14.3  1340, 932
clk_tree_1593      clkbuf_16       2.734   0.504 327.7 1341, 956
clk_tree_1592      clkbuf_16       3.355   0.208 119.9 1357, 1416
clk_arm_top        clkbuf_16       3.967   0.491 317.4 1507, 1718
clk_tree_1586      clkbuf_16       4.504   0.116 53.2  1166, 1530
clk_tree_1306      clkbuf_16       4.891   0.216 128.7 959, 1530
clk_tree_1303      clkbuf_16       5.231   0.095 40.3  805, 1631
clk_tree_1257      clkbuf_16       5.551   0.149 80.4  779, 1734
clk_tree_1255      clkbuf_16       5.861   0.096 42.2  805, 1614
clk_tree_1247      clkbuf_16       6.128   0.080 29.7  896, 1508
clock_delay_172    clkdlybuf4s15_1 6.533   0.135 8.0   891, 1492
clk_tree_1245      clkbuf_16       6.770   0.046 3.9   897, 1492
clk_tree_1025      clkbuf_1        7.041   0.236 11.9  894, 1484
clk_leaf_856       clkbuf_1        7.373   0.206 10.2  874, 1484
================== =============== ======= ===== ===== ==========

Capture, to window 17's word register:

==================================================== =============== ======= ===== ===== =========
Driver                                               Cell            Arrival Slew  Load  Location
==================================================== =============== ======= ===== ===== =========
clk (port)                                           ouzel_bdp       0.000   0.100 10.6  0, 240
clk_root_buffer                                      clkbuf_16       0.362   0.156 85.4  27, 238
clk_trunk_buffer_1                                   clkbuf_16       0.701   0.175 98.5  426, 241
clk_trunk_buffer_2                                   clkbuf_16       1.050   0.175 98.7  827, 238
clk_trunk_buffer_3                                   clkbuf_16       1.388   0.158 86.5  1231, 241
clk_trunk_buffer_4                                   clkbuf_16       1.726   0.172 96.2  1339, 529
clk_trunk_buffer_5                                   clkbuf_16       1.982   0.060 14.3  1340, 932
clk_tree_1593                                        clkbuf_16       2.473   0.504 327.7 1341, 956
clk_tree_1591                                        clkbuf_16       2.936   0.147 76.3  1321, 815
clock_delay_1                                        clkdlybuf4s15_1 3.345   0.148 8.8   1300, 516
clk_band_top                                         clkbuf_16       3.855   0.438 283.9 1302, 513
clk_tree_1004                                        clkbuf_16       4.307   0.166 90.4  1774, 507
clk_tree_1000                                        clkbuf_16       4.682   0.213 126.3 2245, 496
clk_tree_999                                         clkbuf_16       4.989   0.097 42.3  2329, 605
clk_tree_995                                         clkbuf_16       5.340   0.230 138.2 2415, 714
clk_tree_984                                         clkbuf_16       5.685   0.138 72.6  2502, 619
clk_tree_983                                         clkbuf_16       5.931   0.071 23.0  2520, 665
clk_tree_628                                         clkbuf_2        6.181   0.165 18.3  2509, 630
g_window[17].u_window.g_slot[1].u_load_gate.u_cell_1 sdlclkp_1       6.488   0.141 7.7   2496, 611
==================================================== =============== ======= ===== ===== =========

The two paths share the trunk up to ``clk_tree_1593`` at (1341, 956).
The launch path then climbs to ``clk_arm_top`` and runs through the arm
tree's levels, with one delay cell (``clock_delay_172``, 0.41 ns), to a
``clkbuf_1`` leaf at 7.373 ns. The capture path passes ``clock_delay_1``
to ``clk_band_top`` and runs east along the band to window 17's clock gate
at 6.488 ns. Arrivals are late on the launch path and early on the capture
path, so the same trunk buffers read 0.04 to 0.26 ns apart.

Worst port 1 path
-----------------

== ====================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== =========
#  Instance                               Cell      Drive Fanout met1 met2 met3 met4 Manhattan Cell  Wire  Slew out Slew in Load  Location
== ====================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== =========
0  g_bank[4].u_bank.read_data[18]$_DFF_P_ sdfxtp_4  4     5      62   127  11   0    127       0.986 0.013 0.290    0.291   60.8  448, 768
1  load_slew46995                         buf_16    16    3      116  288  3    0    370       0.349 0.036 0.166    0.178   93.9  438, 657
2  wire46993                              buf_12    12    1      0    3    266  271  541       0.366 0.014 0.232    0.233   124.2 352, 377
3  wire46992                              buf_8     8     2      40   82   306  14   433       0.409 0.032 0.284    0.288   109.7 621, 102
4  wire46991                              clkbuf_16 16    1      0    5    290  244  540       0.446 0.010 0.203    0.204   118.0 975, 186
5  wire46990                              buf_8     8     1      91   208  200  42   495       0.410 0.050 0.310    0.320   120.4 1270, 434
6  place37819                             buf_4     4     1      40   0    0    0    39        0.330 0.000 0.073    0.073   10.4  1015, 673
7  place37818                             buf_4     4     1      15   0    0    0    14        0.190 0.000 0.050    0.050   5.0   1055, 673
8  place37817                             buf_4     4     3      71   105  427  0    492       0.680 0.030 0.714    0.717   165.0 1071, 673
9  place37816                             buf_4     4     2      31   43   148  29   176       0.660 0.020 0.301    0.301   66.0  1558, 668
10 _075181_                               nand2_1   1     1      0    2    0    0    3         0.180 0.000 0.123    0.123   2.4   1735, 668
11 _075182_                               o21ai_1   1     1      4    3    0    0    6         0.210 0.000 0.256    0.256   6.1   1735, 665
12 _075183_                               a21oi_2   2     1      0    23   0    0    24        0.130 0.000 0.117    0.117   5.8   1737, 663
13 place33092                             buf_2     2     1      12   55   198  0    210       0.510 0.020 0.325    0.325   74.4  1740, 641
14 _075184_                               nand2_4   4     2      28   18   162  101  308       0.410 0.010 0.309    0.309   61.7  1950, 640
15 place30553                             buf_4     4     1      220  5    16   0    241       0.420 0.020 0.200    0.201   42.3  2140, 521
16 place30552                             buf_2     2     1      216  70   0    0    287       0.490 0.020 0.379    0.380   48.7  2377, 516
== ====================================== ========= ===== ====== ==== ==== ==== ==== ========= ===== ===== ======== ======= ===== =========

The worst port 1 path starts at bank 4's read register
``g_bank[4].u_bank.read_data[18]`` at (448, 768), below the lowest bank
row, and ends at ``g_window[17].u_window.g_slot[0].word[18]``. It has
2.997 ns of slack. Twelve repeaters take 5.26 of its 7.45 ns. Its stages
add up to 4.31 mm against 2.47 mm in a straight line, because the path
drops to y 102 near the die's bottom edge before it turns east. The read
register's clock gate is on the band tree's west branch at 7.559 ns and
window 17's gate at 6.526 ns, so the capture clock arrives 1.03 ns ahead,
of which 0.70 ns is derate. The credit for the common path to
``clk_band_top`` is 0.406 ns.

Clock latencies of the 20 worst paths
-------------------------------------

The 20 worst paths of the cycle on the routed layout, one to each
endpoint, with the same registers timed after the tree (placement
estimate) and after global routing (global-route estimate):

== =============================== ======================================== =========== ===== ====== ============ ===== ====== ========== ====== ======
#  Start                           End                                      Launch tree grt   routed Capture tree grt   routed Slack tree grt    routed
== =============================== ======================================== =========== ===== ====== ============ ===== ====== ========== ====== ======
1  u_xbar.g_bank[2].spare_select   g_window[17].u_window.g_slot[1].word[17] 7.177       7.563 7.373  6.501        6.638 6.488  1.932      -1.868 -1.864
2  u_xbar.g_bank[2].spare_select   g_window[16].u_window.g_slot[0].word[17] 7.177       7.563 7.373  6.495        6.637 6.498  2.281      -1.682 -1.492
3  u_xbar.g_bank[2].spare_select   g_window[17].u_window.g_slot[0].word[17] 7.177       7.563 7.373  6.524        6.658 6.527  2.095      -1.380 -1.262
4  u_xbar.g_bank[2].spare_select   g_window[14].u_window.g_slot[1].word[17] 7.177       7.563 7.373  6.510        6.666 6.590  2.241      -1.261 -1.227
5  u_xbar.g_bank[2].spare_select   g_window[15].u_window.g_slot[1].word[17] 7.177       7.563 7.373  6.524        6.668 6.608  2.500      -1.356 -1.227
6  u_xbar.g_bank[2].spare_select   g_window[0].u_window.g_slot[0].word[17]  7.177       7.563 7.373  6.521        6.747 6.735  1.977      -1.366 -1.194
7  u_xbar.g_bank[2].spare_select   g_window[16].u_window.g_slot[1].word[17] 7.177       7.563 7.373  6.504        6.651 6.524  2.278      -1.173 -1.171
8  u_xbar.g_bank[2].spare_select   g_window[15].u_window.g_slot[0].word[17] 7.177       7.563 7.373  6.531        6.682 6.557  2.530      -1.091 -0.932
9  u_xbar.g_bank[2].spare_select   g_window[0].u_window.g_slot[1].word[17]  7.177       7.563 7.373  6.502        6.731 6.752  1.820      -1.149 -0.926
10 g_bank[2].u_bank.spare_data[25] g_window[17].u_window.g_slot[0].word[25] 7.187       7.888 7.776  6.534        6.704 6.534  1.462      -0.573 -0.914
11 g_bank[2].u_bank.spare_data[30] g_window[16].u_window.g_slot[1].word[30] 7.187       7.888 7.776  6.529        6.673 6.519  2.986      -0.459 -0.894
12 u_xbar.g_bank[2].spare_select   g_window[13].u_window.g_slot[1].word[17] 7.177       7.563 7.373  6.528        6.681 6.658  2.754      -1.123 -0.871
13 g_bank[2].u_bank.spare_data[30] g_window[17].u_window.g_slot[0].word[30] 7.187       7.888 7.776  6.512        6.642 6.520  3.188      -0.422 -0.863
14 g_bank[2].u_bank.spare_data[25] g_window[17].u_window.g_slot[1].word[25] 7.187       7.888 7.776  6.485        6.650 6.493  1.522      -0.564 -0.837
15 g_bank[2].u_bank.spare_data[30] g_window[17].u_window.g_slot[1].word[30] 7.187       7.888 7.776  6.437        6.595 6.440  2.984      -0.274 -0.767
16 g_bank[2].u_bank.spare_data[30] g_window[15].u_window.g_slot[0].word[30] 7.187       7.888 7.776  6.504        6.651 6.574  3.257      -0.286 -0.709
17 g_bank[2].u_bank.spare_data[25] g_window[13].u_window.g_slot[0].word[25] 7.187       7.888 7.776  6.515        6.651 6.649  1.708      -0.402 -0.700
18 u_xbar.g_bank[2].spare_select   g_window[1].u_window.g_slot[0].word[17]  7.177       7.563 7.373  6.468        6.721 6.720  2.197      -0.855 -0.695
19 u_xbar.g_bank[2].spare_select   g_window[14].u_window.g_slot[0].word[17] 7.177       7.563 7.373  6.561        6.706 6.624  2.980      -0.861 -0.649
20 g_bank[2].u_bank.spare_data[30] g_window[14].u_window.g_slot[1].word[30] 7.187       7.888 7.776  6.473        6.644 6.557  2.985      -0.212 -0.626
== =============================== ======================================== =========== ===== ====== ============ ===== ====== ========== ====== ======

All 20 start in bank 2, at its spare select (12 paths) or a spare data
register (8), and end in windows 0, 1 and 13 to 17 at the band's two ends.
The spare select is clocked at 7.18, 7.56 and 7.37 ns on the three
layouts, and bank 2's spare data registers at 7.19, 7.89 and 7.78 ns. The
windows' clock gates are at 6.44 to 6.56, 6.60 to 6.75 and 6.44 to
6.75 ns. Every one of the 20 paths has its capture clock ahead of its
launch clock, by 0.62 to 0.75 ns after the tree and by 0.62 to 1.34 ns
routed. The global-route estimate clocks the arm's registers 0.11 to
0.19 ns later than the routed layout, and the placement estimate clocks
them 0.20 to 0.59 ns earlier.

On each layout's own ranking, the worst path of the cycle after the tree
was bank 1's spare select to window 17 at +0.736 ns, and after global
routing the same bank 2 registers as routed lead, at -1.868 ns.

Not checked
-----------

The timer's JSON report gives four significant figures, so arrivals past
10 ns and the sums taken from them are to 10 ps, and the uncertainty reads
0.346 to 0.353 ns for the SDC's 0.35 ns. The routed length of a net with
more than one load includes its other branches. The OCV share is computed
from the derated delays for every path, and only the two listed paths were
timed again without derates. The fast corner, hold, the SRAM's half cycle
and the ECO stage were not examined.
