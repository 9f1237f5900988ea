Ouzel-BDP interface
===================

Ouzel-BDP takes one scan column per cycle on an AXI4-Stream slave, holds the
stripe in six line-buffer banks and drives every beam with one 8-bit intensity
per cycle. This document gives what you can see at the ports and registers of
``ouzel_bdp``. The numbers are for ``BEAMS`` = 16. Other values of ``BEAMS``
(12 to 20) change the widths as the tables say.

Sizes
-----

=================  ===========================  ==============
Name               Value                        At 16 beams
=================  ===========================  ==============
``BEAMS``          parameter, 12 to 20          16
windows            ``BEAMS + 2``                18
rows               ``BEAMS + 8``                24
banks              ``ceil(rows / 4)``           6
ring               1,024 columns, 128 words     
latency ``L0``     17 ``clk`` cycles            17
=================  ===========================  ==============

Clocks and resets
-----------------

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
``clk``        in    Core clock, 85 MHz (11.764 ns)
``axil_clk``   in    Register clock, ``clk`` divided by 2. Its rising edges
                     coincide with every other rising edge of ``clk``.
``rst_n``      in    Core reset, active low, asynchronous to the block
``axil_rst_n`` in    Register reset, active low, asynchronous to the block
============== ===== ========================================================

Each reset passes a synchronizer in its own clock domain and then acts
synchronously. The core reset has three stages and the register reset two.
``rst_n`` must be held low for at least 3 ``clk``
cycles and ``axil_rst_n`` for at least 3 ``axil_clk`` cycles. One cycle can be
lost while the synchronizer samples the asynchronous edge. Of the two cycles
that remain, the first ends at the first edge after the reset is asserted
inside the block. At that edge every control register clears, and the
register groups take their defaults through the clock gates that the register
reset opens. The second cycle keeps the beam outputs at zero until the core
pipeline behind them has cleared, because their registers clear one edge
ahead of the core. The register reset needs only the first cycle.

While the core reset is asserted inside the block, the block behaves as
follows:

* ``s_axis_tready`` is low, so no column is accepted.
* ``beam_valid``, ``beam_line_start`` and ``beam_data`` are zero.
* The status flags and the written-column count are cleared at the first
  ``clk`` edge after the core reset is asserted inside the block.
* The registers keep their values.

The core reset is asserted inside the block 3 or 4 ``clk`` edges after
``rst_n`` falls, depending on where the asynchronous edge falls, and released
3 or 4 edges after ``rst_n`` rises. Until it is asserted, the ports can still
show the running state. ``s_axis_tready`` rises in the first cycle after it is
released.

The beam outputs come straight from registers. They are cleared at the edge
at which the core reset is asserted inside the block, so the beam bus is zero
in every cycle of the core reset. In test mode the core reset follows
``rst_n`` without a synchronizer, and the beam bus is zero from the first
``clk`` edge at which ``rst_n`` is low.

While the register reset is asserted inside the block, the AXI4-Lite slave
holds every ``READY`` and ``VALID`` output low, every RW register returns to
its default, and ``STATUS`` and ``COLUMNS`` keep their values. The core runs
on with the default values, which take effect by the rules of `When writes
take effect`_. A transaction whose handshake has not completed when the
register reset is asserted is dropped, and the master must issue it again
after the reset. A write whose handshake completes at the edge where the
register reset is asserted has its response dropped, and the defaults
overwrite what it wrote to an RW register. The register reset is asserted
inside the block 2 or 3 ``axil_clk`` edges after ``axil_rst_n`` falls, and the
RW registers take their defaults at the next ``axil_clk`` edge.

The two resets are independent. Asserted together, each acts as above. At
power-up the register reset must have acted before the core reset ends,
because the core uses the register values from its first cycle.

Stream input
------------

================== ===== ====================================================
Port               Dir   Description
================== ===== ====================================================
``s_axis_tdata``   in    One column, ``4 * rows`` bits. Row ``r`` is in bits
                         ``4r+3:4r``, a 4-bit gray level.
``s_axis_tvalid``  in    Column valid
``s_axis_tready``  out   Column accepted at a rising edge of ``clk`` where
                         both are high
