route-8: trees built by construction, slow-corner estimates, retimed control paths
===================================================================================

route-8 is the third attempt at closure. It ran from synthesis at 8
threads (detailed routing at 14) on the flow of 51e49b2 and the frozen RTL
of 7411b9e, with the global-route settings of beff74b. The ECO stage of
5ea2385 did not complete on it. Against route-7 it has the retimed control
paths across the band, the partial products mapped to ``and2_1``, a die
2.62 mm high, the clock trees built by the flow's own hook, the slow
corner's wire resistance in every estimate, clock nets on met3 and met4
with double spacing on their long nets, and a second slew repair after
global routing.

Synthesis and placement
-----------------------

Synthesis gave 76,158 cells (route-7: 80,370). The floorplan check read a
starting utilization of 44.7% of the L (cells and taps 759,802 um2 without
placement's own 122,763 um2 of repair buffers, macros 1,707,231 um2, core
5,521,056 um2), and 46.9% with placement's repair.

``flow/band_wires.tcl`` counted the signals that cross the band after
global placement. No region was set for the address unit and the
scheduler (review row R41), and the count did not fall:

=============================== ============ ============ ============
Signals across the band         route-6      route-7      route-8
=============================== ============ ============ ============
at the column's end, all        962          1,032        1,127
at the column's end, >= 500 um  482          481          549
at the band's middle, all       1,022        1,037        1,063
at the band's middle, >= 500 um 517          497          540
=============================== ============ ============ ============

With ideal clocks after placement, the lane's first stage, which now ends
in the bow lookup, read -1.31 ns at ss at ``u_addr.g_lane[2].visit_bow[1]``
(review row R42), while the request registers that the retiming relieved
kept 1.21 ns and the spare selects 8.57 ns.

Clock tree
----------

The hook before the tree cloned the 225 clock gates into 2,263 gates, put
the 6,124 free sinks under 1,822 ``clkbuf_4`` leaf buffers, and built the
band tree (644 level-one buffers, 6 levels), the arm tree (208, 5 levels)
and the ``axil_clk`` tree (173, 5 levels), with trunks of 6 and 3
``clkbuf_16``. The hook after it read, at ss with the flow's estimate:

::

   post_cts: built clk 9983 sinks, arrival 6.343 / 6.447 / 6.597 / 7.493 ns (min, 5%, median, max)
   post_cts: built axil_clk 1373 sinks, arrival 3.605 / 3.671 / 3.923 / 4.455 ns (min, 5%, median, max)
   post_cts: 935 level_one drivers downsized towards 7.285 ns
   post_cts: 3168 leaf drivers downsized towards 7.285 ns
   post_cts: padded to 7.285 ns with 551 delay buffers
   post_cts: trimmed clk 9983 sinks, arrival 6.917 / 7.067 / 7.173 / 7.539 ns (min, 5%, median, max)
   post_cts: trimmed axil_clk 1373 sinks, arrival 6.890 / 6.993 / 7.167 / 7.496 ns (min, 5%, median, max)

The tree took 555 delay buffers, against 1,812 in route-7. The clock-tree
check on the tree, with its own placement estimate:

============================ ================ ================ =========
Figure                       ss               ff               Target
============================ ================ ================ =========
clk insertion                6.43 to 7.01 ns  2.55 to 2.79 ns  6.8, 2.8
clk skew                     0.573 ns         0.239 ns         0.5, 0.25
axil_clk insertion           6.48 to 7.03 ns  2.53 to 2.77 ns  6.8, 2.8
axil_clk skew                0.546 ns         0.239 ns         0.5, 0.25
port registers from mean     0.244 ns         0.124 ns         0.5
============================ ================ ================ =========

route-7's tree read 1.09 ns of ``clk`` skew at this point. The fast corner
meets its targets. At ss skew misses by 0.07 ns and insertion by 0.23 ns:
the arm tree is the latest, and the trimming holds the target at the 99.5th
percentile rather than pad every other branch. Setup after repair read
-0.21 ns (TNS -0.98 ns) with 459 hold buffers, from -2.02 ns before repair.

Global routing
--------------

The first global route stopped with 14 overflows, 9 on met3, at the foot of
the bank column, after the congestion reports fell from 3,112 after 5
iterations to 5 after 30. The clock nets now take met3 and met4 only. With
50 iterations and 95% of met3's tracks it ended without overflow. Repair
after global routing took setup from -2.85 to -0.88 ns (TNS -82.8 ns) in
about an hour, antenna repair inserted 3,007 diodes, and the second slew
repair left 455 pins over the limit. The global route then read -1.87 ns
at ss. Its worst path is the spare bus from bank 2's select register,
clocked at 7.56 ns on the arm tree, to window 17's word register at the
band's far right, clocked at 6.64 ns: 11.2 ns of data path and 0.92 ns of
skew against it. The requirements bind the bank read register to the window
in one cycle, so that path is set by the distance between the bank column
and the band's right end.

