Ouzel-BDP design plan
=====================

Ouzel-BDP is the beam data path of the photomask writer ASIC. It takes one
scan column per cycle from the stripe decompressor, holds the stripe in six
line-buffer banks, and drives 16 beams with one 8-bit intensity each per cycle
at 85 MHz, which is 1.36 Gpixel/s. The level ``ouzel_bdp`` is built flat on
sky130hd with six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. What you see at
the ports and registers is specified in the interface document (Ouzel-BDP
interface). This document gives the structure behind it.

Data flow
---------

A column holds ``rows`` = ``BEAMS + 8`` pixels of 4 bits, one per row. Rows 0
to 3 and ``rows - 4`` to ``rows - 1`` are guard rows. Beam ``b`` sits at row
``b + 4``, and window ``w`` is centred on row ``w + 3``, so window ``b + 1``
serves beam ``b`` and windows 0 and ``BEAMS + 1`` are the guard windows.

The packer gathers 8 columns of each row into a 32-bit word, column ``8k``
in bits 3:0. Row ``r`` is stored in bank ``r mod banks`` at address
``(r div banks) * 128 + word``, where ``word`` is the column number divided by
8, modulo 128. With ``banks = ceil(rows / 4)`` this fits 512 words for every
``BEAMS`` from 12 to 20. The interleaved mapping spreads the reads evenly and
puts the two rows of a window in different banks.

Each window needs one word of each of its two rows every 8 columns, so the
windows together need ``2 * windows / 8`` words per cycle, 4.5 at 16 beams.
Port 1 of each bank gives one read per cycle. The packer writes 3 words per
cycle on port 0 (``rows`` words every 8 cycles), which leaves port 0 of each
bank free in at least 4 cycles of 8. The scheduler uses those free cycles for
one spare read per cycle, returned on a spare bus.

Pipeline
--------

All cycle numbers count rising edges of ``clk`` from the edge ``t`` at which
column ``c`` is accepted. The column's pixels and flags move down a fixed
pipeline with a valid bit and never stall. Only the word reads are
decoupled from it, through the scheduler.

========= =====================================================================
Edge      Step
========= =====================================================================
t         stream input register captures column ``c`` and its number
t+1       packer writes the column's pixel of every row into that row's
          word. After the 8th column the drain starts.
t+2..t+9  packer drains the write buffer, 3 words per cycle, into the bank
          write registers. The SRAM captures each write one edge later and
          writes it at the following falling edge.
t+1..t+8  address unit computes, for each window, the shown column
          ``s = c - 16 - delay``, and at a word boundary the next word's row
          pair, fraction, bank and address. Requests enter the scheduler's
          table at t+7.
t+9..t+16 scheduler may grant the request (port 1 address and enable
          registered). At t+16 an ungranted request is dropped as an underrun.
G+1       SRAM captures the address of a grant made at G and reads at the
          falling edge. The grant bus names the window. A bank with a spare
          read registers it as pending, which gates the bank's port 0 word.
G+2       bank read register (or the spare read register for a spare read)
          captures the word. The window registers its load and source.
G+3       window selects the word from the read buses into its next-word
          register
t+11      stage 0, window words for column ``c``
t+12      stage 1, pixel select of both rows and the fraction
t+13      stage 2, interpolation ``d = p0 * (32 - f) + p1 * f``
t+14      stage 3, neighbor sum ``n`` and ``3n``
t+15      stage 4, overlap ``256 d - k n`` from the digit selects of ``k``
t+16      stage 5, gain and level as two partial products
t+17      stage 6, sum, round, saturate, output register
========= =====================================================================

``L0`` is therefore 17 cycles, and a beam's window reaches its pins in 6
cycles.

The numbers follow from the worst case, delay 0 at full rate. The word after
the one that starts at column ``s = c - 16`` covers columns ``c - 8`` to
``c - 1``. Column ``c - 1`` is accepted at ``t - 1`` at the latest, so the word
is written at the falling edge after ``t + 9`` at the latest. A grant at
``t + 9`` reads at the falling edge after ``t + 10``, after the write. A grant
at ``t + 16``, the last of 8 chances, loads the window at ``t + 19``, and the
window needs that word for column ``c + 8``, whose pixel select is at
``(t + 8) + 12 = t + 20`` at the earliest. A pause only moves the pixel
select later and the write earlier, so every request has exactly 8 chances
whatever the stream does. The window's next-word register is free from
``t + 12``, when the current word moves out, and the earliest load is at
``t + 12``.

The 976-column delay limit leaves 1,024 - 16 - 976 = 32 columns, 4 words,
between the oldest word that a window reads and the word that the packer
overwrites, so no read meets a write of its own word.

The overlap stage reads ``k`` in the cycle in which it uses it, because
reading it a stage earlier would move the effect of a coefficient write by
one cycle at the pins. The coefficient register therefore keeps each of the
four radix-4 digits of ``k`` as a one-hot select of ``n``, ``2n`` or ``3n``
(all clear for 0), loaded at the same edge as ``k`` itself, and stage 3
registers ``3n`` beside ``n``. Stage 4 adds ``256 d`` and the complements of
the four selected partial products in three carry-save levels and one
carry-propagate adder. The four carry-in ones of the complements go into the
empty low bits of ``256 d``, so the result equals ``256 d - k n`` in every
bit.

The gain stage reads the gain in the cycle in which it uses it, for the same
reason. Each 5-bit half of the gain is kept as three radix-4 Booth digits,
each a select of the negated, single or doubled overlap, loaded at the same
edge as the gain. A negated row's carry-in fills the free low bits of the
next row, so each half is one carry-save level and one adder.

Units
-----

==================== ==========================================================
Module               Function
==================== ==========================================================
``bdp_stream_in``    Registers the stream at the pins, drives
                     ``s_axis_tready``, discards columns until the first
                     ``s_axis_tuser`` after a core reset, numbers the columns,
                     and checks line lengths.
``bdp_stream_state`` The stream input's control state: the enable follower,
                     the started flag, the column flags and the column
                     number. The stream input and the address unit each
                     hold one.
``bdp_packer``       Collects 8 pixels per row into a word, then drains the 24
                     words over 8 cycles. In drain cycle ``j`` it writes the
                     banks ``k`` with ``k mod 2 = j mod 2``, row
                     ``k + banks * (j div 2)``. It also keeps the line-start
                     flag of each word of the ring.
``bdp_bank``         SRAM wrapper with a clock gate on each port and the bank
                     read register on port 1. Gates the port 0 word with the
                     bank's pending spare read.
``bdp_addr``         Keeps its own copy of the stream input's control state
                     and the delays and offsets in use for the current line,
                     follows each window's shown column and bow position, and
                     makes the word requests. Sends the column and the lanes'
                     results to the windows on shared buses.
``bdp_sched``        Per bank, grants one port 1 read per cycle, earliest
                     deadline first, and one spare read per cycle over all
                     banks on a free port 0. Each read serves one request.
                     Names each read's window on a grant bus, and reports
                     underruns. Follows the packer's drain to find the free
                     port 0 cycles.
``bdp_xbar``         ORs the banks' gated port 0 words into the spare read
                     register, which drives the spare bus.
``bdp_window``       Decodes its own reads from the grant buses and selects its
                     words from the read buses. Two row slots, each with a
                     current and a next word, pixel count and select, and
                     interpolation.
