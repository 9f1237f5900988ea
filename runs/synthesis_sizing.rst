Synthesis and sizing
====================

The first synthesis of the full design ran on the RTL of commit 325d48f with
the flow as then set (ABC's area script, no full-adder map). It gave 140,353
cells, of which 7,987 were buffers, so 132,366 logic cells against the
estimate of 38,000. The register count was 12,403.

Three causes stood out in the unit counts:

* The address unit looked up the bow table and the line-start flags once per
  window, 18 multiplexer trees of 64 and 128 inputs, and carried every
  window's values down an 8-stage pipeline.
* The scheduler compared ages and addresses pairwise in a tree for each bank.
* Wide registers that load seldom (window words, packer rows, register
  words) each had a hold multiplexer on every bit.

The address unit now shares three lookup lanes among the windows, the
scheduler uses one-hot ages, and the wide registers sit behind clock gates.
The adders and multipliers are mapped to the kit's full and half adders,
which are in the cell list.

.. list-table:: Cells after synthesis (logic cells are all cells less buffers)
   :header-rows: 1

   * - Commit
     - BEAMS
     - Adder map
     - Cells
     - Buffers
     - Logic cells
     - SRAMs
   * - 325d48f
     - 16
     - none
     - 140,353
     - 7,987
     - 132,366
     - 6
   * - b2d7fc6
     - 16
     - none
     - 103,059
     - 4,131
     - 98,928
     - 6
   * - b2d7fc6
     - 16
     - full adders
     - 78,720
     - 3,925
     - 74,795
     - 6
   * - b2d7fc6
     - 12
     - full adders
     - 69,837
     - 3,571
     - 66,266
     - 5

One beam is worth about 2,100 cells, from the difference between 16 and 12
beams. The design is therefore about 17 beams' worth above the estimate, and
no value of ``BEAMS`` from 12 to 20 comes within one beam's worth of it. The
nearest, 12, would still be 28,000 cells over.

``BEAMS`` stays at 16. At 12 beams the block would deliver 1,020 Mpixel/s
against the specification's throughput of 1,360 Mpixel/s, and it would need a
stream of 80 bits and five SRAMs, where the decompressor sends 96 bits and
the writer has 16 beams for each half brush. The estimate is missed and stays
an open item.

Timing before placement
-----------------------

Static timing of the synthesized netlist at ss, 1.60 V, 100 C, with ideal
clocks and no wires, showed two units far over the period.

.. list-table::
   :header-rows: 1

   * - Commit
     - Path
     - Slack (ns)
   * - dcb3301
     - scheduler, request to spare pick through the port 1 trees
     - -22.41
   * - dcb3301
     - address unit, lane to request bank
     - -1.38
   * - dcb3301
     - beam, register reset override to overlap
     - -2.08
   * - b2d7fc6
     - worst of the design, beam overlap (full-adder map)
     - +1.04
   * - b2d7fc6
     - worst of the design (no adder map)
     - +1.34

The scheduler's pick now runs in two stages, with requests entering one
cycle earlier so that the grant window stays at ``t + 9`` to ``t + 16``. The
beam's reset override on its overlap coefficient went with the change of the
register reset's effect edge. The full-adder map keeps a slack of 1.04 ns
with 24% fewer cells, so the flow uses it.

Cells per unit
--------------

The RTL of commit 8aa7805 (last changed in 1aef97d) was measured with
``make unit-sizes``, which took 7 minutes at two threads. The flow's flat
synthesis gave 78,480 standard cells, 3,953 of them buffers, and 11,213 flops.
The script then synthesized the design once with each unit as a black box and
once with every unit as a black box, and took each unit's cells as the
difference. Its output for that commit:

.. code-block:: text

   unit             module           n   cells  flops buffers gates  area um2 all cells
   stream input     bdp_stream_in    1     244    144      12     0      2897       244
   packer           bdp_packer       1    3273   1350     201     9     35540      3273
   bank wrapper     bdp_bank         6     104     66       1     4      1536       622
   address unit     bdp_addr         1   13769   2523     900     0     98114     13769
   scheduler        bdp_sched        1   12369   1105     308     0     70103     12369
   crossbar         bdp_xbar         1    7013      0     913     0     29409      7013
   window           bdp_window      18     460    160      15     3      4967      8281
   beam             bdp_beam        16    1611    116      68     1     13190     25776
   register slave   bdp_regs         1    2366    943      81   122     27329      2366
   top level        ouzel_bdp        1     321     12      23     0      1634       321
   flat design      ouzel_bdp                   11213    3953   225    595922     78480
   shares add up to 74034 cells, 94.3% of the flat design (+4446)
   flops of other units that change with a black box: bdp_addr as a black box: bdp_sched +270, bdp_stream_in +11

The 5.7% that no share covers comes from constants between units. With the
address unit as a black box, the scheduler keeps 270 flops that the flat
design drops, because the requests fix them, so the address unit's share is
low by those flops and their logic. The flow's own hierarchical synthesis
was tried first and gave 91,390 cells, 16% over the flat run, because ABC
then maps every module on its own.

The plan's size section compares each share with an estimate from the RTL.
Only the beam is far over it, at 1,611 cells against about 850. Its cell
types show why: 377 inverters, 360 NAND gates, 183 full adders and 176 half
adders per beam. In the flat netlist 4,009 inverters sit between a NAND gate
and an input of a full or half adder. These are the partial products of the
multipliers, mapped as a NAND and an inverter instead of an AND. Another
1,044 inverters sit between two adders.

The flow also maps every adder with a Kogge-Stone carry network. A flat
synthesis with the default carry network instead (``SYNTH_OPERATIONS_ARGS``
set to ``-noabc``, which ``SYNTH_ARGS`` already passes) gave 76,309 cells.
Booth multipliers with the Kogge-Stone network gave 79,984.

.. list-table:: Flat synthesis of 8aa7805 with other adder settings
   :header-rows: 1

   * - Adder setting
     - Cells
     - Buffers
     - Full adders
     - Half adders
     - Inverters (inv_1)
     - Area (um2, with SRAMs)
   * - Kogge-Stone (flow)
     - 78,480
     - 3,953
     - 3,207
     - 3,319
     - 9,674
     - 2,303,152
   * - default carry network
     - 76,309
     - 3,972
     - 3,811
     - 3,291
     - 9,402
     - 2,299,889
   * - Booth, Kogge-Stone
     - 79,984
     - 3,779
     - 3,225
     - 4,149
     - 5,745
     - 2,332,909

Recovery
~~~~~~~~

The figures below are estimates from the RTL and the cell types, except the
carry network, which was synthesized. None of them changes the function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Recovery
     - Saving (cells)
   * - every multiplier, mostly the beams
     - partial products mapped as a NAND and an inverter (4,009 pairs)
     - map them to ``and2_1``, which is in the cell list, before or after ABC
     - about 4,000 (up to 270 a beam)
   * - every adder
     - Kogge-Stone carry networks
     - the default carry network, if the slack allows
     - 2,171 measured
   * - address unit
     - hold selects on about 1,800 bits that load once a word or once a line
       (boundary columns, lane results, line copies)
     - a clock gate on each window's boundary group and lane-result group and
       one on the line copies, 37 in all
     - about 3,000
   * - address unit
     - ``delay_sample`` and ``offset_sample`` copy 324 register bits at every
       edge
     - read the register outputs directly; a write then takes effect one
       ``clk`` cycle later, which the interface document must state
     - about 330
   * - scheduler
     - hold selects on the 36 entries' addresses and banks (432 bits)
     - a clock gate on each entry, opened by its request
     - about 800
   * - packer
     - the drain select picks among 8 phases, but a bank is written only in the
       4 phases of its parity
     - index the entry with the bank's parity in place of the phase's low bit
     - about 900

Together these would bring the design to about 67,000 cells. The crossbar,
windows, scheduler pick, register slave and bank wrappers are within 1.2
times their estimate and have no recovery listed.

Not checked: the timing of the default carry network (the slack before
placement was 1.04 ns with the Kogge-Stone network), why ABC leaves the
partial products as NAND and inverter, and each estimated saving, which
needs the RTL change and a new run of ``make unit-sizes``. A share under
about 300 cells moves by about 150 cells between runs, so the stream input,
bank wrapper and top level figures are rough.

Cells per unit after the shared window buses
--------------------------------------------

``make unit-sizes`` ran again on the RTL of b92a2fb, in which each window
forms its own word select and the crossbar keeps only the spare bus, at 2
threads. Its output:

::

   unit             module           n   cells  flops buffers gates  area um2 all cells
   stream input     bdp_stream_in    1     698    144      17     0      5157       698
   packer           bdp_packer       1    4061   1350     235     9     38544      4061
   bank wrapper     bdp_bank         6     156     66       5     4      1766       935
   address unit     bdp_addr         1   13451   2172     859     0     89926     13451
   scheduler        bdp_sched        1   13167    896     335     0     70324     13167
   crossbar         bdp_xbar         1     576      0      36     0      2725       576
   window           bdp_window      18    1030    198      69     3      7914     18533
   beam             bdp_beam        16    1645    116      68     1     13298     26316
   register slave   bdp_regs         1    2658    943      95   122     28524      2658
   top level        ouzel_bdp        1     321     12      23     0      1634       321
   flat design      ouzel_bdp                   11337    3954   225    605010     80370
   shares add up to 80716 cells, 100.4% of the flat design (-346)
   flops of other units that change with a black box: bdp_addr as a black box: bdp_sched +270, bdp_stream_in +11; bdp_window as a black box: bdp_sched +3

The design grew by 1,890 cells (2.4%), most of them in the windows, which
now hold the 36 word selects (576 cells remain in the crossbar against
7,013) and the grant and lane decodes. The stream input read 698 cells
against 244 before with unchanged RTL, which shows how far a small unit's
share moves between runs. The recoveries above are not taken yet, so
``cell_estimate`` stays open.

Partial products and carry networks
-----------------------------------

Each partial product of a beam multiplier reached the netlist as a
``nand2_1`` and an ``inv_1`` ahead of the adder that takes it, 250 pairs in
each beam. The cause is ABC's area script (``ABC_AREA = 1``), which maps with
``map -B 0.9``. With that delay bias ABC maps a lone AND gate as a NAND and an
inverter even where it has slack. A test network of two AND gates mapped to
``nand2_1`` and ``clkinv_1`` with the script's command, and to one AND cell
each with ``map`` alone. Taking ``and2_2`` and ``and2_4`` out of ABC's
library changed nothing. ABC's other script (``ABC_AREA = 0``) maps the
partial products to ``and2_1`` but maps the address unit's control logic
2 ns slower.

The flow now runs the project's synthesis script (``SYNTH_SCRIPT`` set to
``flow/synth.tcl``). It is the flow's flat synthesis with one added step:
once the full and half adders are mapped, every AND gate that drives an
adder input is mapped to ``and2_1`` (``flow/partial_product.v``), so ABC
never sees it. The fan-in of one beam's stage-5 registers (its two gain
multipliers) then holds 554 cells against 806. It has 184 ``and2_1`` cells
in place of as many NAND and inverter pairs, and no buffers against 39.

