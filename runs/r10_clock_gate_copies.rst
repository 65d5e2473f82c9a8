r10 Clock gate copies
=====================

In the r08 tree every tracker entry had one clock gate for about 130 flops,
spread over the entry's fields. The tree builder put a tree of three levels
under each gate, so the gated flops arrived later than the ungated ones and
spread widely, and the gate's own clock pin came 180 to 200 ps ahead of its
flops, which took that much from every enable path. With placement
parasitics, on the band-mouth floorplan of r09 (slow corner, rising clock at
the register clock pins):

.. list-table::
   :header-rows: 1

   * - Flops
     - One gate an entry (ps)
     - Gate copies (ps)
   * - gated, 10th to 90th percentile
     - 444 to 502
     - 424 to 483
   * - ungated, 10th to 90th percentile
     - 410 to 507
     - 406 to 435

Before the tree is built, each gate with more than one leaf of flops is now
copied. The flops are split into groups of about 24 (the sink cluster size)
by k-means on their positions, and each group gets a copy of the gate,
placed at its centre, on the same enable, test enable and clock. The
tracker's and range table's gates took 144 copies. Each copy then drives its
group as a leaf buffer would. The equivalence check proves clock gates as
enables, so the copies change no state.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - One gate an entry
     - Gate copies
   * - Setup WNS, slow corner (ps)
     - -63.5
     - -0.04
   * - Hold WNS, both corners (ps)
     - +10.0
     - +7.3
   * - Instances
     - 60,849
     - 60,338

These are trial runs of the r09 floorplan with placement parasitics. The
flow run with both changes is r11.