``s_axis_tuser``   in    First column of a scan line
``s_axis_tlast``   in    Last column of a scan line
================== ===== ====================================================

``s_axis_tready`` is high whenever the core is out of reset and the enable bit
of ``CONTROL`` is set. It never depends on ``s_axis_tvalid``.

After a core reset the block accepts and discards columns until the first
column with ``s_axis_tuser`` set. That column is column 0 of the ring and
the first written column. Every later accepted column is written, and the
column number counts on modulo 1,024.

A scan line must follow these rules for the beams to be correct:

* A line is a whole number of words, a multiple of 8 columns.
* A line ends with at least ``D + 16`` blank columns, where ``D`` is the
  largest delay in use in that line or the next. A blank column holds zero in
  every row. This holds for the last line of a stripe too, so the stream must
  carry the blank columns after the last exposed column.

A line whose first column does not fall on a word boundary, or whose
``s_axis_tlast`` column does not end a word, sets ``STATUS.line_length``. The
columns are still written in their order, and the beams of such a line are
not specified.

Beam bus
--------

==================== ===== ==================================================
Port                 Dir   Description
==================== ===== ==================================================
``beam_data``        out   ``8 * BEAMS`` bits, beam ``b`` in bits ``8b+7:8b``
``beam_valid``       out   Beam data valid
``beam_line_start``  out   First output column of a scan line
==================== ===== ==================================================

The beam bus has no backpressure. If column ``c`` is accepted at rising edge
``t``, the beam outputs change at edge ``t + L0`` (17 ``clk`` cycles) and show
for every beam ``b``

* ``beam_valid`` = 1,
* ``beam_line_start`` = the ``s_axis_tuser`` bit of column ``c``,
* ``beam_data[b]`` = the intensity of beam ``b`` computed from column
  ``c - 16 - delay[b + 1]`` (see `Beam computation`_).

Discarded columns after a core reset produce no output, are not counted and
set no flag. In every cycle that does not carry an accepted column,
``beam_valid`` and ``beam_line_start`` are zero, and ``beam_data`` is zero. A
pause in the stream therefore appears as a gap on the beam bus.

Beam computation
----------------

The computation is exact integer arithmetic. Window ``w`` (0 to ``BEAMS +
1``) belongs to beam ``w - 1``. Windows 0 and ``BEAMS + 1`` are guard windows
that only feed the edge beams' neighbor terms.

For a shown column ``s = c - 16 - delay[w]`` (modulo 1,024), the window's
cross-scan position in 1/32 row is

``y = 32 * (w + 3) + offset[w] + bow[i]``

where ``i = (p >> bow_shift) mod 64`` and ``p`` is the position of column
``s`` in its line, counted from 0 at the line's first column. The row pair
is ``r0 = y >> 5`` (arithmetic shift) and ``r0 + 1``, and the fraction is
``f = y mod 32``. With the pixels ``p0`` of row ``r0`` and ``p1`` of row
``r0 + 1`` in column ``s``, the window's dose is

``d[w] = p0 * (32 - f) + p1 * f``

a value from 0 to 480. The dose is 0 in these cases:

* column ``s`` lies before the first written column since the last core reset,
* ``r0 < 0`` or ``r0 + 1 > rows - 1``, which also sets ``STATUS.range``,
* the word that holds column ``s`` was not read in time, which also sets
  ``STATUS.underrun``.

The beam ``b`` (window ``w = b + 1``) then computes, with its coefficients
``k[b]``, ``gain[b]`` and ``level[b]``:

=========================================== =================================
Step                                        Result
=========================================== =================================
neighbor sum                                ``n = d[w - 1] + d[w + 1]``
overlap                                     ``e = 256 * d[w] - k[b] * n``
gain and level                              ``v = e * gain[b] + level[b] * 2^17 + 2^16``
round                                       ``q = v >> 17`` (arithmetic)
saturate                                    ``beam_data[b] = min(max(q, 0), 255)``
=========================================== =================================

``e`` and ``v`` are signed. With ``k`` = 0, ``gain`` = 256 and ``level`` = 0,
a beam on a row of gray level ``g`` shows ``16 * g``.