``bdp_beam``         Neighbor sum, overlap, gain and level, rounding and
                     saturation, and the output register.
``bdp_regs``         AXI4-Lite slave, control and window registers, bow table,
                     beam coefficient write bus and read chain, status flags.
``bdp_sram``         Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
``bdp_clock_gate``   Wrapper of ``sky130_fd_sc_hd__sdlclkp_1``
``bdp_reset_sync``   Reset synchronizer, three stages for the core reset and
                     two for the register reset
``ouzel_bdp``        Top level
==================== ==========================================================

Address unit
~~~~~~~~~~~~

The delays and offsets in use are copied from the registers when a line's
first column is accepted. A window whose delay changed then restarts. It
cancels its requests that are still in the scheduler at ``t + 8``, and the
window clears both of its words at stage 1 of the line's first column. A load
at that same edge still counts, because it can only come from a request made
after the cancel. The window makes no request until its shown column reaches a
word that holds a line start. The same happens to every window after a core
reset.

Three lookup lanes compute the requests, each visiting six windows in a fixed
rotation, so that a window's boundary at ``t`` is visited 0 to 5 cycles later
and the request is ready at ``t + 7``. The first lane stage forms the word,
looks up its line-start flag, and looks up two bow candidates, the entry at a
registered index and entry 0 for a word that starts a line. The second stage
picks one by the registered flag, adds it to the window's base position,
clears the position on a line start, and reads the bank and block of both row
slots from a table indexed by the lower row. The flag comes from the packer's
line-start flags about 1.1 mm from the bow table, so it no longer steers the
first stage. A boundary visited at age 5 is written back at ``t + 7``, the edge at
which its request goes out, so the lane cannot take a third stage.

The bow index is therefore formed in the cycle before the visit, from the
window that the lane visits next. The lane adds one to that window's position
and shifts the sum by each shift that the visit can use: the shift held from
the window's last boundary, and, for a boundary in the visit's own column, the
sampled ``bow_shift`` on a line's first column or the line's own shift on any
other column. All three indices are registered, and the visit picks one by
whether its own column is a boundary and a first column. The lane finds that
boundary, and its word, from copies of the window's sampled and active delays,
which are also taken a cycle ahead. At 12 and 20 beams a step of the rotation
has no window in some lanes, and such a step can show a boundary and put a
result on the lane bus, which no window takes. A window's position is written
back two edges after its visit and read again six cycles later, so it is the
same in both cycles. In the last cycle of a core reset the copies are taken
for the wrong window, because the rotation restarts, but the reset also clears
the stream register, so no boundary is visited in the cycle after it.

A boundary in the visit's own column needs the column flags and number in
the cycle in which the stream input registers the column, and that cycle also
carries the word subtraction and the 128:1 line-start select. The stream
input sits at the top of the notch's inner edge and the address unit under
the notch, so the address unit keeps its own instance of the stream input's
control state (``bdp_stream_state``) beside the lanes and reads only that
one. It takes ``s_axis_tvalid``, ``s_axis_tuser``, ``enable`` and the core
reset, as the stream input's does, and holds the enable follower, the
started flag, the column valid and first flags and the column number. A
register after the stream input's column would move every request by a
cycle. A copy without the started flag would mark the columns that the
stream input discards after a core reset released mid-line, and a copy
without the counter would leave the counter's path to the lanes in place.
The stream port
inputs have 7.3 ns at ss to reach it. The column number has no reset in
either instance and is defined once a line has started.

The two instances have the same inputs, and synthesis merges flops of the
same inputs. Left alone, Yosys folds the two enable followers into one
flop, and the other registers stay apart only through their own feedback.
The flow's synthesis therefore puts a keep attribute on every flop of
``bdp_stream_state``, which holds through flattening, flop mapping and ABC,
and ``make check-cells`` fails unless the synthesized netlist holds all 14
flops of each instance by name (``u_stream_in.u_state`` and
``u_addr.u_stream_state``), each with a load. In RTL simulation an assertion
at the top level requires the two to agree in every cycle, the column number
once a line has started.

The entry is looked up one cycle before the second stage uses it, but it must
be the value that the table holds in that second cycle. A bow write or a
register reset that loads the table at the edge between the two stages is
therefore taken from the slave's write bus. The slave names the entries that
load at the next ``clk`` edge (``bow_load_group``, ``bow_load_strobe``) and
their value. A write holds ``write_ready`` for two ``clk`` cycles, and only the
second ends at an ``axil_clk`` edge, which the slave finds by sampling
``write_ready`` and its reset on ``clk``. In test mode the chip's clock
generator passes ``clk`` straight to ``axil_clk``, every ``clk`` edge is an
``axil_clk`` edge, and the slave names the loading entries in every cycle of
a write or a reset.

Each window follows its shown column ``s``. At a word boundary
(``s mod 8 = 0``) it requests the next word, ``s / 8 + 1``. The word's bow
position counts words since the last word with the line-start flag, which
resets it to 0. The bow index is that position shifted right by
``bow_shift - 3``, modulo 64. The row pair and fraction follow from
``y = 32 (w + 3) + offset + bow``. A word whose first column lies before the
first written column, or whose rows fall outside the guard rows, is marked
empty and makes no request. An out-of-range row sets the range flag.

Each lane's result for a window (the fraction, the row-slot order and whether
a request goes out) is registered onto a lane bus, tagged with the lane's
step, and the window takes the results of its own step. The window finds its
own word boundaries from the column number at ``t + 1`` and the low three bits
of the line's delay, which the address unit drives to each window together
with its restart flag. The window keeps the last result of its step in a
request register. At ``t + 8`` of a boundary it holds that result for the
boundary, taking it straight from the lane bus if the lane writes at that
edge, and it loads the held result into its next word's settings when the
boundary's column reaches stage 0. It counts the pixel index ``s mod 8`` from the
column number at ``t + 10`` and the delay bits taken at ``t + 9`` of the
line's first column.

Scheduler
~~~~~~~~~

The table holds one entry for each row slot of each window, 36 at 16 beams,
with a one-hot bank, a 9-bit address, a pending bit and an 8-bit one-hot age
that shifts every cycle. Every request has the same 8 chances, so earliest
deadline first is oldest first. A request enters at ``t + 7`` and takes part
in the pick from the cycle that ends at ``t + 8``.

The pick has two stages. In the first, each bank finds the oldest age class
among its pending requests and gives port 1 to the lowest window of that
class. Its spare candidate is the next request in age order, which is the
highest other entry of that class, or else the highest entry of the next
class. The port 1 pick leaves the table at once. One cycle later the second
stage loads the port 1 address registers and gives the spare read to the
oldest candidate among the banks whose port 0 the packer leaves free at the
next edge, and on a tie of age class to the bank with more pending
requests, a count that the first stage takes from the table's registers.
Grants therefore stay at edges ``t + 9`` to ``t + 16``.

The scheduler needs to know which banks the packer writes at the next edge.
It keeps its own one-hot copy of the packer's drain counter, started by a
column in phase 7, so that the packer's counter does not feed the pick over
the length of the bank column. The copy is coded differently from the
packer's so that synthesis does not merge the two.

