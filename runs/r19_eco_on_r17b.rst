r19 ECO stage on r17b's routed layout, routed clean
===================================================

r19 runs the ECO stage of 1453d80 on r17b's routed database (no router
violation; setup -30.5 ps and hold -2.0 ps on the extracted layout), then
fill, GDS, the project's checks and ``signoff run``. The checkout of 1453d80
had a build folder holding copies of r17b's stages::

    make signoff THREADS=14 DROUTE_END_ITER=10 ECO_END_ITER=16

Synthesis and the clock tree stage ran again in that folder, since
design.json (a new bench run) and flow/leaf_split.tcl (the ECO stage's
call) had changed in content since r17b; both gave r17b's files bit for bit
(the stages behind them saw the same hashes and did not run), so the route
under the ECO stage is r17b's. The tree stage ran at 14 threads there, and
at 4 threads in a separate folder, with the same result.

Against r18 (a212c0b), the ECO stage of 1453d80 adds:

- the small-leaf split (ab27e8f): six gated tracker leaves of 3 to 12 sinks
  that spanned 81 to 106 um were cut, with eight buffers;
- the slew buffers (d516f8b): the load pins that stay over Liberty's slew
  limit after ``repair_design`` get a buffer at their centre (8 nets);
- late port register leaves: a leaf whose port registers clock more than 40
  ps after the mean is fed from its parent buffer's input net (23 leaves, 279
  port registers; on r18 the fabric request registers at the core's right
  edge had clocked 54 to 57 ps after the mean at SS, and a reply match
  register 68 ps);
- the nets that these edits change (38) are dropped from a copy of the start
  SPEF, so that the repair reads placement estimates on them.

Repair and route
----------------

Before the repair the stage read setup -30.49 ps and hold -23.58 ps (the
scan inputs free), and the port registers -80.6 to +69.5 ps about the mean
at the slow corner (297 beyond 5% of the period). It gave the 184 port
registers more than 45 ps early (18 leaves) a clock buffer of their own,
then repaired: 36 buffers for slew, 190 resized cells (170 threshold swaps)
and 35 buffers for setup, 8 slew buffers, 34 hold buffers. In its view
setup read +10.57 ps, hold +5.13 ps, and the port registers -45.8 to +48.2
ps, none beyond. 139 cells were added and 771 nets rerouted (r18: 90 and
223). The router passes at 14 threads went:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Violations
     - 9,327
     - 3,988
     - 3,803
     - 844
     - 346
     - 188
     - 95
     - 49
     - 39
     - 39
     - 30
     - 30
     - 0
   * - Time (min)
     - 21.9
     - 22.9
     - 18.4
     - 20.0
     - 8.5
     - 7.9
     - 6.9
     - 19.5
     - 18.2
     - 16.9
     - 11.4
     - 13.8
     - 26.8

