Clock tree and global routing
=============================

Two placements went through the clock tree and into global routing at
8 threads. Neither converged in global routing, so the design has no routed
database yet.

Clock tree
----------

The stock tree builder gave clock latencies from 2.23 to 9.21 ns at ss on
the first placement (P1). Three causes were found in the tree report:

* The ``clk`` port, driven by a ``buf_2`` as the constraints assume, saw
  0.34 pF of wire to two roots, 2.56 ns of slew and 1.9 ns of delay.
* Clock gates (``sdlclkp_1``) sat up to hundreds of um from their registers,
  and one gated net took 4.2 ns. The builder then padded other branches with
  chains of up to 20 delay buffers.
* The flow timed ``scan_en`` to the gates' test enables at the functional
  clock with the 5.9 ns port budget (-5.8 ns at the clock gates), though
  sign-off holds ``scan_en`` constant in each mode.

A hook before the tree now moves each clock gate onto the centre of its
registers, upsizes it to ``sdlclkp_4``, and puts a ``clkbuf_16`` at each
clock pin. ``func.sdc`` gives ``scan_en`` a false path in the flow alone.
Eight option sets of the tree builder were compared on the same placement,
each read after the tree:

================================ ============== =========== ==========
Tree                             clk latency    worst setup worst hold
================================ ============== =========== ==========
stock                            2.23-9.21 ns   -0.91 ns    -2.10 ns
``-no_insertion_delay``          1.41-9.00 ns   -3.88 ns    -3.72 ns
macro clustering 10 / 100 um     2.37-9.47 ns   -1.29 ns    -1.64 ns
gates moved and upsized (chosen) 1.48-5.97 ns   -0.54 ns    -1.43 ns
================================ ============== =========== ==========

After timing and hold repair on the second placement (P2):

::

    worst slack max -0.38
    tns max -7.93
    worst slack min 0.03
    Inserted 883 hold buffers

The 56 failing setup endpoints are address-unit request registers and beam
products, all within 0.38 ns. Register clock pins at ss arrive from 1.49 to
6.87 ns on ``clk``, 90% of them between 4 and 6 ns. The spread is expected to
fail the sign-off item that holds port registers near the mean arrival.

Global routing
--------------