ECO stage
---------

The ECO stage ran on the routed database three times. Its extraction
read the routed layout at -1.911 ns at ss, the figure sign-off reads.
The first run stopped when the routing stage's hook created the clock
spacing rule a second time (ODB-1005); the stage now sets the layer
adjustments itself. The next two stopped on the placement check:

::

   eco: after repair_design, setup -1.911 ns, hold -0.069 ns, 454 slew violations
   eco: after setup repair, setup -0.630 ns, hold -0.069 ns, 449 slew violations
   eco: after hold repair, setup -0.630 ns, hold 0.050 ns, 449 slew violations
   eco: 887 cells new or resized
   [WARNING DPL-0011] Padding check failed (3).
    g_bank\[3\].u_bank.u_sram.u_macro_24
   [ERROR DPL-0033] detailed placement checks failed.

Setting the global padding to zero (e56ca1e, since reverted) did not
change it. The three names are not buffers but tie cells (``conb_1``) that
the SRAM wrappers hold, and the same check failed on the routed database
before any ECO edit. Antenna repair had placed diodes (and placement repair
two buffers) against them, inside the tie cells' padding of one site, and
the ECO stage locks every unchanged cell, so legalization could not clear
them. The stage now leaves such tie cells free (9503603), legalization moved
them clear, and their nets were routed again with the others.

The fourth run, at 6 threads, finished in 52 minutes. It changed 887 cells,
moved 890, tore up 2,275 more nets, and routed clean after one antenna
round:

::

   eco: 3 tie cells freed from their neighbours
   eco: 0 routing violations, 0 antenna nets
   timing: after the ECO, slow setup, WNS -2.265 ns, TNS -43.98 ns
   timing: after the ECO, fast hold, WNS 0.040 ns, TNS 0.00 ns
   timing: after the ECO, 594 slew and 3 capacitance violations

Hold closed at every corner and the slew misses fell from 1,775 to 594, but
the worst setup path grew from -1.911 to -2.265 ns. Its last two stages are
a ``nand2_1`` and a ``nand4`` that setup repair resized and that
legalization moved one row; the net between them was routed again with a
detour, 215 fF against 18.7 fF before, and the ``nand2_1`` takes 2.67 ns to
drive it. The same net is the worst slew (3.5 ns) and capacitance
(219 fF) miss. The stage's own estimate, taken before routing, read
-0.63 ns. The ECO's incremental global route sees the routed layout as
full, so a torn net goes where capacity is left; the stage does not yet
time its result and repair such a net again.

Detailed routing
----------------

Detailed routing took 1 h 14 min at 14 threads: 75,854 violations after the
first pass and 0 after the last, then four antenna rounds (510, 52, 13 and
2 diodes) left no antenna net and no violation.

Sign-off
--------

The final stage ran on the routed database before the ECO stage, and
``signoff run signoff/ouzel_bdp.toml`` ran on a checkout of 4622e84 with
route-8's results in 46 minutes at three jobs:

::

   SIGNOFF FAIL ouzel_bdp (not signed off): 25 passed; failed: record; open: mutants,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record group failed on route-7's figures (hold, cell count and timed
endpoints), and ``runs/signoff.csv`` now holds route-8's, copied from the
run's ``report.json``. Power on the workload was 158.1 mW and IR drop 0.04%.
The open groups read:

::

   fail setup/func/ss_100C_1v60: -1.9109 ns, u_stream_in.column_first$_SDFF_PP0_/Q to
        u_addr.g_lane[0].visit_bow[4]$_DFF_P_/D; 123 of 25293 endpoints miss, by 78.77 ns in all
   fail output_setup/func/ss_100C_1v60: -0.36191 ns, u_core_reset.stage[1]$_DFF_P_/Q to
        beam_data[19]; 37 of 178 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.069293 ns, u_packer.entry[94]$_DFF_P_/Q to
        u_packer.complete[179]$_DFF_P_/SCD; 3 of 25293 endpoints miss
   fail slew/func/ss_100C_1v60: 1775 pins over; worst _090298_/A1 1.033 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 4 pins over; worst g_bank[3].u_bank.u_sram.u_macro/dout1[10]
        32.89 fF (at most 27.56)

========================== ================ ================
Figure                     route-7          route-8
========================== ================ ================
setup at ss                -2.01 ns         -1.91 ns
endpoints missing setup    472              123
setup TNS at ss            -267.5 ns        -78.8 ns
hold, worst corner         -0.43 ns (ss)    -0.07 ns (ff)
pins over slew at ss       2,530            1,775
pins over capacitance, ss  14               4
clk skew routed, ss        2.15 ns          1.26 ns
clk skew routed, ff        1.01 ns          0.43 ns
clk port registers         1.48 ns          0.82 ns
delay buffers in the tree  1,812            555
routed utilization         49.2%            49.9%
========================== ================ ================