The thirteen passes took 3 h 33 min (peak 33.1 GB), with 802,182 um of wire
and 862,221 vias; the router's stubborn-tile pass (12) cleared the last 30.
The stage's own extraction after the route read setup -18.96 ps and hold
-8.02 ps, one endpoint each, and the port registers -47.0 to +56.6 ps about
its mean (11 beyond 5% of the period in its own count, which takes every
corner's latest arrival).

Sign-off
--------

``signoff run --record`` in a checkout of 3957775, whose pending rows hold
r19's figures, read SIGNOFF OPEN: 25 checks pass, among them routing,
DRC, LVS, placement, grid, power, IR drop, the bench, gate simulation,
coverage, mutants, equivalence, crossings and constraints (the record check does not apply to a recording run); slack,
clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17b (no ECO)
     - r18 (ECO a212c0b)
     - r19 (ECO 1453d80)
   * - Setup at SS (ps)
     - -30.5, 29 endpoints
     - +12.3
     - -19.0, 2 endpoints (TNS -0.021 ns)
   * - Hold at FF (ps)
     - -2.0, 5 endpoints
     - +5.0
     - -8.0, 1 endpoint
   * - Router violations, rule check, LVS
     - 0; clean; clean
     - 23; 19 markers with 2 shorts; 2 shorts
     - 0; clean; clean
   * - DRC on sampled windows
     - clean
     - clean
     - clean
   * - Data slew over 320 ps at SS
     - 140 pins, worst 433 ps
     - 29 pins, worst 443 ps
     - 13 pins, worst 510 ps
   * - Clock slew at TT (limit 60 ps)
     - 168.7 ps on 9 pins
     - 165.7 ps on 14 pins
     - 108.5 ps on 6 pins
   * - Port register skew at SS (limit 55.6 ps)
     - 75.1 ps on 238 registers
     - 68.3 ps on 162 registers
     - 52.8 ps, none over (43.7 at TT, 42.4 at FF)
   * - Placed instances
     - 62,455
     - 62,545
     - 62,594
   * - Power on the workload (estimate)
     - 52.96 mW
     - 53.00 mW
     - 53.00 mW

The setup misses are the range table's xreq_valid into the enable of a copy
of tracker entry 16's clock gate (a clock gating check, -19.0 ps) and one
more endpoint; every other endpoint meets at SS, TT and FF in both modes,
and the setup slack at TT is +143 ps. The hold miss is the range table's
dest[65] into match_dest[41] at FF (-8.0 ps), in both modes. The worst data
slew, 510 ps at SS, is the input of one of the ECO stage's slew buffers:
it sits at the centre of its loads, far from the driver, whose wire to it
now carries the slew; next is the range table's xreq[145] at 380 ps. The
clock slew misses are 6 pins on small gated tracker leaves, the worst
u_tracker.g_entry[11].atomic. IR drop is 0.495% at VDD and 0.367% at VSS
with 53.0 mW on the workload; power and IR drop rest on the typical-only
SRAM view and are estimates. ``scan_flush.sh`` (eight chains),
``check_cells.tcl`` (SLVT 9.5%, 62,594 placed instances), ``xprop_sim.sh``
and ``check_spares.tcl`` pass on the final layout.

The worst setup path (sign-off's setup report, func at SS) ends on a net
of one load and 29.1 fF from a repair buffer (wire12655, BUFx16f) to the
clock gate's enable: 89.7 ps of wire delay and 270 ps of slew at the pin,
after an AND3 and an OR2 that each drive 17 to 28 fF. The path starts at
u_range_table.xreq_valid, whose fanout passes six buffers and an inverter.
In the final database the enable of tracker entry 16's clock gates runs
from its OR2 at x = 131 um to the gate's second copy at x = 286 um, near
the fabric edge, and the repair buffer stands at x = 183 um, 102 um from
that copy.

r19 becomes the layout of record: its route is clean, and its setup miss,
data slew, clock slew and port register skew are all smaller than r17b's;
its hold miss is larger (-8.0 ps on 1 endpoint against -2.0 ps on 5).

What was not done
-----------------

The three timing endpoints, 13 slew pins and 6 clock pins of r19 are not
repaired. A repair round on r19's routed layout and its extraction
(``flow/eco_round.tcl``, ``ECO=3``, c6c2f44) was tried up to the repair: 9
slew buffers, 6 buffers and 5 resized cells for setup and 6 hold buffers gave
+12.86 / +5.02 ps in its view; it has not been routed and signed off. It
repairs no clock slew. The gap between
the repair's view (+10.57 / +5.13 ps) and the routed layout (-18.96 / -8.02
ps) is larger than r18's, where the stage's extraction had read +12.31 /
+5.03 ps; apart from the long enable net above, its cause has not been
traced path by path. The router cleanup
stage (``ECO=2``) was not needed and has not run past its reading of the
router report. B0 has not been built on r19.

Pictures: ``runs/r19_final.png`` (final layout). The global route is r17b's
(``runs/r17b_groute_congestion.png``).
