r09 Global route after the clock tree
=====================================

The global route of the r08 clock-tree database (commit 9935b95) did not
converge. Two trial routes of the same database, each with 15 rip-up rounds
and congestion allowed, ended as follows::

    adjustment 0.25, M6 0.10:  M2 216  M4 287  M6 1168  total 1683
    adjustment 0.20, M6 0.10:  M2 131  M4 156  M6  822  total 1122

Usage over the whole core was only 45%. The overflow sat in a strip from
x = 186.4 to 194.4 um, the old-value column and the gap behind it, and was
spread evenly from the south edge to the north edge. The macros block M1 to
M4, so over the two SRAM rows M6 is the only horizontal layer, and the band
between the rows carries the rest.

Nets whose pins lie on both sides of a vertical cut were counted on the
same database:

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Nets crossing
   * - 180, west of the block
     - 2,292
   * - 191, over the old-value column
     - 1,746
   * - 200, over the first operand column
     - 1,537
   * - 215
     - 1,395
   * - 240
     - 1,113
   * - 265
     - 914
   * - 276, east edge of the block
     - 852

At x = 191 the crossing nets were 1,082 nets between cells that end before
the east region, 204 combining, 133 operand and 64 old-value write data nets,
127 nets to the east region and 125 clock nets. The tracks across that cut
are about 875 on M6 over the rows and about 1,130 in the 18.25 um band
(M2, M4 and M6), or about 1,600 after derating. About 210 of the crossing
nets ended between x = 191 and 200, where the band in front of the first two
columns serves no SRAM pin: they were cells placed there.

Fixes (commit da92f14):

* A hard placement blockage covers the band in front of the old-value and
  first operand columns, from the block's west edge to the first pin channel.
  Its tap cells move to its east edge, and a spare group that would fall in it
  moves just past that edge.
* M6 is no longer derated in global routing (0.10 before). Each 0.57 um
  routing cell over a row then holds nine M6 tracks instead of eight.

Trial runs of the changed floorplan, each through the clock tree and the
global route with repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS (ps)
     - Placement overflow
     - Route after tree
     - WNS after route repair (ps)
   * - r08 database
     - +5.8
     - 100
     - 1,122 to 1,683 after 30 rounds
     - not reached
   * - band mouth, M6 0, 4:1
     - -87.1
     - 0
     - 0 after 12 rounds, 5 min
     - -156.0 (hold -11.2)
   * - the same at 3.86:1
     - -6.6
     - 0
     - 0 after 12 rounds, 6 min
     - -165.5 (hold -34.3)

The 4:1 outline is kept. The taller outline routed no better and
gave no better slack after the route.

The route repair starts from far worse slack than the tree stage had, -299
and -285 ps in these runs. Estimated with the global routes, the clock
arrives 55 ps later on average over 1,748 clock-tree pins, and up to 123 ps
later deep in the gated subtrees, so the skew that the tree builder balanced
with its own wire estimate opens up again. That is the subject of r10.
