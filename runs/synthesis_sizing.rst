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
