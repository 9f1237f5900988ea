Ouzel-BDP integration notes
===========================

Ouzel-BDP is hardened flat as ``ouzel_bdp`` on sky130hd and placed twice on
the chip, once for each half brush. Its outline is an L, 2,620 um by
2,670 um, with the upper right corner (1,048 um by 1,201.5 um) removed for
the stripe decompressor. The ports and registers are specified in the
interface document (Ouzel-BDP interface). This page gives what your chip
must provide for the block's timing and function to hold, and how to use its
views.

The design is not signed off yet. Every figure below names the run that made
it, and figures from earlier floorplans are marked as such.

Views
-----

``make views`` writes the views from the final database into
``build/views`` and reads each one back in the tool that uses it. It fails
on a pin, clock or cell that is missing or named differently in any view.

========================= ====================================================
File                      Content
========================= ====================================================
``ouzel_bdp.gds``         Layout, with the six SRAM layouts merged. The
                          boundary (layer 235/4) is the L.
``ouzel_bdp.def``         Placed and routed design
``ouzel_bdp.lef``         Abstract: outline, pins, obstructions
``ouzel_bdp_ss.lib``      Timing model at ss, 1.60 V, 100 C, max RC
``ouzel_bdp_ff.lib``      Timing model at ff, 1.95 V, -40 C, min RC
``ouzel_bdp.v``           Scan-inserted netlist, without cells that have no
                          logic (taps, decaps, fillers)
``ouzel_bdp_lvs.v``       The same with supply pins and every cell but the
                          fillers, for LVS at the top
``ouzel_bdp_max.spef``    Parasitics at max, nominal and min RC
``ouzel_bdp_nom.spef``
``ouzel_bdp_min.spef``
``func.sdc``              Constraints of the functional mode
``shift.sdc``             Constraints of scan shift
========================= ====================================================

The parasitics are extracted with the PDK's OpenRCX rules for each RC corner
(``rules.openrcx.sky130A.{max,nom,min}.calibre``), which the sign-off timing
also uses. The sky130hd platform of OpenROAD-flow-scripts carries one set of
rules only, for the nominal corner.

Each timing model was written in an OpenROAD session with only its own corner
loaded. With both corners loaded, the fast model would take the slow
clock-to-output delays and hide hold misses at your level. The models describe
the functional mode. Each gives the clock insertion delay of ``clk`` and
``axil_clk`` as clock tree path arcs, so balance your tree against them. Some
ports have no arc: ``scan_en`` and ``test_mode``, which are static in every
mode, bits 1:0 of ``s_axil_awaddr`` and ``s_axil_araddr``, which are not
decoded, and bit 0 of ``s_axil_bresp`` and ``s_axil_rresp``, which is always
0.

The constraints source ``/opt/signoff/sdc.tcl`` from the sign-off
installation. It places every port delay against the mean arrival of the
port's clock at the block's registers, so the budgets below count from that
arrival and not from the clock port.

Outline and abstract
--------------------

LEF has no L-shaped ``SIZE``, and the technology LEF of the PDK defines no
``OVERLAP`` layer, so the abstract gives the bounding box as ``SIZE`` and the
L as its obstructions. li1 and met1 to met4 are obstructed over the whole L,
from edge to edge, because the wires from the pins cross the 10 um core
margin. Each layer has two rectangles: the lower part across the full width,
and the left arm above it. The notch is obstructed on no layer, and met5 is
obstructed nowhere. The met5 supply straps are the pins ``VDD`` and ``VSS``.

Your placer must accept the decompressor in the notch, although the notch
lies inside the block's bounding box. The notch holds no cell, wire or strap
of the block.

Pin map
-------

Signal pins reach 1 um into the die. On the bottom edge they are met2,
0.14 um wide, and on the left edge and the notch's inner vertical edge
(x = 1,572 um, from y = 1,468.5 um to the top) they are met3, 0.30 um tall.
The table gives pin centres in um from the lower left corner of the die: x
along the bottom edge, y along the left and notch edges, and y of the lowest
and highest strap for the supplies. In a bus, "First" is bit 0 (or the lowest
bit of the beam byte) and "Last" the highest bit, and the bits lie in index
order between them.

The table was generated from the database of route-6 (commit 911ca3d)
with ``CHECK_STEP=pin_map`` of ``scripts/check_views.tcl``.
``make views`` generates it again from the final layout into
``build/own/views/pin_map.rst`` and fails if this table differs.

