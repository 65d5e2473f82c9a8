r11 First full pass
===================

The flow of commit 651dea7 (RTL of 0f04acf, ``TRACKER_DEPTH`` 48) was run
from the floorplan to detailed routing at 8 threads, with the band mouth kept
free (r09) and the clock gates copied per leaf (r10). A fresh clone of the
same commit, synthesized from scratch, gave the same figures at every stage
through the global route, line for line.

Lines from the logs::

    floorplan: cells 7984.0 um2, macros 3277.1 um2, core 296.838 x 74.250 um (22040.2 um2)
    spares: 33 groups, 1853 cells, 208.0 um2 (2.52% of 8247.6 um2)
    place: 55954 instances after spares and repair (54046 before spares)
    cts: 144 clock gate copies
    cts: mean flop latency 413.5 ps, 28 SRAM gates on 13 taps
    cts: 60316 instances after repair (58238 before)
    Total          3218357       1378062           42.82%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:06:14

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - Instances
   * - Placement
     - placement
     - -87.1
     - -
     - -
     - 0 (10 rounds)
     - 55,954
   * - Clock tree and repair
     - placement
     - -4.3
     - -
     - +9.2
     - -
     - 60,316
   * - Global route, before repair
     - global route
     - -241.6
     - -
     - -39.4
     - 0 (16 rounds)
     - -
   * - Global route, after repair
     - global route
     - -53.6
     - -5.24
     - -16.7
     - 0
     - 61,283

The worst setup endpoints after the global route are the tracker's waiting,
open, valid and tail bits and the entry epochs, all within the tracker's
update logic, and the read gate enables of the old-value SRAMs, whose gates
sit on an early tap. The worst hold endpoints are a few destination and line
registers of the tracker and the write masks of one combining SRAM, all
within 17 ps.

The project's checks on the global-route database::

    ok      SLVT share         5658 of 57846 standard cells, 9.8%, limit 25%
    figure  placed instances   61283 (57846 standard cells, 3423 taps, 14 macros, 0 not placed), 1.28 times the 48000 planned
    ok      start utilization  51.6% (7796.3 um2 synthesized, 208.0 spares, 99.8 taps, 3277.1 macros over 22040.2 um2), target 52%
    PASS: scan flush of build/honeydew_art/6_groute.odb, 8 chains of 1557/1557/1557/1557/1557/1557/1556/153 flops (97 s)
    ok    reach             0 of 63755 sites beyond 20 um, farthest 16.5 um at (298.29, 2.295)

The scan flush, which failed on chain 1 in r08, passes now that the old scan
output net is renamed before the restitch.

The congestion map of the global route (``r11_groute_congestion.png``) is
darkest over the tracker, west of the SRAM block, where the entries' match
and update logic sits at the placement density of 0.70.

Detailed routing at 8 threads is slow on this layout::

    [INFO DRT-0199]   Number of violations = 74173.     (first pass, 54 min)
    [INFO DRT-0199]   Number of violations = 39744.     (second pass, 75 min)

The third pass had started when these figures were taken. Fill, GDS, the
final extraction and the sign-off run on the layout have therefore not run.
Nothing after the global route in this record has been checked.
