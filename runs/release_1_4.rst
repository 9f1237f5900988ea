Release 1.4: make signoff of 48d55a9 (main's RTL, mend-6's layout)
===================================================================

Release 1.4 is the layout of main's RTL, which mends the register slave's
handshake at its reset and the spare pick at 20 beams (design review rows
R94 and R95), with the flow of 48d55a9. ``make signoff THREADS=10`` of
48d55a9 found every stage up to detailed routing unchanged by the content
of its inputs (``scripts/stages.py``) and ran the ECO stage, the final
stage, the views, ``signoff run`` and the own checks; it started at about
15:05 UTC and ended at about 18:25 UTC with exit status 2, since
``signoff run`` failed on record and ``make clock-tree`` failed. The stages
before it come from earlier runs of commits whose stage inputs are equal
by content, at other thread counts, so this release was not built by one
uninterrupted ``make signoff`` from a clean checkout as releases 1.1 to
1.3 were; the whole flow takes about 9 h 40 min of stage time, longer
than one working session. ``runs/rtl_mends.rst`` is the record of each of
those runs.

.. image:: release_1_4_layout.png

Stages
------

Elapsed times from the flow's logs, the ECO stage onward from the run's
console, to the minute.

=========================== =========== ============ =============================================
Stage                       Run         Elapsed      Result
=========================== =========== ============ =============================================
synthesis                   mend-3,     3 min 31 s   86,647 cells (sign-off's count)
                            64b3ba7,
                            12 threads
floorplan                   mend-3      1 min 33 s
placement                   mend-3      40 min 24 s  no setup violation after placement
clock tree                  mend-3      18 min 28 s
global routing              mend-6,     3 h 0 min    0 GCells over; setup -0.19 ns (4
                            519a1d6,    57 s         endpoints), hold +0.03 ns
                            6 threads
detailed routing            cccc8e8,    2 h 17 min   0 violations, 0 antenna nets after the
                            12 threads  21 s         flow's antenna passes
ECO stage                   make-5,     about        pass 0 (routed): setup -0.002 ns at ss,
                            48d55a9,    67 min       hold -0.005 ns at ff, 11 slew pins;
                            10 threads               pass 1 followed; pass 2 kept: setup
                                                     +0.079 ns, hold +0.053 ns, 0 pins over
final stage, views          make-5      about 50 min every view read back against the layout
``signoff run``             make-5      about 63 min 27 groups passed; see below
own checks                  make-5      about 20 min ``make clock-tree`` failed; see below
=========================== =========== ============ =============================================

The ECO stage's passes are in ``runs/rtl_mends.rst`` (Mend-6's ECO stage
and sign-off). Pass 1 buffered ``u_xbar.spare_clk`` and the detoured clock
net of review row R97, repaired setup and hold, and was dropped on 14 slew
pins and 1 capacitance pin on the nets of its hold buffers; pass 2 started
from it, as review row R100 allows once, and buffered those three nets.

Sign-off
--------

``signoff run`` of the build, in ``make signoff``:

============================== ==================================== ==========================
Figure                         release 1.4                          release 1.3
============================== ==================================== ==========================
Verdict                        SIGNOFF FAIL, 27 passed; record      SIGNOFF OPEN, 28 passed
                               failed; mutants, size open;
                               after the record: SIGNOFF OPEN,
                               28 passed
Setup at ss, ``func``          +0.078765 ns, ``column_valid`` to    +0.1429 ns
                               lane 1's ``visit_bow_step[2]``
Hold at ff                     +0.053241 ns                         +0.0496 ns
Clock pins at tt               0 over 150 ps, worst 145.64 ps       0 over, worst 147.12 ps
Port registers, ``clk`` at ss  0.42241 ns from the mean             0.372 ns
Slew and capacitance           0 pins over                          0 pins over
Power on the workload at tt    176.73 mW                            173.11 mW
IR drop, static                0.0444%                              0.044%
Cell area                      1,060,970 um2                        1,035,640 um2
Wire length                    7,646,980 um                         7,384,080 um
Exceptions / excepted          5 / 64                               3 / 0
endpoints
Mutants, all-logic / control   23 of 30 / 17 of 20                  25 of 30 / 17 of 20
============================== ==================================== ==========================

Record failed because ``runs/signoff.csv`` held release 1.3's figures,
which the mends and the new layout move: cell area +2.4%, wire +3.6%,
power +2.1%, the synthesized cells +2.4%, two more exceptions (the two
multicycle commands that the register mend needs, design plan, Clocking)
with 64 endpoints under them, and a new figure, ``multicycles``. ``signoff
run --record --only bench,size,design,placement,routing,slack,power,exceptions,constrained``
on the same build (its own output folder) then wrote 16 figures into
``runs/signoff.csv``, which lands with this record. A second whole
``signoff run`` of the build (``--out build/signoff/release14``), with the
checkout holding that file and the pending list without the record rows
(d72278c), ended ``SIGNOFF OPEN``: 28 groups passed, record with 18 of 18
items among them, every figure as in the first run, and only mutants and
size open. It took 67 min beside a CI run.

Own checks
----------

``make clock-tree`` on sign-off's extraction:

=============== ============================== ================
Item            release 1.4                    target
=============== ============================== ================
``clk`` ss      6.093 to 6.928 ns, skew        0.5 / 6.8 ns
                0.835 ns, mean 6.627 ns
``clk`` ff      2.248 to 2.516 ns, skew        0.25 / 2.8 ns
                0.268 ns, mean 2.410 ns
``axil_clk`` ss 6.308 to 6.709 ns, skew        0.5 / 6.8 ns
                0.401 ns
``axil_clk`` ff 2.345 to 2.462 ns, skew        0.25 / 2.8 ns
                0.117 ns
=============== ============================== ================

The ``clk`` tree misses at ss (skew and insertion) and at ff (skew); it is
open in ``signoff/pending`` with its causes. The cell list, the floorplan
check, the four-state reset simulation, the scan shift of all eight
chains at 20 MHz and the SRAM read-net check passed on the final layout,
and each failed on its bad input. ``doc/port_registers.csv`` is written
from this build by ``scripts/port_registers.py`` over
``scripts/clock_groups.tcl`` on sign-off's extraction: 404 port registers,
none more than 0.5 ns from the mean.

Not run
-------

No ``--release`` run was made; it fails on any open item, and mutants and
size are open. No clean rebuild from an empty build folder has been made
of release 1.4.
