route-9
=======

route-9 is the fourth attempt at closure. Each change answers a cause read
in route-8's own reports, and the run started from a clean checkout of its
commit with an empty build folder (``make signoff`` at 10 threads). This
record gives the stages that it reached.

What changed
------------

========================== ===================================================
Change                     Cause on route-8
========================== ===================================================
spare read register after  spare bus of 11.2 ns from a select register in the
the OR of the six banks'   arm, an AND-OR across the bank column and 3.4 mm
gated port 0 outputs       to window 17 (review rows R48, R49)
lane's bow index           ``visit_bow`` the worst endpoint, -1.91 ns routed
registered a cycle ahead   (R42, R55)
beam ports driven by       37 beam outputs -0.36 ns from one synchronizer
flops, third core reset    flop (R50)
stage
older boundaries dropped   bank word read and written in one cycle (R51)
by a visit
2,582 um square outline    44.7% starting utilization against 46%
crown tree with its own    arm's top routed 0.7 ns later than its estimate
trunk; trim within a       and set every insertion; 2,501 clock pins over
slew limit                 150 ps at tt from trimming to ``clkbuf_1``
``buf_8`` at every SRAM    4 SRAM outputs over capacitance
output
SRAM late delay 2.1 times  SRAM cycle of half a period on a typical-only view
its typical view
tie cells freed in the     ECO stage stopped on DPL-0033
ECO stage
========================== ===================================================

Synthesis and placement
-----------------------

Synthesis gave 76,978 cells with 11,344 flops and 220 clock gates
(route-8: 76,158 and 11,356). The floorplan check on the database that
enters placement read a starting utilization of 46.1% of the L's
5,360,215 um2 core, and 48.2% with placement's repair buffers; the macros
keep 54 um from each other and from the core's edges.

Clock tree
----------

The hook built a crown tree of 33 level-one buffers above the top bank row
beside the band's 641 and the arm's, and hung it on a chain up the channel
right of the bank column. The crown now comes out early and takes one delay
buffer at its top. After trimming at ss, with the estimates of placement (the hook's own
report of the register arrivals):

=========================== ================ ================
Figure                      route-8          route-9
=========================== ================ ================
clk arrival, min to max     6.92 to 7.54 ns  6.48 to 6.90 ns
clk latest before trimming  7.49 ns          6.92 ns
axil_clk arrival            6.89 to 7.50 ns  6.54 to 6.95 ns
delay buffers               555              861
setup after the tree repair -0.21 ns         -0.18 ns
hold after the tree repair  +0.05 ns         +0.05 ns
=========================== ================ ================

The spread fell from 0.62 to 0.42 ns and the latest arrival by 0.64 ns. The
slew limit of the trim (0.22 ns at ss) left more branches to delay
buffers, 861 against 555. Insertion still reaches 6.90 ns against the
6.8 ns budget.

Global routing
--------------

The first global route of route-9 ended without overflow after 25
iterations, but the incremental route after repair stopped on one vertical
overflow in the band (capacity 12, usage 13 at x = 1,035 um, y = 600 um):

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

met4 was 29% used. A 6.9 um tile holds 7.5 met4 tracks, which the router
rounds down after the adjustment, so holding back 5% instead of 10% gave
the same 6 tracks and the same stop. With met4 unadjusted (6b72118) each
tile has 7, and the route passed, but the repair then stopped on an SRAM
output buffer that was kept from change (RSZ-3006); the buffers are set
free at global routing (eb2cc32). The third attempt ran through:

============================== ================ ================
Figure                         route-8          route-9
============================== ================ ================
overflow after the first route 14 (30 iter.)    0 (25 iter.)
setup after repair             -0.88 ns         -0.26 ns
setup after the second repair  -1.87 ns         -0.41 ns
hold                           +0.05 ns         +0.05 ns
pins over slew / capacitance   not recorded     9 / 3
antenna diodes                 3,007            3,566
============================== ================ ================

The worst path after global routing is inside the scheduler, from
``u_sched.drain_slot[2]`` to ``u_sched.spare_candidate[20]``: about thirty
gates of the spare pick in one cycle, with short wires. The endpoints that
route-8 missed read, on the same estimate:

================================= ================ ================
Endpoint, setup at ss             route-8          route-9
================================= ================ ================
scheduler's spare candidates      not listed       -0.41 ns
beam overlap stage                not listed       -0.38 ns
lane ``visit_bow``                -1.91 ns routed  -0.22 ns
lane ``request_valid``            not listed       -0.06 ns
beam outputs                      -0.36 ns routed  +3.62 ns
beam outputs, hold                not listed       +0.23 ns
================================= ================ ================

The bound cycle and the SRAM cycle
----------------------------------

``scripts/path_stages.tcl`` times the bound cycle (bank read and spare
read registers to the windows) on each database. The spare bus now starts
at one register, placed at (892, 2014) um between the upper bank rows:

============================= =============== =============== ==============
Path, slack at ss             route-8, GRT    route-9, tree   route-9, GRT
============================= =============== =============== ==============
spare bus to a window         -1.87 ns        +4.08 ns        +2.88 ns
port 1 bus to a window        not listed      +4.79 ns        +4.22 ns
SRAM to the spare register    in one cell     +0.83 ns        +0.25 ns
SRAM to a port 1 register     in one cell     +2.13 ns        +1.13 ns
============================= =============== =============== ==============

