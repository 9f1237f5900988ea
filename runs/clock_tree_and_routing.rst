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
