r18 ECO stage on r17b's routed layout
=====================================

r18 runs the ECO stage of a212c0b on r17b's routed database (no router
violation; setup -30.5 ps and hold -2.0 ps on the extracted layout), then
fill, GDS, the project's checks and ``signoff run``, in a checkout of a212c0b
whose build folder held r17b's stages::

    make signoff THREADS=8 DROUTE_END_ITER=10 ECO_END_ITER=6

In a212c0b the nets that the repair changes are estimated from placement and
every other net keeps its extracted parasitics; r16 and r16b had seen their
new nets without wires. The later leaf split of small leaves (ab27e8f) and the
slew buffers (d516f8b) are not in this run.

Repair and route
----------------

The stage gave 184 port registers that clock more than 45 ps before the mean
(18 leaves) a clock buffer of their own, and then repaired on the extracted
parasitics: 36 buffers for slew, 22 buffers and 18 resized cells for setup,
14 hold buffers. The stage's view read +10.69 ps setup and +5.04 ps hold, with
90 cells added and 223 nets rerouted (r16b: 113 cells, 826 nets). The router
passes went:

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
   * - Violations
     - 5,269
     - 2,461
     - 2,293
     - 204
     - 118
     - 49
     - 23
   * - Time (min)
     - 34.1
     - 36.4
     - 26.8
     - 29.5
     - 7.5
     - 7.2
     - 16.2

at 8 threads, partly beside other runs. The stage's own extraction after the
route read +12.31 ps setup and +5.03 ps hold, so the placement estimates of
the changed nets held: r16b's repair had read +10.1 ps and its route -155.5
ps.

Sign-off
--------

``signoff run`` in this checkout read SIGNOFF FAIL with 22 checks passing. Its
pending rows were still r15's, so slack and DRC failed only on "nothing fails
under the pending row", and record on the setup slack that the record held.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17b (no ECO)
     - r18 (ECO stage on r17b)
   * - Setup at SS (ps)
     - -30.5, 29 endpoints
     - +12.3 (match_line[179] to entry_epoch[41])
   * - Hold (ps)
     - -2.0 at FF, 5 endpoints
     - +5.0 at FF, +19.0 at SS
   * - Router violations, rule check, LVS
     - 0; clean; clean
     - 23; 19 markers with 2 shorts; 2 shorts
   * - DRC on sampled windows
     - clean
     - clean
   * - Data slew over 320 ps at SS
     - 140 pins, worst 433 ps
     - 29 pins, worst 443 ps
   * - Clock slew at TT (limit 60 ps)
     - 168.7 ps on 9 pins
     - 165.7 ps on 14 pins
   * - Port register skew at SS (limit 55.6 ps)
     - 75.1 ps on 238 registers (early)
     - 68.3 ps on 162 registers (u_reply.reply_match[21], late)
   * - Placed instances
     - 62,455
     - 62,545
   * - Power on the workload (estimate)
     - 52.96 mW
     - 53.00 mW

Setup and hold are met in both modes at SS, TT and FF. The router's last pass
left its violations in one place, 139.1 to 139.5 um by 64.7 to 65.0 um over
the tracker (cut spacing on V3, and on V5 at the BUFx24 net of the clock
gates' test enables, end-of-line keep-out on M3 and M4, and the two shorts on
M2 and M4), plus one M3 spacing to VDD at 144.5, 66.7 um. The data slew misses
are the same clock gate test enables as on r17b, which ``repair_design`` does
not buffer; d516f8b buffers such load pins after it. The clock slew misses are
the small gated tracker leaves that ab27e8f splits. The port register skew
moved from early host reply data registers to a late reply match register at
the far end of a 68 um register leaf. Power and IR drop (0.50% at VDD) are
estimates on the typical-only SRAM view. ``scan_flush.sh`` (eight chains),
``check_cells.tcl`` (SLVT 9.3%), ``xprop_sim.sh`` and ``check_spares.tcl``
pass on the final layout.

r18 is not the layout of record, since its route is not clean and no
``signoff run --record`` was made of it; r17b stays the record.