The first stage sees a spare issue one cycle late. It holds back the previous
spare candidate while that bank's port 0 is free, except at the last chance,
and a port 1 pick of a request that went out on the spare bus at the last edge
is cancelled. A request with no grant by ``t + 16`` is dropped and counted as
an underrun. A cancel at ``t + 8`` clears the window's entries and masks its
registered picks in the same cycle, so no grant at ``t + 9`` or later serves
a cancelled request. Requests for the same word are not merged, since the
bank-load bound does not need it.

One edge after a grant, each bank's port 1 read and the spare read go out on
a grant bus with the window and the row slot. With an even bank count the
bank gives the slot, so only the spare bus carries it. Each window decodes
the buses into its own load and one-hot source registers at ``G + 2``, which
select the word from the bank buses and the spare bus at ``G + 3``. The
decode stays within the window, and only the seven read buses and the grant
buses run the length of the band.

Row slots
~~~~~~~~~

With an even number of banks the even rows are in the even banks, so each
window has an even slot, which selects among the even banks and the spare
bus, and an odd slot for the odd banks. The lower row of a window can be
in either slot, and the word's row-slot order says which. With an odd number
of banks (12 or 20 beams) slot 0 holds the lower row and each slot selects
among every bank and the spare bus.

Bank load
~~~~~~~~~

Within the limits of the interface document, window ``w`` reads rows
``w + 3 + m`` and ``w + 4 + m``, where the shift ``m`` is one of two adjacent
integers for every window, and both rows lie in the buffer. A bank ``k``
then serves the windows of three residues modulo ``banks``, and a row
stream is one window's reads on one bank, one word every 8 columns. Port 1
gives 8 reads in 8 cycles, so a bank with more than 8 streams needs the rest
from spare reads. At full rate the packer writes each bank's port 0 in at most
4 cycles of 8, all of the bank's parity, so the spare read has 4 cycles in 8
for the even banks and 4 for the odd ones. ``scripts/bank_load.py`` goes
through every choice of shifts for each ``BEAMS`` and prints the worst case.

===== ======= ===== ================ ========================
BEAMS Windows Banks Streams on a     Spare reads in 8 cycles,
                    bank, at most    even / odd banks, at most
===== ======= ===== ================ ========================
12    14      5     9                2 / 1
13    15      6     9                1 / 1
14    16      6     9                1 / 1
15    17      6     9                1 / 1
16    18      6     9                1 / 1
17    19      7     9                2 / 1
18    20      7     9                2 / 2
19    21      7     9                2 / 2
20    22      7     10               3 / 3
===== ======= ===== ================ ========================

At 20 beams the 22 windows fall into 7 residues, one of which holds four
windows, so one bank can carry 10 streams and needs two spare reads within
one request's 8 chances. Every parity needs at most 3 of its 4 spare cycles.
The spare read goes to the oldest candidate, and among candidates of one
age class to the bank with the most pending requests, since that bank runs
out of port 1 reads first. The count saturates at 11, above the bound, and
is kept as a thermometer code, which the first stage forms in 4.4 ns at ss
where a binary adder tree took 9.7 ns (flat synthesis, before placement).
The first stage also ranks each pair of banks by it, so the spare pick
gains only one gate level over a pick by age class alone. Ranking by age
class alone gave a tie to the lower bank and dropped the tenth request of a
10-stream bank. The count is only a bound on the load. That the pick meets
every deadline within it is simulated, not proved: the beam-count test runs
the two 20-beam configurations that load a bank with 10 streams and random
configurations within the limits at every ``BEAMS`` from 12 to 20.

A shift spread beyond one row can put more streams on a bank. For example,
with offsets 0, ``bow_shift`` 3, ``delay[w] = 8 w`` and ``bow[j] = (j mod 6) - 3``
rows, every window's lower row falls in bank 0 and every upper row in bank 1,
18 reads on each of them in 8 cycles. The
interface document's limit forbids this, and the reference model reports it.

Clocking
--------

``clk`` enters at its port. ``axil_clk`` enters at its own port and is
constrained as a clock generated from ``clk`` at that port, divided by 2. The
two are timed together. A transfer from ``axil_clk`` to ``clk`` has one
``clk`` period, as does one from ``clk`` to ``axil_clk``, because every
``axil_clk`` edge is also a ``clk`` edge. The write VALIDs are the
exception. They reach ``clk`` registers only through the bow-table
announcement, which lasts the ``clk`` cycle that ends at the write's
``axil_clk`` edge, so the constraints give them two ``clk`` periods, and the
register tests assert that the announcement never ends at a ``clk`` edge
alone. The two clock ports come from
separate branches of the chip's clock generator, so their edges can differ by
up to 0.10 ns at the block's ports. The constraints add that skew to the
setup and hold uncertainty between the two clocks, and the integration notes
make it a requirement on the chip.

Clock gates sit on each SRAM port, on each bank read register, on every
register word and bow-table entry, on the beam coefficients, on the windows'
word registers and on the packer's row words. They replace the hold
multiplexers of registers that load seldom. A register group's gate opens on
its write strobe or on the synchronized register reset, so a register reset
reaches registers whose gates are otherwise closed.

The trees are budgeted at ss, where setup binds. Of the 11.764 ns ``clk``
period, 10% (1.18 ns) is given to the trees on top of the 0.35 ns setup
uncertainty. Skew takes 0.5 ns of it. The rest covers the 5% early and late
derates on the clock paths of a launch and a capture register whose paths
part at the root, which cost 0.1 times the insertion delay, so insertion may
be at most (1.18 - 0.5) / 0.1 = 6.8 ns. The kit's clock buffers are about
2.4 times faster at ff (the same tree reads a mean of 4.6 ns at ss and
1.9 ns at ff), which scales insertion to 6.8 / 2.42 = 2.8 ns there. Skew at ff is held to
half the ss figure rather than scaled, since wires and delay buffers speed
up less than the clock buffers. Port budgets count from each clock's mean
arrival at its registers, and sign-off allows a register on a port path to
lie 0.5 ns from that mean in a block with macros, at every corner.

=============================================== ============ ============
Target, for ``clk`` and ``axil_clk`` each       ss, 1.60 V   ff, 1.95 V
=============================================== ============ ============
insertion delay, every sink                      6.8 ns       2.8 ns
skew among all sinks, gated and SRAM pins too    0.5 ns       0.25 ns
port register from the clock's mean arrival      0.5 ns       0.5 ns
=============================================== ============ ============

Arrivals are nominal, the midpoint of a sink's early and late arrival,
since the timing checks carry the derates themselves. The mean is taken
over the registers alone. ``make clock-tree`` measures both corners on the
routed layout, and with estimated wires on a placed tree.

The trees are balanced by construction. The hook before the tree builder
(``flow/pre_cts.tcl``) builds them from the subset's clock buffers in four
steps, and the builder itself then has nothing left to do:

1. Every register and SRAM clock pin hangs on a leaf driver that drives at
   most 16 sinks within 60 um (half perimeter) and sits on their centre.
   Gated sinks hang on copies of their gate, upsized to ``sdlclkp_4``, and
   free sinks on ``clkbuf_4`` leaf buffers.
