Placement on the L outline
==========================

The first placement of the full design (place-1, RTL of 325d48f) missed
setup by 12.6 ns. The path was about 100 levels deep in the scheduler's
pick, which compared ages and addresses in cascaded trees and then picked
the spare read after the port 1 picks. On 2.50 x 2.33 mm the cells filled
55.1% of the L, and 24 cells landed in the notch.

The scheduler was pipelined into two pick stages and the address unit
rebalanced (see the synthesis record). The outline grew to 2.50 x 2.79 mm,
since the width is fixed by the macro row (250 um left channel, three
683.1 um macros, two 60 um gaps and 60 um at the right) and the height had
to bring the utilization near 46%. A hook after global placement moves
the few repair buffers that the placer leaves in the notch to its edge and
connects the supplies of new buffers, whose supply pins were left open.

place-2 missed setup by 0.49 ns on four endpoints, all from
``s_axis_tuser`` into the 32-bit written-column counter:

::

    Startpoint: s_axis_tuser (input port clocked by clk)
    Endpoint: u_stream_in.written_count[25]

The counter now counts the registered column. place-3, on the RTL of
commit 5c9db2d with the full-adder map, met setup with 0.34 ns of slack:

::

    worst slack max 0.34
    clk period_min = 11.42 fmax = 87.55
    axil_clk period_min = 14.78 fmax = 67.67

The placed design fills 45.0% of the L (core 5.61 mm2, cells and taps
0.82 mm2, macros 1.71 mm2). ``signoff run --early`` on the placed database
passed lock, sdc, constrained, exceptions and the tap rule.

Not yet right: the beam and window logic sits mostly in the upper arm and
at the left, and not in the beam band above the beam pins, as the picture
shows. Timing is met at placement, so it was left for the clock-tree run.
