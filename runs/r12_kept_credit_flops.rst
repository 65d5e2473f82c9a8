r12 Placement with the B0 flops kept
====================================

Commit 4e95f6c keeps ``credit_ok_replay_1``, ``credit_ok_replay_2`` and
``event_rdata`` through synthesis for the B0 change, so the whole flow reran
from synthesis. The CI run of dbb1692 built it from a fresh clone at 8
threads::

    floorplan: cells 8004.2 um2, macros 3277.1 um2, core 297.378 x 74.250 um (22080.3 um2)
    spares: 33 groups, 1839 cells, 206.5 um2 (2.52% of 8197.3 um2)
    place: 55377 instances after spares and repair (53508 before spares)
    worst slack max 24.48
    Total          3231261       1015891           31.44%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (651dea7)
     - r12 (dbb1692)
   * - Synthesized cells
     - 49,399
     - 49,671
   * - Core
     - 296.838 x 74.250 um
     - 297.378 x 74.250 um
   * - Instances after placement
     - 55,954
     - 55,377
   * - Setup WNS at placement (ps)
     - -87.1
     - +24.5
   * - Route usage and overflow at placement
     - 36.75%, 0
     - 31.44%, 0

The netlist differs by two flops and a kept bus, yet placement moved by
111 ps and the route demand fell by 14%. The placed result of this flow is
that sensitive to small netlist changes, as in r05, so each figure holds only
for its own commit. The clock tree and its repair at both corners, in the main build from the
same placed database::

    cts: 59935 instances after repair (57601 before)
    worst slack max 0.08
    worst slack min 0.65

The global route then converged in 1 min 45 s, against 6 min 14 s in r11
(congestion map ``r12_groute_congestion.png``)::

    Total          3230765       1182273           36.59%             0 /  0 /  0
    worst slack max -9.22
    worst slack min -10.77
    tns max -22.05

.. list-table::
   :header-rows: 1

   * - After the global route and its repair
     - r11
     - r12
   * - Setup WNS, slow corner (ps)
     - -53.6
     - -9.2
   * - Setup TNS (ns)
     - -5.24
     - -0.02
   * - Hold WNS (ps)
     - -16.7
     - -10.8
   * - Instances
     - 61,283
     - 60,190
   * - SLVT share
     - 9.8%
     - 8.9%

The two worst setup endpoints are the read gate enables of the old-value
SRAMs, whose gates sit on an early tap, and the worst hold endpoints are a
match destination register and an event request register.

Detailed routing at 8 threads left fewer violations after its first pass than
in r11, in less time::

    [INFO DRT-0199]   Number of violations = 59648.
    [INFO DRT-0267] cpu time = 05:56:36, elapsed time = 00:45:52, memory = 22171.96 (MB), peak = 23698.51 (MB)

In r11 the first pass took 54 minutes and left 74,173. The later passes had
not finished when this record was written, so fill, GDS, extraction and the
sign-off run on the layout have not run for r12 either.