The Kogge-Stone carry networks stay, now set explicitly in
``SYNTH_OPERATIONS_ARGS``. With Yosys's own Brent-Kung networks the beam's
overlap stage, the slowest path, loses 0.9 ns, which leaves 0.20 ns of slack
at the floorplan against the 1 ns that the pipeline must keep ahead of
placement and routing. The floorplan stage's report for the new setting:

.. code-block:: text

   worst slack max 1.29
   Startpoint: g_beam[10].u_beam.coefficient[10]$_SDFFE_PP0P_
   Endpoint: g_beam[10].u_beam.product_low[22]$_DFF_P_

.. list-table:: Flat synthesis of 6f2bbc1 (RTL as in b92a2fb). Area is of the
   standard cells. Slack is that of the slowest register-to-register path at
   ss after the floorplan stage. Where that stage repaired setup, the figure
   before repair is in parentheses.
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2)
     - Flops
     - Buffers
     - Slack (ns)
   * - Kogge-Stone, area script (before)
     - 80,376
     - 605,004
     - 11,337
     - 3,954
     - 1.10
   * - Brent-Kung (``SYNTH_OPERATIONS_ARGS = -noabc``)
     - 77,470
     - 598,839
     - 11,343
     - 3,955
     - 0.20
   * - Kogge-Stone, ``ABC_AREA = 0``
     - 68,005
     - 594,370
     - 11,337
     - 3,908
     - 0.01 (-1.99)
   * - Brent-Kung, ``ABC_AREA = 0``
     - 66,093
     - 592,611
     - 11,343
     - 3,979
     - -0.87 (-2.33)
   * - Booth, Kogge-Stone
     - 80,984
     - 631,430
     - 11,337
     - 3,764
     - -0.24 (-1.56)
   * - Booth, Brent-Kung
     - 79,021
     - 629,797
     - 11,343
     - 3,773
     - -0.38 (-2.50)
   * - Booth, Kogge-Stone, ``ABC_AREA = 0``
     - 81,035
     - 657,490
     - 11,337
     - 5,467
     - -0.25 (-2.24)
   * - Kogge-Stone, ``map`` without ``-B``
     - 76,598
     - 598,030
     - 11,337
     - 3,561
     - 1.16
   * - Partial products, Brent-Kung
     - 72,802
     - 592,198
     - 11,343
     - 3,071
     - 0.30
   * - Partial products, Kogge-Stone, ``map`` without ``-B``
     - 75,885
     - 606,468
     - 11,337
     - 3,377
     - 1.42
   * - Partial products, Kogge-Stone (now)
     - 75,191
     - 595,948
     - 11,337
     - 3,042
     - 1.29

``make unit-sizes`` with the new setting gives the beam 1,301 cells
(1,645 before), 12,581 um2 (13,298) and 116 flops, which is 20,821 cells for
the 16 beams against 26,316. The flat design has 75,185 cells. The beam is
still 1.5 times its estimate, mostly in the Kogge-Stone networks and 139
inverters. The shares of the packer (3,408 against 4,061) and the scheduler
(12,650 against 13,167) also fell with unchanged RTL, since ABC maps the
whole design at once.

Not checked: equivalence of the new netlist (the ``design`` checks of
``signoff``), placement and routing with it, and the design's timing after
the tree.