On P1, two thirds of the window registers and all of the address unit and
scheduler sat in the upper arm, and the crossbar crossed the macro rows. The
global router listed over 20,000 overflowing tiles (the report's cap) at
every snapshot, 15,018 of them over the SRAMs, with summed overflow of 51,000
to 105,000.

P2 fixes the 4,740 window and beam registers in eighteen slices of the band
above their pins during global placement (``flow/band.tcl``). Every window
and beam register then lies in the band, but the band holds about
417,000 um2 of cells in 2,480 by 290 um (58%), with the crossbar running along
it, and its horizontal tracks ran out. Global routing was stopped after 40
iterations with summed overflow still 35,000 to 64,000.

A probe raised the macro rows for a 450 um band (placement and five routing
iterations, no tree):

::

    met1 617,427 resource, 242,953 demand, overflow 34,879
    met2 660,783 resource, 316,057 demand, overflow 61,347
    met3 702,984 resource, 258,842 demand, overflow 17,990
    met4 447,762 resource, 154,940 demand, overflow 28,929
    total 2,428,956, 972,792 (40.05%), overflow 143,145

Demand is 40% of the capacity overall, so the wiring fits the die, but the
overflow is local to the band and the macro rows. Not yet tried: a lower
placement density in the band, routability-driven placement, padding on the
crossbar's select logic, a narrower register write bus into the band, and
moving part of the crossbar into the upper arm's free area. Detailed routing,
antenna repair, fill, the GDS and the layout sign-off checks did not run.

Routability-driven placement
----------------------------

A trial (route-3) repeated P2 with ``GPL_ROUTABILITY_DRIVEN = 1``, at 6
threads in a separate work area. The placer spread and inflated the cells,
and worst setup after global placement fell from -0.38 ns to -4.92 ns.
After the tree, before repair, the flow read:

::

    worst slack max -5.27
    worst slack min -1.94

Repair had not ended after 20 minutes, and the trial was stopped before
global routing, so its effect on the overflow was not measured. At this
cost in setup it was not taken into the flow.

First full pass (route-4)
-------------------------

route-4 is the committed flow at 8 threads, from the synthesized netlist of
5c9db2d, with the 330 um band, the 280 um channel between the bank rows and
every routing layer derated by 20% (``runs/global_routing.rst``).

Placement and the tree
~~~~~~~~~~~~~~~~~~~~~~

After the tree and repair, with both corners loaded in the flow:

::

    worst slack max -0.67      (before repair)
    worst slack min -1.00      (before repair)
    [INFO RSZ-0040] Inserted 12 buffers.
    [INFO RSZ-0032] Inserted 167 hold buffers.
    worst slack max -0.04
    worst slack min 0.05
    tns max -0.08

The tree is shallower than route-2's, since the scheduler no longer spreads
over both sides of row B. ``scripts/clock_tree.tcl`` on the tree database,
with wires estimated from the placement:

============ ======= ================ ========= =========
Clock        Corner  Insertion (ns)   Mean (ns) Skew (ns)
============ ======= ================ ========= =========
``clk``      ss      3.29 to 5.81     5.13      2.52
``axil_clk`` ss      3.75 to 5.02     4.54      1.27
``clk``      ff      1.30 to 2.28     2.05      0.98
``axil_clk`` ff      1.45 to 1.98     1.79      0.53
============ ======= ================ ========= =========

Of the 360 registers on port paths, 18 stream input registers
(``u_stream_in.column_data``) arrive 0.5 to 0.75 ns after sign-off's mean
``clk`` arrival at ss, and two ``axil_clk`` clock gates of the register file
arrive 0.75 to 1.0 ns before the mean. The rest lie within 0.5 ns. The
sign-off item for port registers allows 0.5 ns with macros, so these 20 are
expected to fail it.

Global routing
~~~~~~~~~~~~~~

The router took the non-default rule off about 30 clock nets at a time and
started its 20 iterations again, four rounds in 40 minutes, before the run
was stopped. ``flow/pre_route.tcl`` now clears the tree's rule on all 458
clock nets before routing. The flow's last incremental route, after power
recovery, has no ``-allow_congestion`` and stopped the stage with
``GRT-0116``, so the hook adds the flag to the incremental routes. The
congestion after 20 iterations, after the tree:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            933735        408460           43.74%            13 /  2 / 60794
    met2            824068        418931           50.84%             2 / 16 / 71290
    met3            619456        214595           34.64%            13 /  4 / 21376
    met4            384619        129010           33.54%             2 /  9 / 16590
    Total          2761878       1170996           42.40%            30 / 31 / 170050

The five-iteration probe of the same floorplan before the tree (grt-e2s)
had 24,147. Of the 20,000 tiles that the report lists, 44,000 of 58,000
units of overflow lie over the SRAMs, where no track exists. Antenna repair
on these routes found 2,903 violations, inserted 4,915 diodes in its first
round and then rerouted on one thread for over ten minutes, and the run was
stopped.

Five iterations on the same tree database (probe i1) gave far less:

::

    met1            933735        287142           30.75%             6 /  1 / 11213
    met2            824068        301545           36.59%             1 / 10 / 14782
    met3            619456        202900           32.75%             7 /  1 / 6828
    met4            384619         91061           23.68%             1 /  5 / 3779
    Total          2761878        882648           31.96%            15 / 17 / 36602

The router's later iterations spread detours over the SRAMs instead of
removing overflow, so the flow stops global routing after five iterations
and lets the detailed router start from those guides (37,289 in route-4,
after the flow's power recovery). Antenna repair then found 2,404
violations and inserted 4,609 diodes, but its incremental reroute ran over
15 minutes on one thread without ending. The first pass therefore only
checks antennas after global routing, and the antenna item stays open.

The post-tree netlist also showed that the clock hook named each root
buffer after its net, which a written netlist cannot hold (Icarus:
``'clk_root' has already been declared in this scope``). The hook now names
the buffers ``clk_root_buffer`` and ``axil_clk_root_buffer``, and a hook
before detailed routing renames any instance that shares a net's name.
With that, ``scripts/scan_shift.py`` passed all eight chains (11,213 flops)
and ``scripts/four_state.py`` passed on the post-tree netlist.

Detailed routing and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router's first iteration ended with 246,932 violations and the
second with 225,980, most of them met1 and met2 shorts (27 minutes at 8
threads). The final report then stopped on the notch's reserved obstructions
(``ODB-1111``), which ``flow/pre_final.tcl`` now keeps. The GDS, DEF,
netlist and SPEF of route-4 were written by the flow as committed in 84c3be0.

``signoff run`` of the whole design (both modes, every corner, 38 minutes)
ended in ``SIGNOFF FAIL``: 20 groups passed (among them gatesim, equiv,
rtl, bench, coverage, mutants, placement, macros, grid, power, ir, corners,
parasitics, sdc, constrained and exceptions). Structure and crossings failed
on the configuration, and pass in a run of those two groups after the
AXI4-Lite allowances and the crossing entry were fixed. Electrical, routing,
antenna, drc, lvs, slack and clocks fail on the congested route, with the
figures in ``signoff/pending``. ``runs/signoff.csv`` holds the run's
figures.

The own checks on the final layout: the cell list (93,513 instances, all
listed), the floorplan check (46.9% of the L without fill), the four-state
simulation and the scan shift (eight chains, 11,213 flops) pass.
``scripts/clock_tree.tcl`` fails at ss (``clk`` insertion 3.76 to 7.00 ns,
skew 3.24 ns) and passes at ff. Each also failed on its bad input.