A configuration is served at full rate, so that no underrun can occur, when
it keeps to these limits at every column:

* every delay is from 0 to 976,
* the rows ``r0`` and ``r0 + 1`` of every window lie from 0 to ``rows - 1``,
* the combined shifts ``offset[w] + bow[i]`` of all windows, each taken at
  that window's own shown column, differ by at most 32 (one row).

A delay above 976 is not allowed. The ring no longer holds the shown column,
and the beams are not specified.

The last limit counts the bow entry of each window at its own delayed column.
Windows with different delays therefore use different bow entries, and a bow
table with a large range can break the limit although every entry is legal
on its own. The reference model computes the bank load of a configuration and
tells whether it keeps to these limits.

Registers
---------

The AXI4-Lite slave runs on ``axil_clk`` with a 12-bit byte address and 32-bit
data. Every register is one aligned 32-bit word, and the two low address bits
are ignored. ``WSTRB`` selects the bytes that a write changes. An address with
no register answers ``SLVERR``, reads 0 and ignores writes. Every other access
answers ``OKAY``.

============= ======= ========= =============================================
Address       Name    Access    Fields
============= ======= ========= =============================================
``0x000``     CONTROL RW        bit 0 ``enable`` (default 1),
                                bits 7:4 ``bow_shift`` (default 3)
``0x004``     STATUS  R, W1C    bit 0 ``underrun``, bit 1 ``range``,
                                bit 2 ``line_length``
``0x008``     COLUMNS R         written-column count, 32 bits
``0x00C``     BEAMS   R         bits 7:0 ``BEAMS``
``0x100+4w``  WINDOW  RW        bits 9:0 ``delay[w]``, bits 23:16
                                ``offset[w]`` (signed, 1/32 row), for window
                                ``w`` from 0 to ``BEAMS + 1``. A delay above
                                976 is not allowed.
``0x200+4b``  BEAM    RW        bits 7:0 ``k[b]``, bits 17:8 ``gain[b]``,
                                bits 26:18 ``level[b]`` (signed), for beam
                                ``b`` from 0 to ``BEAMS - 1``
``0x300+4g``  BOW     RW        entry ``4g + j`` in bits ``8j+7:8j``
                                (signed, 1/32 row), for ``g`` from 0 to 15
============= ======= ========= =============================================

Unused bits read 0. The defaults are 0 except ``enable`` = 1, ``bow_shift`` =
3 and ``gain`` = 256. ``bow_shift`` values below 3 act as 3, and values above
12 act as 12. ``k`` and ``gain`` are unsigned with 8 fraction bits.

The status flags are kept in the ``clk`` domain. An event sets its flag at
the ``clk`` edge at which it occurs. A ``line_length`` event occurs at edge
``t + 2`` of the column, accepted at ``t``, that breaks the word rule. A
window's ``range`` and ``underrun`` events for a word occur at edges ``t + 9``
and ``t + 17`` of the column, accepted at ``t``, at which the window requests
that word. Writing 1 to a flag's bit clears it at the first ``clk`` edge after
the write's handshake. An event at that edge or later sets it again.
``COLUMNS`` counts every column written since the last core reset, from the
edge after the one at which the column is accepted, and wraps at 2^32.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

Edges in this section are rising edges of ``axil_clk``.

A write starts when ``AWVALID`` and ``WVALID`` are both high and no write
response is waiting. The slave then raises ``AWREADY`` and ``WREADY`` for the
next cycle. At the edge where both handshakes complete, the register takes the
new data and ``BVALID`` rises. ``BVALID`` stays high until ``BREADY`` is seen
at an edge. The slave waits until ``AWVALID`` and ``WVALID`` are both high, so
address and data can arrive in either order.

A read starts when ``ARVALID`` is high and no read response is waiting. The
slave raises ``ARREADY`` for the next cycle. At the edge where the handshake
completes, ``RDATA`` takes the register's value and ``RVALID`` rises. ``RVALID``
stays high until ``RREADY`` is seen at an edge.