LVS, DRC, antennas, routing, IR drop, power, equivalence, crossings and
coverage pass. The setup misses have two causes. The lane's first stage
now ends in the bow lookup (review row R42), and its ``visit_bow``
registers are the worst endpoints. The spare bus runs from bank 2's select
register in the arm to window 17 at the band's far end, about 3.4 mm, in
the one cycle that the requirements give the bank read register to the
window, and the arm's registers are clocked late. The flow's own
extraction in the ECO stage read the same -1.911 ns as sign-off, since it
now extracts the slow corner with the same rules, so estimates and
sign-off agree on the routed layout.

Own checks of the routed layout (before the ECO stage):

============================== ===============================================
Check                          Result
============================== ===============================================
scan shift, 8 chains, 20 MHz   PASS, 11,356 flops (chains of 1,373 to 1,427)
four-state after both resets   PASS, on the final netlist
cell list, routed netlist      PASS
floorplan check, final         routed utilization 49.9% (no limit)
clock trees, ss                FAIL: clk insertion 6.68 to 7.93 ns, skew
                               1.26 ns; axil_clk 6.56 to 7.11 ns, 0.55 ns;
                               one port register 0.82 ns from the mean
clock trees, ff                FAIL: clk insertion up to 2.87 ns, skew
                               0.43 ns; axil_clk passes (0.19 ns)
============================== ===============================================

The trees were balanced within 0.57 ns at ss after the tree and grew to
1.26 ns routed. The latest sinks are the packer's in the arm, whose tree
runs from the arm's top at the bank column's right edge around the banks;
the wires of that tree were estimated at met3's resistance and routed
partly as long detours past the macros. The aim of routed skew within
0.2 ns of the figure after the tree is missed by 0.49 ns.

Sign-off's clocks group found 2,501 of 11,356 clock pins over the 150 ps
slew bar at tt (worst 512 ps at ``u_sched.source[67]``), against 98 on
route-7. The trimming downsized 3,168 leaf drivers and 935 level-one
buffers, as far as ``clkbuf_1`` and ``sdlclkp_1``, and judged only their
arrival. The next run limits it to sizes whose slew meets the bar at tt.

Sign-off after the ECO stage
----------------------------

``make signoff`` ran on a checkout of 9503603 with the locked limits
(383a50a) and route-8's results after the ECO stage, at 6 threads. The
whole ``signoff run`` took 28 minutes:

::

   SIGNOFF FAIL ouzel_bdp (not signed off): 24 passed; failed: goals, record;
   open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   fail die_area_um2: 6.8644e+06 (at most 6.67e+06)
   fail setup/func/ss_100C_1v60: -2.2652 ns, u_xbar.g_bank[0].spare_select$_DFF_P_/Q to
        g_window[11].u_window.g_slot[1].word[21]$_DFF_P_/D; 87 of 25293 endpoints miss, by 34.49 ns in all
   fail output_setup/func/ss_100C_1v60: -0.33332 ns, u_core_reset.stage[1]$_DFF_P_/Q to
        beam_valid; 14 of 178 endpoints miss
   fail slew/func/ss_100C_1v60: 594 pins over; worst _078278_/A 3.497 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 3 pins over; worst _078274_/Y 219.4 fF (at most 93.39)
   fail port_skew/func/ss_100C_1v60/clk: 0.83671 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 513.37 ps (at most 150); 2493 of 11356 pins over

========================== ================ ================
Figure                     before the ECO   after the ECO
========================== ================ ================
setup at ss                -1.911 ns        -2.265 ns
endpoints missing setup    123              87
setup TNS at ss            -78.8 ns         -34.5 ns
beam outputs missing       37               14
hold, worst corner         -0.069 ns (ff)   +0.040 ns (ff)
pins over slew at ss       1,775            594
pins over capacitance, ss  4                3
power on the workload      158.1 mW         158.4 mW
========================== ================ ================

The die area goal of the locked limits (at most 6,670,000 um2, the 46%
outline) fails on route-8's 2.62 mm square; route-9 takes the 2,582 um
square. The record group failed on the setup figure that the ECO moved.
LVS, DRC, antennas, routing, IR drop (0.042%), power, equivalence,
crossings, gate-level simulation and coverage pass. Of the own checks, scan
shift (8 chains, 11,356 flops), four-state and the floorplan check pass;
the clock-tree check fails as before the ECO (clk insertion up to 7.96 ns
and skew 1.27 ns at ss, axil_clk 7.11 ns and 0.56 ns), and the view check
failed on the pin map in the integration notes, which was from route-6 and
is now the layout's.

This is the baseline that route-9 must beat and the layout of release 1.0.