2. A ``clkbuf_16`` drives each group of at most 8 leaf drivers within
   120 um, gates and leaf buffers under level-one buffers of their own, so
   that the trim can give a gated group the insertion of its gate and
   sub-tree. Above that level each ``clkbuf_16`` drives the four quarters of
   its nodes, so that every leaf driver lies at the same depth. On a level
   where some child lies more than 400 um from its node, every node of the
   level drives each child through a repeater halfway.
3. The band, the arm around the banks and the crown above the top bank row
   each get such a tree, since the arm's registers lie up to 1.8 mm from
   the band's centre. The arm is split further by the row channels between
   the bank rows: each channel takes the arm's sinks nearest to it, in the
   channel and beside the banks above and below, so that no net of its
   tree crosses a bank row. On route-12, with one tree over the whole arm,
   the path to the stream input's registers went from the arm's top up to
   the upper channel and back down twice, round the middle bank row each
   time, and those registers came 0.73 ns after the mean routed. The
   crown's and each channel's tree hang on a chain of ``clkbuf_16`` at most
   800 um apart that runs up the vertical channel right of the bank column,
   with a buffer at the corner, and then along the row, so that its route
   follows the estimate.
   Trunk and chain buffers stand 800 um apart, where a ``clkbuf_16`` takes
   0.57 ns with 0.33 ns of slew at ss, against 0.40 ns a 400 um step. On
   route-8, without it, the crown's branch was reached around the banks
   and routed 0.7 ns later than its estimate. The six SRAMs' port 0 gates
   and the spare read register's gates form the port 0 branch, with the
   leaf drivers of the packer registers that drive the SRAMs' port 0
   inputs, so that those registers and the SRAMs' port 0 clock share the
   branch, and its level one groups at most 16 drivers within 700 um. The
   branch is split by the lines that its drivers sit on (the lowest row's
   bottom edge, the row channels and the top row's top edge), each line a
   small tree of its own. A chain of ``clkbuf_16`` at most 800 um apart
   starts beside the trunk buffer nearest the column of the gap between
   the bank columns, runs up that column through the band and up the gap,
   and each line's tree hangs on it where it passes the line, through a
   chain along the line. No leg of the chain runs along the band, whose
   met3, the horizontal clock layer, runs at its capacity on the full
   route: a chain started beside the node over the region tops ran its
   first net 686 um along the band's top, and the router took it round
   bank 1 on met1 and met2 (design review, row R101). The branch then
   comes out earlier than the regions on the node, and the trim pads it at
   its top. On route-12 the branch was one tree over all three lines and
   came out 0.11 ns after the mean at the median and up to 0.46 ns routed.
4. A trunk of ``clkbuf_16`` every 800 um runs from a root buffer beside
   each clock pin to the node over the region tops; the port 0 branch
   hangs on it where it crosses the gap's column.

The hook after the tree (``flow/post_cts.tcl``) trims the trees at ss to a
common target, the arrival that all but the latest 0.5% of the sinks of
both clocks reach. Both clocks share it, since transfers between them are
timed in one ``clk`` period. The earlier regions, the port 0 branch and
the smaller ``axil_clk`` tree take one delay chain at their tops.
Level-one buffers and then leaf buffers take the size, up or down, that
brings their latest sink closest to 0.1 ns before the target with their
output within 0.18 ns at ss on the placement estimate. Clock gates keep
``sdlclkp_4``, since on route-11 the trim took 81 late gates down to
``sdlclkp_2``. The slow tables run about 1.6
times the typical ones for such loads, so 0.22 ns would just meet the
150 ps bar at typical, and the rest is left for the routed wire. On
route-9, trimmed to 0.22 ns, every one of the 19 clock pins over the bar
(151 to 166 ps at tt) hung on a driver taken down to ``sdlclkp_1``,
``clkbuf_1`` or ``clkbuf_2`` with 3 to 6 loads. No gated group there held
more than 11 registers. Delay chains in two passes pad what sizing cannot
reach, each ending in a ``clkbuf_4`` or ``clkbuf_8`` sized for the load
that it drives, since ``clkbuf_1`` chains ahead of ``clkbuf_16`` loads ran
well over their figure on route-11.

The trim's estimate takes the clock wires above the leaf drivers at
0.203 fF and 0.260 ohm per um at ss (0.171 fF and 0.155 ohm at ff), the
figures fitted on route-12's 1,185 upper clock nets against sign-off's
extraction (``flow/clock_rc.tcl``). The nets that drive registers, macros
or gates take the signal figures, as the estimator and the router count
them as leaf nets. The figures before, met3's resistance with the signal
nets' 18% more capacitance, made the long met3 legs look 10 to 15% slow,
and the trim delayed the rest of the tree against them.

The router does not keep the tree's upper nets on the clock layers where
those have no room: the band's met3 runs at its capacity on the full
route, and a clock net that must run along the band for several hundred
microns is routed round the congestion, partly on met1 and met2. The
tree therefore keeps its long legs in the band upright (the port 0
branch's chain, step 3 above), and the hook after global routing lists
every upper clock net that the full route detours (routed longer than 1.5
times its pins' half perimeter plus 50 um) or puts more than 100 um of on
met1 and met2, on the full route and after the trim. The trim on the
global routes pads to the 99.5th percentile of the late arrivals.

The hook after global routing (``flow/post_grt.tcl``) runs the stage's only
repairs. The stock stage's own slew and timing repairs are skipped
(``SKIP_INCREMENTAL_REPAIR``, set by the hook before global routing),
because their incremental routes carry no congestion allowance, and one
GCell left one track over by a repair stopped three runs after a full
route with no overflow. The hook's incremental routes carry the
allowance, so such a GCell goes on to the detailed router, as two did on
route-11. In the stock order, it first repairs slew and capacitance and
then setup on the full route. It then trims the trees again on their
global routes, since on route-12 the sinks' offsets after the trim
predicted the routed ones with a residual of 0.144 ns and those on the
global routes with 0.121 ns: it measures the late arrivals at ss with the
clock nets' own layer figures (``flow/clock_layer_rc.tcl``), pads the
early branches to the 99.5th percentile in two passes, each routed before
the next is measured, and sets the flow's layer figures again. The slew
and setup repairs then run again for the pads, and the hold repair at
both corners comes last, ahead of the SRAM input pads and the last
incremental route. Once a repair's buffers leave a GCell over, every
timing query of that repair routes its nets with a scan of the whole grid
for overflow, so such a repair runs about ten times slower; the route that
closes each repair clears the GCells over.

Routing still moves the sinks against their global routes, by the wire
capacitance of each region, which sign-off extracts at about 0.228 fF per
um in the middle and left of the band and 0.17 to 0.19 fF per um at its
right end, against a layer figure of about 0.2 fF per um; on the release
1.3 attempt the routed ``clk`` tree spread 0.703 ns at ss against 0.451 ns
on its global routes. The ECO stage keeps the routed tree as it is. It has
a balance of the routed tree on its own extraction
(``flow/clock_skew.tcl``), which is off, since a pass that swaps clock
cells is timed with their nets' extracted wires while their rerouted
nets come back otherwise: on mend-6's routed layout such a pass, timed
at +0.050 ns of hold, routed to -0.190 ns at ss (review row R99). When on,
it walks ``clk`` from the
root and resizes in place the highest clock or delay buffer whose sinks
all lie at one end: first toward a stronger size where every sink is after
the register mean and some lie more than 0.24 ns after it, then toward a
weaker size or a delay buffer where the sinks lie more than 0.47 ns below
the latest sink left. Each step is timed and kept only if the other end
of the node's sinks stays within its bound at ss and the tree's ends at ff
do not widen, with the leaf nets' slew within 0.22 ns at ss, and the
stage counts every ``clk`` sink more than half the skew target from the
mean as a miss, so that it runs a pass while any is left.

The ECO stage mends the clock nets' slew. A clock driver whose leaf
sinks exceed 0.24 ns at ss (sign-off's 150 ps bar at typical came at
about 0.247 ns there) or which has a pin over the slew limit takes the
next drive of its kind that fits in place; one with no stronger size
hands the slow pins to a clkbuf_16 halfway to them. On mend-6's layout
that buffered ``u_xbar.spare_clk`` behind its sdlclkp_4 and the detoured
net above 115 sinks, which then came 0.21 ns earlier at ss; the hold
repair after it is judged on the next pass's extraction.

The clock nets above the leaf drivers are routed on met3 and met4, and the
trunks with twice the technology's spacing (0.6 um on both layers). The
router counts a net that drives registers, macros or clock gates as a leaf
net and routes it on any layer; on route-12 the leaf nets ran 82% of their
length on met1 and met2, and the nets above them 14%, where they went round
the banks. The tree's upper levels
keep the default spacing, because the rule cannot be afforded there.
Global routing of one database after the tree, with the rule on all 157
clock nets of 200 um or more, still left about 300 gcells of the band
overflowing (890 tracks) after 100 iterations. The same database routed
clean in 23 iterations without the rule and in 21 with it on the 9 trunk
nets alone, with 8.64 m of wire in both.

Every estimate of the flow takes, at ss, the wire resistance of the kit's
max extraction rules, which sign-off extracts that corner with
(``flow/layer_rc.tcl``). The platform's figures are 1.5 to 1.9 times lower,
and with them route-7 lost 0.86 ns of setup from global routing to
sign-off.

The SRAMs drive their read data after the falling edge of their port clock,
so the path from an SRAM output to the register that takes it has half a
period, 5.88 ns. The spare read register takes the port 0 words of all six
banks, and its gates sit on the port 0 branch, so that its clock and the
SRAMs' port 0 clocks share every buffer down to that branch's top and the
common path credit takes the derates above it off the half period. The
branch parts from the packer's registers at the node over the region tops,
so the writes into port 0 need hold buffers that the flow's hold repair
adds. The SRAM view is typical only (0.38 to 0.53 ns from the
falling edge to the data), so the constraints give the SRAMs' late delays
2.1 times their typical figure, the ratio of a flop's clock-to-output at ss
to typical in the cell library, and 0.9 times for the early ones. Each
SRAM output drives one ``buf_8`` over its pin, so the output's own load is
that buffer and a few microns of wire.

The global router blocks met2 and met4 on every upward edge of the GCell row
that holds a bank's top edge, across the bank's whole width, and lets each
pin on that edge out through one met4 track in the pin's own GCell column
(6.9 um wide). The ``dout0`` pins face up, 12.2 to 12.9 um apart, so a
buffer whose input lies in the next column takes that column's one track
from its neighbour. The hook before global routing therefore places each
buffer in the nearest row off the bank, with its input in its pin's column,
and fixes it there. The buffer and the net from the pin to it are kept from
every repair, from placement through the ECO stage, since repair would chain
buffers on the net and stops with an error (RSZ-3006) when it must buffer in
front of a kept buffer on a net that is not kept. ``make sram-read-nets``
lists all 384 read-data nets after global routing, or on a routed database
with sign-off's extraction, and fails unless every pin drives its own buffer
first.

Resets
------

Each reset has a synchronizer in its own domain and acts synchronously. A
core reset clears the stream input, the packer, the address unit, the
scheduler, the windows' word flags, the beam pipeline's valid bits and the
status flags. It keeps the registers. A register reset returns every
register to its default and holds the slave idle. The interface document gives
the minimum lengths and what the ports show.

Every beam port is driven by its own register in the band above its pin:
``beam_data`` from each beam's output register, ``beam_valid`` and
``beam_line_start`` from two registers at the top level. Nothing lies between
these registers and the pins. The bus must be idle in every cycle of a core
reset, so the registers clear one edge ahead of the core. The core reset
therefore has a third synchronizer stage, and the port registers clear from
the second, which is already synchronized. In test mode both follow
``rst_n`` directly. A port register that sampled the first stage could
resolve a metastable value differently from its neighbors and from the core.
The extra stage moves the core reset one ``clk`` cycle later against
``rst_n`` than in the frozen RTL.

Modes
-----

=========== ================================ ==============================
Mode        Clocks                           Held
=========== ================================ ==============================
``func``    ``clk`` 11.764 ns,               ``scan_en`` 0, ``test_mode`` 0
            ``axil_clk`` 23.528 ns
``shift``   both 50 ns, in phase             ``scan_en`` 1, ``test_mode`` 1
=========== ================================ ==============================

Full scan has eight chains. Seven hold the ``clk`` flops and one the
``axil_clk`` flops, balanced within each domain. No chain crosses a clock
domain, since the cell list has no latch for a lockup.

Unit boundaries
---------------

The signals between units are named as below. Every one is driven from a
register unless the table says otherwise. Vectors indexed by window, row slot
or bank are packed arrays with the index as the outer dimension. ``W`` is the
number of windows, ``B`` the number of banks and ``L`` the number of address
lanes.

=============================== ============ ================================
Signal                          From, to     Meaning
=============================== ============ ================================
``column_valid``                stream_in,   column accepted at ``t``, valid
                                packer       from ``t``
``column_first``                             ``s_axis_tuser`` of the column
``column_data[4*rows-1:0]``                  the pixels
``column_number[9:0]``                       ring column
``s_axis_tvalid``,              ports, addr  combinational: the stream inputs
``s_axis_tuser``                             that feed the address unit's
                                             own stream state
``word_line_start[127:0]``      packer, addr set for a word whose first
                                             column has ``s_axis_tuser``, from
                                             ``t + 1`` of that column
``column_valid``,               stream_in,   the column flags from which the
``column_number[2:0]``          sched        scheduler follows the packer's
                                             drain
``bank_write_*``                packer, bank enable, address, data
``bank_read_*``,                sched, bank  enable and address
``bank_spare_*``
``bank_read_data[B]``           bank, window port 1 read registers
``bank_spare_pending[B]``       bank, xbar   spare read in flight, from
                                             ``G + 1``
``bank_spare_data[B]``                       combinational: the port 0 word,
                                             zero unless the bank's spare
                                             read is pending
``request_valid[W][2]``         addr, sched  one pulse at ``t + 8`` per
                                             request
``request_bank[W][2]``,                      bank and SRAM address of the
``request_address[W][2]``                    row slot's word
``request_cancel[W]``                        pulse at ``t + 8`` of a restart
``grant_valid[B]``,             sched,       the bank's port 1 read granted
``grant_window[B][4:0]``,       window       at ``G``, from ``G + 1``, with
``grant_slot[B]``                            its window and row slot (read
                                             only with an odd bank count)
``spare_valid``,                             the spare read granted at ``G``,
``spare_window[4:0]``,                       from ``G + 1``, with its window
``spare_slot``                               and row slot
``spare_bank``                  sched        bank of the spare read, from
                                             ``G + 1``, left open at the top
``spare_word[31:0]``            xbar, window the spare read register, from
                                             ``G + 2``
``track_valid``,                addr, window column valid and ``c mod 8`` at
``track_phase[2:0]``                         ``t + 1``
``phase_load``                               line start at ``t + 9``
``pixel_valid``,                             column valid, line start and
``pixel_first``,                             ``c mod 8`` at ``t + 10``
``pixel_phase[2:0]``
``slot_valid``, ``slot_first``               column valid and line start at
                                             stage 0, ``t + 11``
``line_phase[W][2:0]``,                      low bits of the line's delay and
``line_restart[W]``                          the restart flag, from ``t + 1``
                                             of the line's first column
``lane_valid[L]``,                           a lane's result, one edge after
``lane_step[L][2:0]``,                       the address unit takes it.
``lane_fraction[L][4:0]``,                   Window ``w`` takes lane
``lane_lower[L]``,                           ``w mod L`` at step
``lane_go[L]``                               ``w div L``.
``dose[W][8:0]``                window, beam stage 2
``dose_valid``, ``dose_first``  window, beam column valid and line start at
                                             stage 2
``underrun_event``,             sched, addr, one-cycle pulses in ``clk``
``range_event``,                stream_in,
``line_length_event``           regs
``written_count[31:0]``         stream_in,   ``COLUMNS``
                                regs
``bow_load_group[15:0]``,       regs, addr   combinational: the bow entries
``bow_load_strobe[3:0]``,                    that load at the next ``clk``
``bow_load_value[31:0]``                     edge, and their value
=============================== ============ ================================

The registers of the ``axil_clk`` domain reach the ``clk`` domain as plain
wires over a timed one-cycle transfer. ``bdp_regs`` drives ``delay[W]``,
``offset[W]``, ``bow[64]``, ``bow_shift`` and ``enable`` to the address unit
and stream input, and the bow announcement (``bow_load_group``,
``bow_load_strobe``, ``bow_load_value``) to the address lanes, which the
slave forms from ``axil_clk`` registers and from two ``clk`` flops that
sample ``write_ready`` and the register reset. The beam coefficients live in ``bdp_beam``, beside each
beam. ``bdp_regs`` drives them over a shared write bus (``coefficient_write``,
``coefficient_beam``, ``coefficient_data[26:0]``, ``coefficient_strobe[3:0]``),
and reads them back over a chain (``coefficient_read_beam``,
``coefficient_read_in``, ``coefficient_read_out``) in which each beam passes on
the word of the addressed beam or its own.

Control paths across the band
-----------------------------

Only the path from a bank read register to a window is bound to one cycle,
over the read buses and the spare bus. Every other control path between units
that can lie more than about 1 mm apart starts and ends at a register with
only a select or a decode between. The spare bus starts at one register.
Each bank registers its own spare read as pending at ``G + 1``, while the
SRAM read is in flight, and that bit gates the bank's port 0 output beside
the SRAM pins. The six gated words are ORed into the spare read register,
which captures at ``G + 2``. The select therefore acts in the SRAM cycle and
not in the cycle across the band. The pending bit is the bank's own, because
a select registered from ``spare_bank`` beside the banks would load at
``G + 2``, a cycle late.

=============================== ===================================================
Path                            Between the registers
=============================== ===================================================
bank to window                  AND-OR of the read registers and the window's
                                source registers (the one-cycle path)
spare bus to window             the spare read register, then the window's
                                source select
scheduler to windows            grant and spare tags, decoded in each window
address unit to windows         lane results, decoded by step, and the column
                                flags, compared with the line's delay bits
scheduler to banks              port enables and addresses, the port 0
                                address select and the clock gates
packer to banks                 write enable, address and data, the same
stream input to packer          column decode into the nibble and load gates
stream input to scheduler       the phase-7 decode that starts the drain copy
register slave to address unit  delays and offsets registered on arrival, the
                                64:1 bow select and the write bypass
register slave to beams         write decode and strobe selects
window 0 to the beams           column valid down the output pipeline, the
                                select in each beam's output register
=============================== ===================================================

These paths still carry more than a select or a decode:

================================ ==================================================
Path                             Logic, and why it stays
================================ ==================================================
address unit's stream state to   the word subtraction, the 128:1 line-start
the lanes                        select and the choice of the registered bow
                                 index for a boundary visited in its own
                                 column's cycle. The path starts at the
                                 address unit's own copy of the stream state
                                 beside the lanes, since a register after the
                                 stream input's column would move every
                                 request by one cycle.
address unit to scheduler        the first pick stage over the requests that
                                 arrive at ``t + 7``. The two units share the
                                 region under the notch, and a register before
                                 the pick would move every grant.
address lanes, second stage      the 11-bit sum of base position and bow entry,
                                 the range check and the request. It stays
                                 inside the address unit, which is kept compact.
address unit to windows          the 3-bit pixel index, the column phase less
                                 the line's delay bits. A local copy of the
                                 phase would be merged across the 18 windows.
beam coefficient read chain      16 selects in series along the band, in
                                 ``axil_clk`` (23.5 ns). A register in the chain
                                 would change the read latency.
================================ ==================================================

Size
----

The planned size is the requirements' estimate of about 38,000 cells, and
the synthesized netlist may hold at most 1.5 times it, 57,000 cells. At 16
beams the flow's flat synthesis of the frozen RTL gives 76,152
standard cells, of which 3,121 are buffers, and 11,356 flops, with 225 clock
gates and 601,224 um2 of standard cells beside the six SRAMs. This misses
that limit, and ``BEAMS`` stays 16. The units' functions alone, counted as
the table's last column counts them, need 59,930 cells, more than the limit,
and every unit lies within 1.65 times its own count.

``make unit-sizes`` gives each unit's share. It synthesizes the design with
the flow's settings once flat and once with each unit as a black box, and a
unit's cells are the difference. Its flops are counted by name in the flat
netlist. The shares cover 74,944 cells, 98.4% of the flat count. The
difference comes from constants that pass between units. With the address
unit as a black box, for example, the scheduler keeps 270 flops and the
stream input 11 that the flat design drops. A share below about 300 cells
can also move by about 150 cells between runs, because ABC maps the whole
design at once.

The estimate in the last column counts one cell for a flop, an AND, or a
full or half adder, two cells for a 2:1 select and 1.25 cells a bit for
each input of an AND-OR select, with ripple-carry adders.

============== ===== ======= ====== ======== ================================= ========
Unit           Count Cells   Flops  Cells in What sets the size                Estimate
                     each    each   all                                        each
============== ===== ======= ====== ======== ================================= ========
stream input   1     354     144    354      column register (4 bits a row),   280
                                             column number and count
packer         1     3,581   1,350  3,581    8 x rows x 4 pixel bits, 336      3,750
                                             kept nibbles, 128 line-start
                                             flags, six write registers, an
                                             8:1 drain select of 6 x 32 bits
bank wrapper   6     137     66     821      two 32-bit read registers, four   100
                                             clock gates
address unit   1     14,010  2,178  14,010   104 flops a window, 52 a lane,    12,800
                                             972 register copies; in each of
                                             3 lanes a 64:1 bow select of 8
                                             bits, a 128:1 flag select and a
                                             6:1 gather of 67 bits; hold
                                             selects on about 1,800 bits
scheduler      1     13,537  901    13,537   36 entries of 21 bits, the grant  11,400
                                             pipeline, a pick in each bank
                                             over 18 entries x 8 age classes,
                                             the address selects
crossbar       1     392     6      392      the spare bus, a 6:1 AND-OR of    240
                                             32 bits
window         18    999     198    17,985   2 x (32 + 28) word bits, 78       820
                                             pipeline and settings bits, two
                                             32-bit AND-OR word selects of 4
                                             sources, the grant and lane tag
                                             compares, two 4-bit 8:1 pixel
                                             selects, a 5 x 5 multiplier
beam           16    1,324   116    21,189   27 coefficient and 94 pipeline    850
                                             bits, 8 x 10 and two 19 x 5
                                             multipliers (270 partial
                                             products, 360 adder cells), a
                                             30-bit three-input sum, the
                                             coefficient selects
register slave 1     2,754   945    2,754    18 x 18 window bits, 64 x 8 bow   2,300
                                             bits, 122 clock gates, a 32-bit
                                             read select over 40 words
top level      1     321     12     321      reset synchronizers, valid        200
                                             pipeline, beam bus gating
============== ===== ======= ====== ======== ================================= ========

The address unit, the scheduler, the packer, the window and the register
slave lie within 1.25 times their estimates. The stream input, the bank
wrapper and the crossbar read 1.3 to 1.65 times theirs, but they are small.
The beam is 1.6 times its estimate and holds 28% of the design. Synthesis
maps each partial product to an ``and2_1`` ahead of ABC, which took the beam
from 1,645 to 1,324 cells, and the rest of the difference is the
Kogge-Stone carry networks, which the beam's overlap stage needs at
11.764 ns (without them it keeps 0.20 ns of slack after the floorplan). The
run record Synthesis and sizing gives the figures.

Floorplan
---------

The outline is an L, a square of 2.582 mm by 2.582 mm (a bounding box of
6,666,724 um2) with its upper-right corner of 1.03 mm by 1.16 mm (40% of the
width by 45% of the height) removed for the decompressor. The core is the
same L, 10 um inside the die, with 5,363,834 um2. The die and core are
polygons in the database, and the notch holds no row, cell, wire or strap.

The outline follows from the starting utilization of 46%, counted on the
netlist that enters placement (scan flops included) with taps and macros
over the L's core. For a die of W by H um the core is

  A = (W - 20)(H - 20) - 0.4 W x 0.45 H

The frozen RTL gives 759,802 um2 of cells and taps and 1,707,231 um2 of
macros, so 46% needs A = 5,363,115 um2, which a square die of 2,582 um
gives (46.0%). Against the 2.62 mm square of route-8, that takes 38 um from
each side:

- The width comes out of the upper arm, which holds two macros of 683.1 um
  side by side. At 60% of 2,582 um less the core margins it leaves three
  vertical channels of 54 um, at the left, between the banks and at the
  right (60 um before).
- The height comes out of the band (930 um, 944 um before) and the two row
  channels (142 um, 150 um before), which the read registers leave once the
  spare select acts ahead of the spare read register and the port 1 read
  registers move toward the windows. The top bank row then ends 87 um below
  the core's top, which keeps the rows for the stream input and the packer.

The tree, repair, hold and diode cells add to the starting figure, and
``make final-checks`` reports the routed figure beside it.

The RTL was frozen as of commit 7411b9e, the retiming of the band's control
paths. An RTL change after it cites the report, review row or failing test
behind it. ``make lockstep`` compares every port with release 1.1's RTL
(commit 997421c), which has the same reset synchronizers, so neither design
takes a reset later than the other and no port is masked.
The beam port registers (review row R50) come from the port budget of
route-8, where 37 ``beam_data`` outputs missed by up to 0.36 ns.
The lane's first stage after the retiming (review row R42) was another, and
the bow index registered a cycle ahead answers it (R55).
The address unit's own copy of the stream input's control state (R56, R57)
comes from the sign-off of route-9, whose 29 failing endpoints all ran from
the stream input's ``column_valid`` to the lanes.
The beam's digit selects (R66) come from route-10's global routing, where
the beams' overlap registers were the worst endpoints after one SRAM output
net.

=================== ==========================================================
Region              Content
=================== ==========================================================
beam band           the bottom 930 um of the core across the whole width,
                    with the beam pins in beam order along the bottom edge
bank column         banks 0 to 5 in three rows of two at the left, above the
                    band, each mirrored (MX) so that port 1 faces down
row channels        142 um between the rows, for the SRAM output buffers,
                    the port 1 read registers where the placer puts them,
                    the spare read register above the middle row, and the
                    buses of both ports
vertical channels   54 um at the left of each bank row, between its banks
                    and at its right, kept free of cells for the wires
                    between the band and the upper rows
lower right         the region under the notch, right of the banks, which
                    the scheduler and the address unit share with the band
top of the arm      87 um above the top row, the stream input and the
                    packer at the notch's inner edge
=================== ==========================================================

The scheduler and the address unit get no placement region of their own.
Review row R41 left open whether they needed one, since placement spreads
the address unit over about 0.7 mm2 across the band's middle. Route-12 and
route-13 met setup at ss without regions (release 1.2 at +0.3185 ns, the
release 1.3 attempt at +0.1393 ns), so the item is closed without them.

The band holds the 18 windows with their word selects and the 16 beams,
about 46,000 of the design's cells. The wires that run its whole length are
the seven 32-bit read buses, 88 wires of grant, lane and column buses, and
four wires of line settings for each window, 384 in all.

A first floorplan put two rows of three banks across the lower part of the
L, which left the band 330 um. Global routing of that floorplan kept more
than 20,000 overflow after 15 iterations, nearly all of it horizontal in
the band (``grt-e2`` to ``grt-f1`` in the runs table). The banks then moved
into a column at the left, which gave a band of 600 um. Global routing of
that floorplan still overflowed in the band's left half (3,162 after 15
iterations in ``route-5``), where the placer had packed the cells to over
50% at a target density of 0.50 and left most of the core empty.

The band now takes the height that the arm can spare above the top bank
row, and the placement spreads the cells evenly. The cells and taps fill
about 22% of the core outside the macros, so the placer's target density
is 0.30. The window and beam registers are seeded in the band before global
placement, each window's in a slice of the die's width above its pins, on a
lattice of the slice's shape, and are set free after it. On one netlist,
global routing without the clock nets then ended without overflow after
20 iterations (``grt-b1``, ``grt-b3``), and 95% of the 50 um bins of the
placement lie at or below 40% density (``place-b4``). ``make image`` draws
the placement and its density map.

The register slave's registers feed the band's address unit and beams, so
the slave sits at the band's left end, and its AXI4-Lite pins, with the
clocks, resets and test ports, take the left edge beside the band. At the
top of the edge its 115 wires crossed every bank row. Every other wire
between the band and the upper rows passes the lower rows in the vertical
channels, which soft blockages keep free of cells: the read buses and
addresses of the four upper banks, the gated port 0 words of all six, and
the packer's line-start flags. The stream pins take the top 400 um of the
notch's inner edge, beside the stream input.

The read registers divide the span from the bank column to the band's far
end between two cycles. The SRAM outputs change after the falling edge, so
the cycle from an SRAM pin to its read register is half a period, and the
requirements bind the read register to the window to one period. Each read
register can therefore be placed between its SRAM and the windows, where
both cycles keep their margin. The spare bus has one read register for the
whole band. Its clock gate opens on the OR of the banks' pending spare
reads, and in test mode like every other gate.

The spare read register and the OR of the six gated port 0 words stay at
the middle of the bank column, in the row channel above the middle row, at
the centre of the port 0 outputs. Each row's port 0 outputs face up, away
from the band, so a register at the band's top would add about 0.9 mm to
the half-period cycle from the top row, while the bound cycle after the
register, which runs to the band, keeps about 1.9 ns at ss after global
routing. The placer
does not keep the register together (on route-9 five of its 32 bits lay in
the channel below the middle row), so the hook before the tree moves the
register and the logic of its OR to that centre, and legalization places
them.

=========================================== ==================================== =====
Path                                        Logic                                Cycle
=========================================== ==================================== =====
SRAM ``dout0`` to the spare read register   AND with the bank's pending spare    half
                                            read beside the pins, then OR of six
SRAM ``dout1`` to its port 1 read register  none                                 half
spare read register to window               the window's source select           one
port 1 read register to window              the window's source select           one
=========================================== ==================================== =====

Each macro's top edge lies 0.8 um above a multiple of 6.9 um, which keeps its
pins on a track pattern that global routing can reach. No macro side touches
the core edge, since the macros carry control pins on both sides and met1 to
met4 are blocked over them. The stream pins sit on the notch's inner vertical
edge, and the clocks, resets, test ports and AXI4-Lite pins on the left edge.

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
Met5 straps cross the SRAMs to reach their met4 supply pins, and the met5
straps are the block's supply pins. Signals route on met1 to met4.

Repair
------

Repair before routing judges estimated wires, and the routed wires are
longer and carry coupling to their neighbours. On route-9, before its ECO
stage, every load pin's extracted slew at ss was compared with the placement
estimate of the same netlist, and every net's extracted wire capacitance
with its estimate:

==================================== ========= ========= ========= =========
Extracted over estimated, at ss      Count     Median    75%       90%
==================================== ========= ========= ========= =========
slew, load pins above 0.3 ns         72,627    1.09      1.16      1.27
slew, load pins above 0.5 ns         13,326    1.16      1.27      1.41
wire capacitance, nets above 50 fF   8,190     1.24      1.38      1.52
wire capacitance, nets above 100 fF  2,122     1.32      1.50      1.77
==================================== ========= ========= ========= =========

Repair at placement and after global routing therefore works to 70% of the
slew and capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30). That
covers the 90th percentile of the pins that come near the slew limit, since
1 / 1.41 = 0.71. Of the 800 load pins that extraction put over 0.75 ns on
route-9 (1,328 pins with their drivers and diodes), 688 (on 247 of 313 nets) had an estimate above 0.525 ns and would
have been repaired, against 4,297 pins over 0.525 ns on the estimate. The
capacitance limit bound no pin before the ECO stage and one after it, so
the same margin serves it.

Design and setup repair draw on the plain buffers and inverters only. The
delay buffers (``clkdlybuf4s*``, ``dlygate4sd*``, ``dlymetal6s*``) are set
dont_use around every such repair and serve hold repair and the tree's trim
(``flow/repair_cells.tcl``). Repair may resize a cell to any width, since
the flow overrides the platform's ``MATCH_CELL_FOOTPRINT``. Setup after the
tree is repaired to 0.3 ns, and the slow corner's estimate takes the
platform's wire capacitance plus 18%.

The ECO stage (``flow/eco.tcl``) repairs the routed database on its
extraction and repeats until nothing fails. Each pass runs in an OpenROAD
session of its own and starts from the best pass so far with that pass's
extraction at ss and ff. In order, it:

1. sizes up each leaf clock driver whose routed sinks exceed 0.22 ns at ss;
2. repairs slew and capacitance, then puts a ``buf_16`` beside the driver of
   each net that is still over the slew limit, except the kept nets from
   the SRAM pins to their buffers (repair judges a net on its own estimate
   of the wire and skips inputs under case analysis, so on route-9 it left
   101 pins over, among them the long SRAM read nets with their antenna
   diodes and the ``test_mode`` port);
3. repairs setup by sizing and buffering, with 0.05 ns of margin for the
   new nets, which are estimated from the placement;
4. repairs hold at ss and ff with ``scan_en`` free, then puts a delay cell
   ahead of each endpoint that repair left where setup keeps 1 ns;
5. places the new and resized cells with every other cell locked, removes
   the wires of every net whose pins changed or moved, routes them, and
   repairs antennas until none is left.

Another session extracts the result and times both modes as sign-off reads
them, at ss and ff. A pass counts as worse, and is dropped, when it leaves a
routing or antenna violation or an open net, adds a hold miss, loses more
than 20 ps of setup at ss below zero, or adds failing endpoints and pins. The next pass
then starts again from the best one and repairs setup by sizing alone. One
exception: a pass dropped only because it adds pins over the slew or
capacitance limit, while it leaves fewer endpoints below the targets than
the best pass, is followed once, so that the next pass starts from it and
mends those pins on its extraction; that pass is judged against the best
one as any other. Such pins are on nets that the pass itself made, whose
routed wire only the next extraction shows (design review row R100). A
pass that is not worse becomes the best when it fails on fewer endpoints
and pins or gains setup TNS. The loop stops when nothing fails, when a pass
gains nothing, when a pass that sized alone is dropped, or after four
passes. The stage passes the best pass on to the flow even when it still
misses timing, and says so, since the sign-off run judges those misses; a
crash or a pass that routes with violations fails the make target. You find every pass's figures in ``5_4_eco_passes.txt``
in the flow's reports folder, and its log in ``5_4_eco_passN.log``.

Margin after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup after global routing is judged by class of endpoint, since each class
loses a different amount to the routed layout. ``make endpoint-classes``
lists every setup endpoint within 1.0 ns at ss with its launching and
capturing unit and the kind of stage that dominates its worst path (SRAM
output, clock, repeaters, distance or logic), and, given an earlier listing
of the same design (``BEFORE``), each class's loss. Each class must keep
after global routing at least the worst loss that release 1.1 showed for it
from global routing to sign-off's extraction:

================================ ========= =====================
Class (launch to capture)        Margin    Release 1.1 endpoints
================================ ========= =====================
stream state to lanes            0.82 ns   67
inside the lanes                 0.64 ns   31
SRAM outputs to crossbar         0.33 ns   15
stream port to stream input      0.29 ns   1
address unit to scheduler        0.26 ns   55
lanes to address unit            0.20 ns   139
inside the scheduler             0.13 ns   60
lanes to window select           0.04 ns   36
beams and windows                none      436
================================ ========= =====================

The loss comes from the estimate's capacitance on nets above about 10 fF,
which extraction puts 8% to 18% higher at the median, and from the ECO
stage, which reroutes the nets at the pins of the cells that it resizes and
brings some of them back three times as long. A class keeps a smaller margin
only once a run shows the cause of its loss removed. The beams and windows
gained 0.15 ns or more on every endpoint, mainly because their short nets
are over-estimated.