================== ====== ===== ==== ========== =========
Ports              Edge   Layer Pins First (um) Last (um)
================== ====== ===== ==== ========== =========
beam_valid         bottom met2  1    68.77      68.77
beam_line_start    bottom met2  1    76.59      76.59
beam_data[7:0]     bottom met2  8    204.47     232.53
beam_data[15:8]    bottom met2  8    349.83     377.89
beam_data[23:16]   bottom met2  8    495.65     523.25
beam_data[31:24]   bottom met2  8    641.01     669.07
beam_data[39:32]   bottom met2  8    786.37     814.43
beam_data[47:40]   bottom met2  8    932.19     960.25
beam_data[55:48]   bottom met2  8    1077.55    1105.61
beam_data[63:56]   bottom met2  8    1223.37    1251.43
beam_data[71:64]   bottom met2  8    1368.73    1396.79
beam_data[79:72]   bottom met2  8    1514.55    1542.15
beam_data[87:80]   bottom met2  8    1659.91    1687.97
beam_data[95:88]   bottom met2  8    1805.27    1833.33
beam_data[103:96]  bottom met2  8    1951.09    1979.15
beam_data[111:104] bottom met2  8    2096.45    2124.51
beam_data[119:112] bottom met2  8    2242.27    2270.33
beam_data[127:120] bottom met2  8    2387.63    2415.69
s_axis_tdata       notch  met3  96   2245.70    2625.82
s_axis_tlast       notch  met3  1    2242.30    2242.30
s_axis_tuser       notch  met3  1    2238.22    2238.22
s_axis_tready      notch  met3  1    2234.14    2234.14
s_axis_tvalid      notch  met3  1    2230.06    2230.06
s_axil_rready      left   met3  1    740.18     740.18
s_axil_rvalid      left   met3  1    736.10     736.10
s_axil_rresp       left   met3  2    727.94     732.02
s_axil_rdata       left   met3  32   600.10     723.86
s_axil_arready     left   met3  1    596.02     596.02
s_axil_arvalid     left   met3  1    591.94     591.94
s_axil_araddr      left   met3  12   543.66     587.86
s_axil_bready      left   met3  1    540.26     540.26
s_axil_bvalid      left   met3  1    536.18     536.18
s_axil_bresp       left   met3  2    528.02     532.10
s_axil_wready      left   met3  1    523.94     523.94
s_axil_wvalid      left   met3  1    519.86     519.86
s_axil_wstrb       left   met3  4    504.22     515.78
s_axil_wdata       left   met3  32   375.70     500.14
s_axil_awready     left   met3  1    372.30     372.30
s_axil_awvalid     left   met3  1    368.22     368.22
s_axil_awaddr      left   met3  12   319.94     364.14
axil_rst_n         left   met3  1    270.30     270.30
axil_clk           left   met3  1    260.10     260.10
rst_n              left   met3  1    249.90     249.90
clk                left   met3  1    239.70     239.70
scan_out           left   met3  8    160.14     188.02
scan_in            left   met3  8    128.18     156.06
test_mode          left   met3  1    124.10     124.10
scan_en            left   met3  1    120.02     120.02
VDD                core   met5  97   38.08      2649.28
VSS                core   met5  97   24.48      2635.68
================== ====== ===== ==== ========== =========

Supply
------

``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um wide, running
across the core and alternating at 13.6 um, so each net repeats every
27.2 um. They start at x = 10.12 um and end at the right edge of the core,
x = 2,609.58 um in the lower part and x = 1,570.4 um (``VDD``) or
1,571.47 um (``VSS``) in the upper arm (route-5). The grid below them is met4
straps and met1 rails. Each strap also feeds the SRAMs' ``vccd1`` and
``vssd1`` pins below it.

Connect your supplies to the straps on met5, at their ends or along them on
the same net. A met5 wire across the straps would short the two nets. The
rest of met5 over the block is yours to route, and met1 to met4 over the
block are the block's.

Clocks
------

============ ========== ========================================================
Port         Period     Source
============ ========== ========================================================
``clk``      11.764 ns  Core clock, 85 MHz
``axil_clk`` 23.528 ns  ``clk`` divided by 2 in the chip's clock generator. Its
                        rising edges coincide with every other rising edge of
                        ``clk``.
============ ========== ========================================================

The block times every transfer between the two clocks in one ``clk`` period
and has no synchronizer between them. The two clock ports must therefore stay
within 0.10 ns of each other at every corner, in both directions. The
constraints add this skew to the uncertainty between the clocks (0.45 ns for
setup and 0.15 ns for hold, against 0.35 ns and 0.05 ns within a clock), so
a larger skew is not covered by the block's timing, and the timing models do
not show these internal paths to your timing.

In test mode your clock generator must pass ``clk`` straight to ``axil_clk``,
so that both clocks run at the 20 MHz tester clock, in phase, and all eight
chains shift together.

Resets
------

============== ============ ========================
Port           Clock        Minimum length, asserted
============== ============ ========================
``rst_n``      ``clk``      3 ``clk`` cycles
``axil_rst_n`` ``axil_clk`` 3 ``axil_clk`` cycles
============== ============ ========================

