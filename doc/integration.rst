Ouzel-BDP integration notes
===========================

Ouzel-BDP is the 16-beam data path of the photomask writer. It is hardened
flat as ``ouzel_bdp`` on sky130hd and placed twice on the chip, once for each
half brush. Its outline is an L, a 2,582 um square with the upper right
corner (1,032.8 um by 1,161.9 um) removed for the stripe decompressor. The
ports and registers are specified in the interface document (Ouzel-BDP
interface). Your chip must provide the clocks, resets and port timing given
here for the block's timing and function to hold.

These notes describe release 1.4, commit 48d55a9. It is main's RTL, which
mends two faults of release 1.3 (see `Changes since release 1.3`_), laid
out by ``make signoff`` of 48d55a9 at 10 threads from the stages of
earlier runs whose inputs are equal by content (the project's run record
of release 1.4 lists each stage's run). Every figure below names the run
that made it, and most are from release 1.4 (make signoff of 48d55a9): its
whole ``signoff run``, the project's own checks on its final layout, or the
hand-off views that it wrote. Figures that were not measured again on
release 1.4 say which release they are from. The design is not signed
off. The sign-off run of release 1.4 ends in SIGNOFF OPEN with 28 groups
passing, once its record was taken from the same build, and the items that
remain open are listed at the end with their figures.
Every port register lies within 0.5 ns of its clock's mean arrival at
every corner (see `Clocks`_), and every port budget is met. Since release
1.3 the ports, the outline and the pin positions are unchanged, the
register slave drops a transfer that the master withdraws at its reset,
and the ``clk`` insertion is later. Since release 1.2 and release 1.1 the
ports, the outline and the pin positions are unchanged (see `Changes since
release 1.2`_ and `Changes since release 1.1`_). Since release 1.0 the
outline and the pin positions have changed, and the ports behave
differently in a few cycles around a core reset (see `Changes since
release 1.0`_).

Views
-----

``make views`` writes the views from the final database into
``build/views`` and reads each one back in the tool that uses it. It fails
on a pin, clock or cell that is missing or named differently in any view.

========================== ===================================================
File                       Content
========================== ===================================================
``ouzel_bdp.gds``          Layout, with the six SRAM layouts merged. The
                           boundary (layer 235/4) is the L.
``ouzel_bdp.def``          Placed and routed design
``ouzel_bdp.lef``          Abstract with outline, pins and obstructions
``ouzel_bdp_ss.lib``       Timing model at ss, 1.60 V, 100 C, max RC
``ouzel_bdp_ff.lib``       Timing model at ff, 1.95 V, -40 C, min RC
``ouzel_bdp.v``            Scan-inserted netlist, without cells that have no
                           logic (taps, decaps, fillers)
``ouzel_bdp_lvs.v``        The same with supply pins and every cell but the
                           fillers, for LVS at the top
``ouzel_bdp_max.spef``     Parasitics at max, nominal and min RC
``ouzel_bdp_nom.spef``
``ouzel_bdp_min.spef``
``ouzel_bdp_func_ss.sdc``  Functional mode at ss
``ouzel_bdp_func_ff.sdc``  Functional mode at ff
``ouzel_bdp_shift_ss.sdc`` Scan shift at ss
``ouzel_bdp_shift_ff.sdc`` Scan shift at ff
========================== ===================================================

The views of release 1.4 were written by its own ``make views`` from the
final layout, and every read-back check passed in release 1.4 (make signoff
of 48d55a9). The abstract was read against the layout, with the pin
map of these notes, and the GDS against the abstract. Both timing models,
both netlists and the four constraint files were read back. Each constraint
file was read in a plain STA session with the scan-inserted netlist and the
max or min SPEF of its corner, and all 356 port slacks agreed with the
project's constraints within 0.005 ns. The DEF and the nominal SPEF are
written but not read back.

The parasitics are extracted with the PDK's OpenRCX rules for each RC corner
(``rules.openrcx.sky130A.{max,nom,min}.calibre``), which the sign-off timing
also uses. The sky130hd platform of OpenROAD-flow-scripts carries one set of
rules only, for the nominal corner.

Each timing model is written in an OpenROAD session with only its corner
loaded. With both corners loaded, the fast model would take the slow
clock-to-output delays and hide hold misses at your level. The models describe
the functional mode. Each gives the clock insertion delay of ``clk`` and
``axil_clk`` as clock tree path arcs. Balance your tree against the ``clk``
arc, as `Clocks`_ explains. Some ports have no arc. These are ``scan_en`` and
``test_mode``, which are static in every mode, bits 1:0 of ``s_axil_awaddr``
and ``s_axil_araddr``, which are not decoded, and bit 0 of ``s_axil_bresp``
and ``s_axil_rresp``, which is always 0.

The constraints are written for each mode and corner, and each file reads in
a plain STA session. Every port delay in them is a value that counts from the
clock edge at the block's clock port. It is the budget given under `Port
budgets`_, moved by the clock arrival at a register near the mean of this
layout's tree at that corner, so a file holds for this layout and its corner
only.

Outline and abstract
--------------------

The die is the L polygon in the DEF, and the same polygon is the boundary in
the GDS. In release 1.1 (make signoff of 997421c) its bounding box is
6,666,724 um2, within the specification's 6,670,000 um2. LEF has no L-shaped
``SIZE``, and the technology LEF of the PDK defines no ``OVERLAP`` layer, so
the abstract gives the bounding box as ``SIZE`` and the L as its obstructions.
li1 and met1 to met4 are obstructed over the whole L, from edge to edge,
because the wires from the pins cross the 10 um core margin. Each layer has
two rectangles, the lower part across the full width up to y = 1,420.1 um and
the left arm above it up to x = 1,549.2 um. The notch is obstructed on no
layer, and met5 is obstructed nowhere. The met5 supply straps are the pins
``VDD`` and ``VSS``.

Your placer must accept the decompressor in the notch, although the notch
lies inside the block's bounding box. The notch holds no cell, wire or strap
of the block.

Pin map
-------

Signal pins reach 1 um into the die. On the bottom edge they are met2,
0.14 um wide, and on the left edge and the notch's inner vertical edge
(x = 1,549.2 um, from y = 1,420.1 um to the top) they are met3, 0.30 um tall.
The table gives pin centres in um from the lower left corner of the die, with
x along the bottom edge, y along the left and notch edges, and y of the
lowest and highest strap for the supplies. In a bus, "First" is bit 0 (or the
lowest bit of the beam byte) and "Last" the highest bit, and the bits lie in
index order between them.

``make views`` generates the table from the final layout into
``build/own/views/pin_map.rst`` and fails if this table differs. The table
below is that file of release 1.1 (make signoff of 997421c), whose
``make views`` passed this comparison.

================== ====== ===== ==== ========== =========
Ports              Edge   Layer Pins First (um) Last (um)
================== ====== ===== ==== ========== =========
beam_valid         bottom met2  1    67.85      67.85
beam_line_start    bottom met2  1    75.67      75.67
beam_data[7:0]     bottom met2  8    201.25     229.31
beam_data[15:8]    bottom met2  8    344.77     372.83
beam_data[23:16]   bottom met2  8    487.83     515.89
beam_data[31:24]   bottom met2  8    631.35     659.41
beam_data[39:32]   bottom met2  8    774.87     802.93
beam_data[47:40]   bottom met2  8    918.39     946.45
beam_data[55:48]   bottom met2  8    1061.91    1089.97
beam_data[63:56]   bottom met2  8    1205.43    1233.49
beam_data[71:64]   bottom met2  8    1348.95    1376.55
beam_data[79:72]   bottom met2  8    1492.01    1520.07
beam_data[87:80]   bottom met2  8    1635.53    1663.59
beam_data[95:88]   bottom met2  8    1779.05    1807.11
beam_data[103:96]  bottom met2  8    1922.57    1950.63
beam_data[111:104] bottom met2  8    2066.09    2094.15
beam_data[119:112] bottom met2  8    2209.61    2237.21
beam_data[127:120] bottom met2  8    2352.67    2380.73
s_axis_tdata       notch  met3  96   2157.98    2538.10
s_axis_tlast       notch  met3  1    2153.90    2153.90
s_axis_tuser       notch  met3  1    2149.82    2149.82
s_axis_tready      notch  met3  1    2145.74    2145.74
s_axis_tvalid      notch  met3  1    2141.66    2141.66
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
VDD                core   met5  94   38.08      2567.68
VSS                core   met5  94   24.48      2554.08
================== ====== ===== ==== ========== =========

Supply
------

``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um wide, running
horizontally across the core and alternating at 13.6 um, so each net repeats
at a pitch of 27.2 um. The abstract of release 1.1 (make signoff of
997421c) has 94 ``VDD`` and 94 ``VSS`` straps, all starting at
x = 10.12 um. The lowest 51 ``VDD`` and 52 ``VSS`` straps run to
x = 2,571.86 um. The others, from y = 1,425.28 um (``VDD``) and
y = 1,438.88 um (``VSS``) up, end at x = 1,547.6 um, 1.6 um short of the
notch. The grid below them is met4 straps and met1 rails, and the straps over
the SRAMs also feed the macros' ``vccd1`` and ``vssd1`` pins.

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

Your clock generator must make ``axil_clk`` from ``clk`` and keep the two
aligned as above. The block times each transfer between the two clocks in
one ``clk`` period and has no synchronizer between them. The two clock ports
must therefore stay within 0.10 ns of each other at each corner, in both
directions and in both modes. The constraints add this skew to the
uncertainty between the clocks (0.45 ns for setup and 0.15 ns for hold,
against 0.35 ns and 0.05 ns within a clock), so a larger skew is not covered
by the block's timing. The timing models do not show these internal paths to
your timing.

In test mode your clock generator must pass ``clk`` straight to ``axil_clk``,
so that both clocks run at the 20 MHz tester clock, in phase, and all eight
chains shift together.

Inside the block each clock reaches its sinks after the insertion delay
below. The earliest and latest sinks and the skew are from
``make clock-tree`` on the final layout of release 1.4
(make signoff of 48d55a9), with the parasitics of its sign-off run. They
count every register and SRAM clock pin. The mean arrival is taken over
the registers alone by the whole sign-off run of release 1.4, and the port
budgets count from it. At tt the means are 3.660 ns (``clk``) and 3.641 ns
(``axil_clk``).

============ ================= ============ ======== ======== ======== ===========
Clock        Corner            Mean arrival Earliest Latest   Skew     Skew target
============ ================= ============ ======== ======== ======== ===========
``clk``      ss, 1.60 V, 100 C 6.627 ns     6.093 ns 6.928 ns 0.835 ns 0.50 ns
``axil_clk`` ss, 1.60 V, 100 C 6.539 ns     6.308 ns 6.709 ns 0.401 ns 0.50 ns
``clk``      ff, 1.95 V, -40 C 2.410 ns     2.248 ns 2.516 ns 0.268 ns 0.25 ns
``axil_clk`` ff, 1.95 V, -40 C 2.403 ns     2.345 ns 2.462 ns 0.117 ns 0.25 ns
============ ================= ============ ======== ======== ======== ===========

The latest ``clk`` sink at ss, 6.928 ns, is over the insertion target of
6.8 ns, and the skew of ``clk`` misses its target at ss and at ff (see
`Open items`_), on the midpoint of early and late arrival that these
figures take; ``axil_clk`` meets every target. The earliest ``clk`` sink
at ss is ``u_packer.bank_write_address[4]`` and the latest
``u_addr.g_lane[0].visit_select[3]``. The port registers lie within
0.422 ns of the ``clk`` mean at ss (0.229 ns at tt, 0.143 ns at ff), the
farthest ``u_stream_in.column_data[94]`` before it, and within 0.231 ns of
the ``axil_clk`` mean. Sign-off times every port path with each register's
own arrival. ``doc/port_registers.csv`` gives the offset of each of the
404 port registers at ss and ff (``scripts/port_registers.py``, on the
sign-off extraction of release 1.4).

Keep the two clock ports within 0.10 ns of each other, and balance the
``clk`` port of both instances to the ``clk`` mean arrival above, which is
later than release 1.3's (see `Changes since release 1.3`_). With the ports
aligned, the ``axil_clk`` registers then lie 0.088 ns ahead of that target at
ss (0.007 ns at ff), and any skew between the ports moves them by as much.
The ``s_axil_*`` budgets still count from the ``axil_clk`` mean.

Resets
------

============== ============ ========================
Port           Clock        Minimum length, asserted
============== ============ ========================
``rst_n``      ``clk``      3 ``clk`` cycles
``axil_rst_n`` ``axil_clk`` 3 ``axil_clk`` cycles
============== ============ ========================

Both resets are active low and asynchronous at the ports. The core reset
passes a three-stage synchronizer of plain flip-flops on ``clk`` and the
register reset a two-stage one on ``axil_clk``, and each then acts
synchronously. Hold each one for at least its minimum length, with the clocks
running. The core reset is asserted inside the block 3 or 4 ``clk`` edges
after ``rst_n`` falls and released 3 or 4 edges after it rises. The register
reset is asserted 2 or 3 ``axil_clk`` edges after ``axil_rst_n`` falls, and
the RW registers take their defaults at the next ``axil_clk`` edge.

While the core reset is asserted inside the block, ``s_axis_tready`` is low
and the beam bus is idle, with ``beam_valid``, ``beam_line_start`` and
``beam_data`` at zero. Before that the ports can still show the running
state. Every beam pin is driven by a flip-flop in the band above it, with no
gate between. These flip-flops clear from the second synchronizer stage, one
edge ahead of the core, so they are zero from the edge at which the core
reset is asserted and in every cycle of it. ``s_axis_tready`` falls in the
first cycle of the core reset and rises in the first cycle after it ends. The
beam bus stays idle until the first line that starts after the reset reaches
the outputs, 17 cycles after its first column is accepted.

While the register reset is asserted inside the block, the AXI4-Lite slave
holds the ``READY`` and ``VALID`` outputs low and returns each RW register to
its default. ``STATUS`` and ``COLUMNS`` keep their values, and the core runs
on.

At power-up the register reset must act before the core reset ends, because
the core uses the register values from its first cycle. Assert both resets,
and release ``rst_n`` only after ``axil_rst_n`` has been low for at least 3
``axil_clk`` cycles. Later resets of either domain alone need no order.

In test mode (``test_mode`` high) both resets bypass their synchronizers and
act directly. A low ``rst_n`` then forces ``s_axis_tready`` low without a
clock edge, and the beam flip-flops clear at the first ``clk`` edge at which
``rst_n`` is low.

Port budgets
------------

The block's timing assumes the drivers, loads and delays below. Each input
is driven by a ``sky130_fd_sc_hd__buf_2``. Delays count from the mean arrival
of the named clock at the block's registers (see `Clocks`_), and the
minimum delays are 0 ns. Uncertainty is 0.35 ns for setup and 0.05 ns for hold,
and on-chip variation is 5% early and late on cells and nets.

=================================== ============ ============ ============ ======
Ports                               Clock        Input, max   Output, max  Load
=================================== ============ ============ ============ ======
``s_axis_t*`` inputs                ``clk``      4.1 ns
``s_axis_tready``                   ``clk``                   4.1 ns       10 fF
``beam_*``                          ``clk``                   5.9 ns       30 fF
``s_axil_*``                        ``axil_clk`` 10.6 ns      10.6 ns      30 fF
``rst_n``                           ``clk``      5.9 ns
``axil_rst_n``                      ``axil_clk`` 5.9 ns
``scan_in[6:0]``, ``scan_out[6:0]`` ``clk``      5.9 ns       5.9 ns       30 fF
``scan_in[7]``, ``scan_out[7]``     ``axil_clk`` 5.9 ns       5.9 ns       30 fF
=================================== ============ ============ ============ ======

In scan shift each port has 15 ns in and out of the 50 ns period, with
30 fF on each output.

Every port meets these budgets in release 1.4 (make signoff of 48d55a9):
its sign-off run passes every input and output check in both modes at
every corner, with output setup +1.286 ns at ss (``scan_out[3]``) and
output hold +0.164 ns at ff (``beam_data[123]``) as the worst. The table below gives the worst slack of the paths that
start or end at each group in release 1.1's whole sign-off run (make
signoff of 997421c), in functional mode; it was not listed again for
release 1.2.

========================== ============ ============ =========================================
Ports                      Setup, ss    Hold, ff     Worst setup path
========================== ============ ============ =========================================
``s_axis_t*`` inputs       +0.614 ns    +0.057 ns    ``s_axis_tvalid`` to the column counter
``s_axis_tready``          +1.100 ns    +0.929 ns    from the core reset synchronizer
``beam_*``                 +3.824 ns    +0.200 ns    from beam 9's output register
``s_axil_*`` inputs        +9.033 ns    +0.125 ns    ``s_axil_awvalid`` to the write clock gate
``s_axil_*`` outputs       +8.512 ns    +0.194 ns    from the register reset synchronizer
``rst_n``                  +2.725 ns    +0.269 ns    to the first synchronizer stage
``axil_rst_n``             +14.398 ns   +0.310 ns    to the first synchronizer stage
``scan_in``                +2.351 ns    +0.074 ns    ``scan_in[3]`` to a packer register
``scan_out``               +1.282 ns    +0.619 ns    ``scan_out[2]`` from a packer register
========================== ============ ============ =========================================

Note that the stream inputs keep the least setup margin. In release 1.1 the
registers on port paths lay within 0.31 ns (``clk``) and 0.23 ns
(``axil_clk``) of their clock's mean arrival at ss. In release 1.4 the
``clk`` ones lie within 0.422 ns and the ``axil_clk`` ones within 0.231 ns
(see `Clocks`_).

Timing through the SRAMs
------------------------

The SRAM macro has a typical view only, so slow and fast corner timing
through the SRAMs is an estimate on that typical model. To cover the corners
that the model lacks, the constraints of both modes give the SRAM cells a
late derate of 2.1 and an early derate of 0.9, in place of the 1.05 and 0.95
of other cells. The factor 2.1 is the ratio of a flop's clock-to-output at ss
to that at typical in the cell library, so the typical read delay of 0.38 to
0.53 ns counts as 0.80 to 1.11 ns on late paths. The macro drives its read
data after the falling edge of its clock, so a read has half a ``clk`` period
(5.88 ns) to reach its register.

The whole sign-off run of release 1.1 (make signoff of 997421c) gave
these estimates. On release 1.2 the spare read keeps +1.126 ns at ss, on
the ECO stage's extraction of its routed layout, whose timing equals
sign-off's (``make eco-calibration`` on the release); the other rows were
not listed again.

====================================================== ====== ===== =========
Path                                                   Corner Check Slack
====================================================== ====== ===== =========
Bank 2 ``dout0[15]`` to the spare read register        ss     setup +0.269 ns
Bank 4 ``dout1[18]`` to its bank read register         ss     setup +1.549 ns
Write data to bank 5 ``din0[27]``                      ff     hold  +0.083 ns
Read address to bank 1 ``addr1[5]``                    ff     hold  +0.152 ns
====================================================== ====== ===== =========

The spare read passes an AND and the OR of the six banks' port 0 outputs on
its way to one register. In release 1.1 it kept less than the 1 ns that the
plan aims at for this cycle; with the OR moved whole to the bank column
(design review, row R75) release 1.2 keeps 1.126 ns.

Stream
------

The decompressor must start each scan line on a word boundary, make each
line a multiple of 8 columns, and end every line, the last of a stripe too,
with at least the largest delay in use plus 16 blank columns. The beam bus
has no backpressure. ``s_axis_tready`` is low only during a core reset or
while ``CONTROL.enable`` is clear.

Scan
----

Full scan has eight chains. Seven hold the ``clk`` flops and one holds the
``axil_clk`` flops, so no chain crosses a clock domain.

================= =============== ================ ============ ======
Chain             Input           Output           Clock        Flops
================= =============== ================ ============ ======
0 to 6            ``scan_in[n]``  ``scan_out[n]``  ``clk``      1,457
7                 ``scan_in[7]``  ``scan_out[7]``  ``axil_clk`` 1,757
================= =============== ================ ============ ======

The lengths are from the scan shift simulation of release 1.4 (make
signoff of 48d55a9), which traced the chains of the flow's scan chain
report in the final netlist, 11,956 flops in all. The floorplan check of the same run counted
the same lengths on the final database. Its scan shift simulation traced the
eight chains in the final netlist and shifted a pattern through all of them
at 20 MHz, and every bit came back at its chain's length. Because the chains
follow the placement, they can change with the layout.

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
50 ns (20 MHz) in phase. ``scan_en`` drives the test enable of every clock
gate, which opens the gated branches during the shift. In functional mode
both pins must be low.

Power and IR drop
-----------------

``make signoff`` measures power and static IR drop with the ``signoff``
command, in its checks ``power`` and ``ir``. It simulates the testbench's
workload run (``+test=workload``) on the final netlist, with ``clk`` at
11.764 ns and ``axil_clk`` at 23.528 ns, and fails unless at least 95% of the
pins, clock pins included, get their activity from that run. Power is
computed at the typical corner with the extracted parasitics, and 6 mW is
added for each SRAM. The static drop of each supply net is then computed at
that power and must stay within 3% of the supply on each rail. The figures
are in ``build/signoff/ouzel_bdp/report.json`` (``power_mw``,
``ir_drop_pct`` and the items ``drop/VDD`` and ``drop/VSS``).

The table gives the figures of the whole sign-off run of release 1.4 (make
signoff of 48d55a9); the power by group is release 1.3's and was not
listed again.

========================= ====================================================
Figure                    Value
========================= ====================================================
Activity                  100% of 368,203 pins annotated from the workload
                          run
Power at tt, 1.80 V, 25 C 176.7 mW (release 1.3: 173.1 mW)
Power by kind             internal 88.0 mW, switching 52.6 mW, leakage
                          0.1 mW, and the 36.0 mW added for the SRAMs
                          (sums of the run's list of instances)
Power by group            release 1.3: clock 62.3 mW, sequential 26.5 mW,
                          combinational 31.6 mW, SRAMs 52.7 mW (16.7 mW from
                          their typical view and the 36.0 mW added)
Static drop, ``VDD``      0.043% (0.78 mV), worst at the SRAM of bank 1
Static drop, ``VSS``      0.044% (0.80 mV), worst at the SRAM of bank 2
========================= ====================================================

Glitch power is left out, because the activity comes from a simulation
without cell delays. The SRAMs' share of the power and the drop is an
estimate, since it rests on their typical view and the 6 mW taken for each.

The drop is computed with each met5 strap held at the supply along its
length. The drop of your grid up to the straps adds to it, so the two levels
together must stay within the chip's budget.

Changes since release 1.3
-------------------------

Release 1.4 keeps release 1.3's ports, outline, pin positions and
six-cycle latency from window to pins, and mends two faults of its RTL
(design review, rows R94 and R95):

* The register slave completes a write or read only at an edge where READY
  and VALID are high together. A transfer whose VALIDs the master withdraws
  before its handshake, as an AXI4-Lite master does when it enters its
  reset, is dropped: no register changes and no response is given. Release
  1.3 completed such a transfer.
* The scheduler's spare pick gives a tie of age class to the bank with more
  pending requests (Ouzel-BDP design plan, Bank load), so at ``BEAMS`` from
  12 to 20 no word is lost inside the full-rate limits. Release 1.3 could
  lose one at 20 beams when ten row streams of one deadline fell on a bank;
  the laid-out block has 16 beams.

``make lockstep`` on e22fcd6, whose RTL is release 1.4's, runs it and
release 1.1's RTL (commit 997421c) side by side and excuses exactly the
effects of these two faults; every case passed, and each of its fourteen
faults showed a mismatch. The write VALIDs reach the ``clk`` registers
behind the bow-table announcement under two multicycle commands (two clk
cycles, design plan, Clocking), which sign-off counts as two more
exceptions with 64 endpoints.

============================== =============================== ===============================
Item                           Release 1.3                     Release 1.4
============================== =============================== ===============================
``clk`` mean arrival at ss     6.234 ns                        6.627 ns (+0.393 ns)
``clk`` mean arrival at ff     2.274 ns                        2.410 ns (+0.136 ns)
``axil_clk`` mean at ss / ff   6.101 / 2.224 ns                6.539 / 2.403 ns
``clk`` skew at ss / ff        0.703 / 0.239 ns                0.835 / 0.268 ns
Farthest ``clk`` port          0.372 ns                        0.422 ns
register from the mean, ss
Setup at ss                    +0.143 ns                       +0.079 ns
Hold at ff                     +0.050 ns                       +0.053 ns
Power on the workload at tt    173.1 mW                        176.7 mW
============================== =============================== ===============================

Your chip balances the ``clk`` port of both instances to the ``clk`` mean
arrival at ss and at ff, so the later insertion moves your tree's target by
the same amount. The two instances together draw 7.2 mW more than with
release 1.3.

Changes since release 1.2
-------------------------

Release 1.3 keeps release 1.2's RTL, ports, outline, pin positions and
six-cycle latency from window to pins. Its clock tree is rebuilt (design
review, rows R82 and R86): the arm's tree is split by row channel and the
port 0 branch by line, and the tree is trimmed again on its global routes.
``make lockstep`` on edefc4a runs its RTL and release 1.1's RTL (commit
997421c) side by side as for release 1.2; its 28 cases passed with no
mismatch, and each of its fourteen faults showed one. No difference at the
ports was found.

============================== =============================== ===============================
Item                           Release 1.2                     Release 1.3
============================== =============================== ===============================
``clk`` mean arrival at ss     5.789 ns                        6.234 ns (+0.445 ns)
``clk`` mean arrival at ff     2.119 ns                        2.274 ns (+0.155 ns)
``axil_clk`` mean at ss / ff   5.939 / 2.169 ns                6.101 / 2.224 ns
``clk`` skew at ss / ff        1.125 / 0.417 ns                0.703 / 0.239 ns
Farthest ``clk`` port          0.729 ns (six over 0.5 ns)      0.372 ns
register from the mean, ss
Setup at ss                    +0.318 ns                       +0.143 ns
Power on the workload at tt    167.5 mW                        173.1 mW
============================== =============================== ===============================

Your chip balances the ``clk`` port of both instances to the ``clk`` mean
arrival at ss and at ff, so the later insertion moves your tree's target by
the same amount. The two instances together draw 11.2 mW more than with
release 1.2.

Changes since release 1.1
-------------------------

Release 1.2 keeps release 1.1's ports, outline, pin positions and
six-cycle latency from window to pins. Its RTL computes the same outputs
with shorter paths: the beams' gain as radix-4 Booth digits, the
scheduler's crowded classes in one tree of pairs, the lanes' bow entry
chosen after the visit register, and the beams' overlap stage selecting
among the sum's multiples by radix-4 digits (design review, rows R66 and
R72 to R74). ``make lockstep`` runs release 1.2's RTL and release 1.1's
RTL (commit 997421c) side by side on the same random stream, register
traffic and resets and compares every output port in every cycle, with no
port masked in any cycle; on 291c325 its 28 cases passed with no
mismatch, and each of its fourteen faults showed one. ``make
overlap-exhaustive`` finds the overlap stage equal to release 1.1's over
every input. No difference at the ports was found.

============================== =============================== ===============================
Item                           Release 1.1                     Release 1.2
============================== =============================== ===============================
``clk`` mean arrival at ss     6.27 ns                         5.79 ns
``clk`` skew at ss / ff        0.739 / 0.275 ns                1.125 / 0.417 ns
Farthest ``clk`` port          0.31 ns                         0.729 ns (six over 0.5 ns)
register from the mean, ss
Setup at ss                    -1.038 ns                       +0.318 ns
Scan chains                    1,424 or 1,425 and 1,373 flops  1,452 or 1,453 and 1,757 flops
Power on the workload at tt    159.4 mW                        167.5 mW
============================== =============================== ===============================

Changes since release 1.0
-------------------------

Release 1.0 is commit bbd549d, route-8 after its ECO stage, on the frozen
RTL of commit 7411b9e. Release 1.1 takes the RTL and the smaller outline of
route-9. Its RTL changes two things behind the ports (design review, rows
R50 and R51). The table compares the figures of the two sign-off runs, and
those of release 1.1 are from its make signoff of 997421c.

============================== =============================== ===============================
Item                           Release 1.0 (route-8)           Release 1.1
============================== =============================== ===============================
Core reset synchronizer        two stages                      three stages
Core reset after ``rst_n``     2 or 3 ``clk`` edges            3 or 4 ``clk`` edges
Beam bus idle in core reset    by gates after the output       by the output flip-flops, which
                               flip-flops, from the last       clear one edge ahead of the core
                               synchronizer stage
Beam bus in test mode          idle without a clock edge       idle from the first ``clk``
                               once ``rst_n`` is low           edge at which ``rst_n`` is low
Beam outputs, setup at ss      -0.333 ns, 14 outputs miss      +3.824 ns
Bank word read and written     possible on lines off a word    never, since a visit drops
in one cycle                   boundary                        the older boundaries
Outline                        2,620 um square                 2,582 um square
``clk`` mean arrival at ss     7.12 ns                         6.27 ns
SRAM late derate               1.10                            2.10
Scan chains                    1,426 or 1,427 and 1,373 flops  1,424 or 1,425 and 1,373 flops
============================== =============================== ===============================

In release 1.0 the beam bus was forced to zero by gates after the output
registers, driven by the last stage of the core reset synchronizer, so all
130 beam pins waited on one flip-flop in the middle of the die, and 14 of
them missed their budget at ss. The RTL of release 1.1 adds a third stage to
that synchronizer. The output flip-flops clear from its second stage, which
is already synchronized, and the core from its third. The bus is still zero
in every cycle of the core reset, but the reset and every port's behaviour
around it move one ``clk`` cycle later against ``rst_n``. If your chip counts
cycles from the ``rst_n`` edge to ``s_axis_tready`` or to the idle beam bus,
add one. In test mode the beam bus no longer follows ``rst_n`` without a
clock, so in the cycle in which ``rst_n`` falls it can still show the
running state.

The frozen RTL can read a bank word in the cycle in which the packer writes
it, when a window's delay changes at a line that starts off a word boundary.
Such a line is outside the stream rules, and its beams are not specified. In
the runs that showed the collision, the window's restart discarded both words
before they were shown, so no port changed. The RTL of release 1.1 clears a
window's older boundaries when a visit serves a younger one, so the read is
never made. If your decompressor keeps every line on a word boundary, release
1.0 never meets the case.

``make lockstep`` on the RTL of commit 997421c runs that RTL and the frozen
RTL of 7411b9e side by side on the same random stream, register traffic and
resets, and compares every output port in every cycle. It takes two rules
for the third synchronizer stage. The frozen RTL receives ``rst_n`` one
``clk`` cycle late in functional mode, and in test mode the beam bus is not
compared in a cycle in which ``rst_n`` falls. All 28 cases passed with no
mismatch, 14 at 16 beams and 7 each at 12 and 20 beams. At 16 beams they
are eight seeds of 150,000 cycles, two seeds in test mode, directed bow
writes and register resets in both modes, lines off word boundaries, and a
random start. The beam bus was left out of the comparison in 71 test-mode
cycles in which ``rst_n`` fell, and the cases with lines off word boundaries
met no bank read-write collision. Each of the 10 faults seeded into copies of
the RTL showed a mismatch. No other difference at the ports was found.

Open items
----------

The whole sign-off run of release 1.4 (make signoff of 48d55a9) passes 27
groups, and a second run of the same build, after its record was taken,
ends in SIGNOFF OPEN with 28: DRC, LVS (with the SRAMs as black boxes), antennas, routing, the
power grid, IR drop, power, equivalence, clock-domain crossings, coverage,
gate-level simulation, the goals on die area and throughput, setup and
hold at every corner in both modes, slew, capacitance, the clock pins and
the port registers' offsets among them. Its record of figures failed
against release 1.3's, which the mends and the new layout move, and was
then recorded from the same build. The cell-list check, the floorplan
check, the four-state reset simulation, the scan shift simulation and the
SRAM read-net check passed on its final layout, and every view was read
back. The items below are open, each with its figure from that run.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Item
     - Figure
     - Cause or note
   * - Clock tree
     - ``clk`` skew 0.835 ns at ss against 0.5 ns and 0.268 ns at ff
       against 0.25 ns; latest sink 6.928 ns at ss against 6.8 ns
     - From ``make clock-tree`` on the final layout; ``axil_clk`` meets
       every target, every clock pin is within 150 ps at tt (worst
       145.6 ps) and every port register within 0.422 ns of its clock's
       mean. One upper ``clk`` net is routed round bank 1, which makes
       its sinks late and the trim pad the tree to them; the buffer that
       mends that net's slew brings its 115 sinks 0.21 ns early. Main's
       flow moves that net off the band (design review, row R101); no
       layout of it has been released yet.
   * - Mutants
     - 23 of 30 caught (76.7%), against 85%; 17 of 20 control mutants
     - ``signoff/pending`` lists the seven survivors and why the bench
       misses them.
   * - Size
     - 86,647 cells from synthesis (82,481 with buffers and ties aside),
       against the specification's limit of 57,000 (1.5 times the planned
       38,000)
     - The units' functions alone need 59,930 cells as the design plan
       counts them (Ouzel-BDP design plan, Size). ``BEAMS`` stays 16.
   * - Withdrawn register transfer
     - Carried by releases 1.0 to 1.3: a write or read whose VALIDs the
       master withdraws at its reset is completed
     - Mended in release 1.4 (see `Changes since release 1.3`_).
   * - Spare reads at 20 beams
     - Carried by the RTL of releases 1.0 to 1.3 at ``BEAMS`` = 20
     - Mended in release 1.4 (see `Changes since release 1.3`_).
   * - Bank read and write
     - Carried by release 1.0 on lines off a word boundary
     - Fixed in the RTL of release 1.1 (see `Changes since release 1.0`_).