A write or read completes only at an edge where its ``READY`` and ``VALID``
signals are high together, and one whose ``VALID`` signals the master
withdraws first (at the master's reset, for example) does not complete and
changes nothing.

Reads and writes proceed independently. A read whose handshake completes at
the same edge as a write to the same register returns the old value, and a
read that completes at any later edge returns the new one. A read of
``STATUS`` or ``COLUMNS`` returns the value as it stands just before its
handshake edge.

When writes take effect
~~~~~~~~~~~~~~~~~~~~~~~

Let ``e`` be the ``clk`` edge at which a write's ``BVALID`` rises.

================ ============================================================
Register         Effect
================ ============================================================
CONTROL enable   ``s_axis_tready`` follows from ``clk`` edge ``e + 2``. Before
                 that it can show either value.
CONTROL          A line whose first column is accepted at edge ``e + 2`` or
bow_shift,       later uses the new value, and a line whose first column is
WINDOW           accepted at edge ``e`` or earlier uses the old one. A line
                 that starts at ``e + 1`` can use either. A word takes
                 ``offset[w]`` and ``bow_shift`` from the line of the column
                 at which the window requests it (see the note below), and
                 ``p`` counts in the line of the word's shown column.
BEAM             ``beam_data`` driven at edge ``e + 4`` and later uses the
                 new value. Between ``e`` and ``e + 3`` the beam can use
                 either, and one output cycle can mix old and new fields.
BOW              A word whose request is made at edge ``e + 16`` or later uses
                 the new entry, and one requested earlier can use either.
                 See the note below.
================ ============================================================

A window requests a word 8 columns before it needs it, at the column where it
enters the word before. So a bow entry written while its entry is in use can
show in some words of a line and not in others. Write the bow table between
stripes, or while the columns that use the changed entries are more than 24
columns ahead of every window.

A window whose delay changes at a line start begins that line empty. It shows
dose 0 until its shown column reaches the first column of that line, and then
runs as usual. The columns that it skips are the previous line's blank
columns by the overscan rule, so the beam bus is the same as if the window had
run on. Where the previous line broke that rule, the doses of the skipped
columns are free. The same holds for every window after a core reset. The
skipped columns make no request, so they set neither ``range`` nor
``underrun``.

A register reset is a write of the default to every RW register. Its ``e`` is
the edge at which they take their defaults.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================== =================================
Case                                        Outcome
=========================================== =================================
Port 1 read and port 0 write of one SRAM    Never occurs. The 16-column lag
word in one cycle                           and the 976 delay limit keep every
                                            read at least 8 cycles after the
                                            word's write and 40 columns ahead
                                            of its next write.
Two windows need the same row and word      One read can serve both. Whether
in the same cycles                          it does is free.
Several windows want one bank in a cycle    The bank serves one on port 1,
                                            earliest deadline first, and one
                                            more can go to port 0 on the spare
                                            bus if port 0 is free. The order
                                            among requests with equal
                                            deadlines is free.
More requests than a bank can serve         The late window shows 0 for that
before their deadline                       word and ``STATUS.underrun`` is
                                            set. Which window misses is free.
Read of a register in the cycle it is       Old value (see above)
written
Status event and clear at one edge          The flag stays set.
Core reset alone                            Registers kept, stream and beam
                                            bus idle as above
Register reset alone                        Core runs on, RW registers
                                            return to defaults, slave idle
Both resets together                        Each acts as above
=========================================== =================================

Test ports
----------

============= ===== =========================================================
Port          Dir   Description
============= ===== =========================================================
``scan_en``   in    Scan shift enable. Drives the test enable of every clock
                    gate. Low in functional mode.
``test_mode`` in    Test mode. Passes ``rst_n`` and ``axil_rst_n`` straight to
                    their domains, bypassing the synchronizers. Low in
                    functional mode.
``scan_in``   in    Scan chain inputs. Chains 0 to 6 hold the ``clk`` flops and
                    chain 7 the ``axil_clk`` flops.
``scan_out``  out   Scan chain outputs
============= ===== =========================================================

In scan shift both clocks run at 20 MHz in phase. The chip's clock generator
must pass ``clk`` straight to ``axil_clk`` in test mode.