Both resets are active low and asynchronous at the ports, and each passes a
synchronizer in its own domain, of three stages for ``rst_n`` and two for
``axil_rst_n``. The beam bus is idle in every cycle in which the core is in
reset, since the beam port registers clear one edge ahead of the core. Hold
each reset for at least its minimum length, with the clocks running.

At power-up the register reset must act before the core reset ends, because
the core uses the register values from its first cycle. Assert both resets,
and release ``rst_n`` only after ``axil_rst_n`` has been low for at least 3
``axil_clk`` cycles. Later resets of either domain alone need no order. In
test mode (``test_mode`` high) both resets bypass their synchronizers and act
directly.

Scan
----

Full scan has eight chains. Seven hold the ``clk`` flops and one holds the
``axil_clk`` flops, so no chain crosses a clock domain.

========= =============== ================ ============ ==============
Chain     Input           Output           Clock        Flops
========= =============== ================ ============ ==============
0 to 6    ``scan_in[0]``  ``scan_out[0]``  ``clk``      1,405 or 1,406
          to ``[6]``      to ``[6]``
7         ``scan_in[7]``  ``scan_out[7]``  ``axil_clk`` 1,373
========= =============== ================ ============ ==============

The lengths are from the flow's scan chain report of grt-col1, the placement
that route-5 continued (chains 1 and 5 hold 1,405 flops, the other ``clk``
chains 1,406). Chains are stitched by location after placement, so they can
change with the layout.

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
50 ns (20 MHz) in phase. ``scan_en`` drives the test enable of every clock
gate, which opens the gated branches during the shift. In functional mode
both pins must be low.

Port budgets
------------

The block's timing assumed the drivers, loads and delays below. Every input
is driven by a ``sky130_fd_sc_hd__buf_2``. Delays count from the mean arrival
of the named clock at the block's registers, and every minimum delay is 0 ns.
Uncertainty is 0.35 ns for setup and 0.05 ns for hold, and on-chip variation
is 5% early and late on cells and nets.

=============================== ============ ============ ============ ======
Ports                           Clock        Input, max   Output, max  Load
=============================== ============ ============ ============ ======
``s_axis_tdata``, ``tvalid``,   ``clk``      4.1 ns
``tuser``, ``tlast``
``s_axis_tready``               ``clk``                   4.1 ns       10 fF
``beam_data``, ``beam_valid``,  ``clk``                   5.9 ns       30 fF
``beam_line_start``
``s_axil_*``                    ``axil_clk`` 10.6 ns      10.6 ns      30 fF
``rst_n``                       ``clk``      5.9 ns
``axil_rst_n``                  ``axil_clk`` 5.9 ns
``scan_in[6:0]``,               ``clk``      5.9 ns       5.9 ns       30 fF
``scan_out[6:0]``
``scan_in[7]``, ``scan_out[7]`` ``axil_clk`` 5.9 ns       5.9 ns       30 fF
=============================== ============ ============ ============ ======

In scan shift every port has 15 ns in and out of the 50 ns period, with
30 fF on every output.

Slow-corner timing through the SRAMs is an estimate. The SRAM macro has a
typical view only, so its delays are taken with a 10% derate at every corner,
and the SRAM read at ss rests on that typical model.

Stream
------

The decompressor must start every scan line on a word boundary, make every
line a multiple of 8 columns, and end every line, the last of a stripe too,
with at least the largest delay in use plus 16 blank columns. The beam bus
has no backpressure. ``s_axis_tready`` is low only during a core reset or
while ``CONTROL.enable`` is clear.

Power and IR drop
-----------------

``make signoff`` measures power and static IR drop with the ``signoff``
command, in its checks ``power`` and ``ir``. It simulates the testbench's
workload run (``+test=workload``) on the final netlist, with ``clk`` at
11.764 ns and ``axil_clk`` at 23.528 ns, and fails unless at least 95% of the
pins, clock pins included, get their activity from that run. Power is
computed at the typical corner with the extracted parasitics. The static
drop of each supply net is then computed at that power, with 6 mW added for
each SRAM, and must stay within 3% of the supply on each rail. The figures
are in ``build/signoff/ouzel_bdp/report.json`` (``power_mw``,
``ir_drop_pct`` and the items ``drop/VDD`` and ``drop/VSS``).

========================= ============================= =================== =========================
Figure                    Value                         Activity            Run
========================= ============================= =================== =========================
Power, tt 1.80 V 25 C     137.2 mW: internal 63.9,      workload run, 100%  route-6, 911ca3d
                          switching 37.3, leakage 0.1;  of 313,856 pins
                          clock 33.4, SRAMs 52.7
Static drop, ``VDD``      0.041% (0.74 mV)              the same            route-6, 911ca3d
Static drop, ``VSS``      0.042% (0.76 mV)              the same            route-6, 911ca3d
========================= ============================= =================== =========================

The drop is computed with every met5 strap held at the supply along its
length. Your grid's own drop up to the straps adds to it, so the two levels
together must stay within the chip's budget.
