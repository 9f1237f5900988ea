Ouzel-BDP integration notes
===========================

Ouzel-BDP is hardened flat as ``ouzel_bdp`` and placed twice on the chip, once
per half brush. This page lists what the chip must provide for the block's
timing and function to hold. The ports and registers are in the interface
document (Ouzel-BDP interface).

Clocks
------

``clk`` and ``axil_clk`` enter at separate ports. ``axil_clk`` must be ``clk``
divided by 2 from the chip's clock generator, with its rising edges aligned
to every other rising edge of ``clk``. The block times every transfer between
the two clocks in one ``clk`` period and carries no synchronizer between
them.

The skew between the two clock ports must stay within 0.10 ns at every corner,
in both directions. The block's constraints add this skew to the setup and
hold uncertainty between the two clocks, so a larger skew is not covered by
the block's sign-off, and the block's timing model does not expose these
internal paths to chip timing.

In test mode the clock generator must pass ``clk`` straight to ``axil_clk``,
so that all eight scan chains shift at the 20 MHz tester clock.

Resets
------

Both resets are asynchronous at the ports and are synchronized inside the
block. Hold ``rst_n`` low for at least 3 ``clk`` cycles and ``axil_rst_n`` for
at least 3 ``axil_clk`` cycles, with the clocks running.

At power-up the registers hold unknown values until the register reset has
acted, and the core reads them as soon as its own reset ends. Release
``rst_n`` only after ``axil_rst_n`` has been low for at least 3 ``axil_clk``
cycles. Later resets of either domain alone need no order.

Stream
------

The decompressor must start every scan line on a word boundary, make every
line a multiple of 8 columns, and end every line, the last of a stripe too,
with at least the largest delay in use plus 16 blank columns. The block has
no backpressure on the beam bus. ``s_axis_tready`` falls only during a core
reset or while ``CONTROL.enable`` is clear.

Power
-----

The supply pins are the block's met5 straps, ``VPWR`` and ``VGND``. Met5 outside
those straps is free for the chip's routing. The notch of the outline holds
no cell, wire or strap.