The aim of 1 ns in both cycles after global routing is met for port 1 and
for the bound cycle of the spare bus, and missed by 0.75 ns for the SRAM
cycle of the spare read: the placer put the spare read register close to
the upper banks rather than between the column and the windows, and the
SRAMs are clocked 0.8 ns later than that register (6.81 against 5.98 ns
after the tree). The 20 worst bound-cycle paths are launched at 6.59 to
6.73 ns in the arm and captured at 5.88 to 6.02 ns in the band after global
routing (6.61 to 6.81 against 6.06 to 6.20 ns after the tree), so the arm
is still clocked 0.6 to 0.8 ns after the band, against the aim that it be
no later. The 5% derates take 0.75 ns of the worst spare-bus path, of which
0.31 ns on each clock branch.

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 43 minutes at 10 threads and ended with no
violation; antenna repair then took three rounds (250, 21 and 1 nets,
371 diodes in the first). The ECO stage's extraction of the routed
database read:

::

   timing: routed, slow setup, WNS -0.747 ns, TNS -13.58 ns
   timing: routed, fast hold, WNS 0.028 ns, TNS 0.00 ns
   timing: routed, 1328 slew and 0 capacitance violations

The stage repaired slew and then setup by sizing (its own estimate read
0.000 ns), changed 321 cells, tore up 824 more nets, and routed clean after
two antenna rounds. Its extraction of the result:

::

   eco: 0 routing violations, 0 antenna nets
   timing: after the ECO, slow setup, WNS -0.798 ns, TNS -6.43 ns
   timing: after the ECO, fast hold, WNS 0.052 ns, TNS 0.00 ns
   timing: after the ECO, 194 slew and 1 capacitance violations

=========================== ================= =================
Figure, own extraction      route-8 after ECO route-9 after ECO
=========================== ================= =================
setup at ss                 -2.265 ns         -0.798 ns
setup TNS at ss             -44.0 ns          -6.43 ns
hold at ff                  +0.040 ns         +0.052 ns
pins over slew              594               194
pins over capacitance       3                 1
=========================== ================= =================

As on route-8, the nets that the ECO stage routes again come back a little
longer than its estimate, so the worst path lost 0.05 ns while TNS halved.
The worst paths run from the stream input's ``column_valid`` register to
the lane's ``visit_bow`` registers, the line-start flag path that review
row R55 leaves open: the stream input sits at the notch's inner edge in
the arm and the address unit under the notch.

Sign-off
--------

``make signoff`` went on to the final stage, the views and the whole
``signoff run`` of the result after the ECO stage. A copy of the routed
database before the ECO stage was finished and signed off beside it
(``signoff run -j 3``).

::

   fail setup/func/ss_100C_1v60: -0.79805 ns, u_stream_in.column_valid$_SDFF_PP0_/Q to
        u_addr.g_lane[0].visit_bow[4]$_DFF_P_/D; 29 of 25259 endpoints miss, by 6.434 ns in all
   fail slew/func/ss_100C_1v60: 194 pins over; worst place28915/A 2.263 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_addr.boundary_age[54]$_AND_/X 465 fF
   fail slew/func/tt_025C_1v80 (clocks): 165.67 ps (at most 150); 19 of 11344 pins over

================================ ================= ================= =================
Group or figure                  route-8 after ECO route-9 before ECO route-9 after ECO
================================ ================= ================= =================
setup at ss                      -2.265 ns         -0.747 ns         -0.798 ns
endpoints missing, TNS           87, -34.5 ns      61, -13.58 ns     29, -6.43 ns
hold                             passes            passes            passes
output and input ports           14 miss           pass              pass
clock pins over 150 ps at tt     2,493             19                19
port registers from the mean     one at 0.84 ns    pass              pass
slew / capacitance pins at ss    594 / 3           1,328 / 0         194 / 1
LVS, antennas, routing, IR       pass              pass              pass
mutants                          25 of 30          not reached       25 of 30
================================ ================= ================= =================

The hold, port and port-register misses of route-8 are gone, and the clock
slew misses fell from 2,493 to 19. The remaining setup misses are the
line-start flag path into the lanes. DRC and the die-area goal pass. The
verdict:

::

   SIGNOFF FAIL ouzel_bdp (not signed off): 25 passed; failed: record; open: mutants,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` holds release 1.0's figures.
The view check failed only on the pin map of the integration notes, which
describe release 1.0.

Not done and open
-----------------

- The clock nets' spacing rule is not applied: ``create_ndr -spacing
  {met3:2x met4:2x}`` is not a form that this OpenROAD reads (ODB-1009,
  "Layer 2x not found"), so the rule carries the default width and spacing.
  It was so on route-8 as well.
- The trim still works from placement estimates, not from the clock nets'
  global routes, and the arm is not clocked ahead of the band.
- The SRAM output buffers entered placement with their supply pins open
  (global_connect skips an instance that is kept from change) and were
  connected by the ECO stage's last global_connect; the flow now connects
  them at placement (05c1308), after this run's placement.
