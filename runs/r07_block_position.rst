r07 SRAM block moved east
=========================

The global route of r06 overflowed only between x = 160 and 250 um, the span
of the SRAM columns, and almost all of it was horizontal. Counting, at cuts
every 5 um, the nets whose pins lie on both sides, against the horizontal
tracks left after derating (the band on M2, M4 and M6, and M6 alone over the
macro rows), gave the cause:

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - Nets across
     - Horizontal tracks
     - Ratio
   * - 120 (west logic)
     - 2,226
     - 3,967
     - 0.56
   * - 200 (SRAM column)
     - 2,466
     - 1,926
     - 1.28
   * - 225 (SRAM column)
     - 2,630
     - 1,926
     - 1.37
   * - 260 (east logic)
     - 2,202
     - 3,967
     - 0.56

At the cut x = 240, 805 of the nets across were tracker entry and line-copy
nets. The histogram of register positions showed why: the range table, the
reply order, the host input and the event record filled the west end at the
placement density of 0.60, and the tracker's 2,208 line registers spilled into
the band and the east region (940 of them east of x = 240), while part of the
issue unit sat west of the block.

Two fixes were tried from the r06 netlist:

* A placement region west of the block holding the west units' registers with
  their fan-in cones (39,051 cells). Every other cell must then fit outside it,
  and the nets between the tracker and the issue unit's select logic became
  150 um long. Setup at placement fell to -466.6 ps and the overflow rose to
  298,347. Rejected.
* The east region cut from 17% to 8% of the core width, and the placement
  density target raised from 0.60 to 0.70, so the west end holds its own
  units. Kept.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Overflow (10 rounds)
     - Instances
   * - r06
     - -48.7
     - -0.6
     - 54,534
     - 56,875
   * - west region
     - -466.6
     - -213.5
     - 298,347
     - 57,345
   * - r07
     - +5.8
     - 0.0
     - 100
     - 55,812

The overflow left in r07 is 19 on M2, 8 on M4 and 73 on M6, from a global
route of ten rounds.
