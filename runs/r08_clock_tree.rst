r08 First clock tree and hold repair
====================================

The r07 placement (commit 9935b95) was taken through the clock tree and the
repair after it, with the slow and fast corners loaded together and
placement parasitics. The 28 SRAM clock gates were held off the tree, sized up
to ``ICGx8DC`` and hung on trunk taps. The chains were then reordered by clock
leaf. Lines from the logs::

    cts: mean flop latency 411.3 ps, 28 SRAM gates on 9 taps
    scan: chain 0, 1557 flops, leaf changes 840 before and 109 after
    [INFO RSZ-0046] Found 3016 endpoints with hold violations.
    cts: 60577 instances after repair (57817 before)
    worst slack max -3.58
    worst slack min 3.33

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances before the tree
     - 55,812
   * - Instances after the tree
     - 57,817
   * - Instances after repair
     - 60,577
   * - HB delay cells
     - 2,733
   * - Setup WNS at SS before and after repair
     - -416.3 ps, -3.6 ps
   * - Hold WNS, both corners, after repair
     - +3.3 ps
   * - Cell area after repair
     - 12,527 um2, 57% of the core

The leaf reordering was judged on the r06 placement first: there the chains by
location alone had 5,388 shift paths failing hold and took 5,249 HB cells,
and with the chains reordered 1,823 and about 1,800. The SRAM clock pins
arrive between 27 and 144 ps ahead of the mean flop, since each gate must take
an existing trunk buffer. The worst setup paths before repair were the clock
gate enables of the tracker entries and of the SRAMs, whose clock arrives
183 to 200 ps ahead of the flops they gate.

The instance count after the first hold repair is 60,577, 26% above the
planned 48,000. ``TRACKER_DEPTH`` stays at 48: one entry is about 400 cells,
and below about 46 entries the atomics per round trip fall under 43.

The global route after the tree did not finish within the time of this run.
After more than 50 rounds of rip-up it had started a second series of 50, so
the overflow had not reached zero. Detailed routing, fill, GDS and every
sign-off check on the final layout were therefore not run.

The project's checks were run on the clock-tree database (``CHECK_DESIGN``
set to ``5_cts.odb``)::

    ok      SLVT share         5212 of 57140 standard cells, 9.1%, limit 25%
    figure  placed instances   60577 (57140 standard cells, 3423 taps, 14 macros, 0 not placed), 1.26 times the 48000 planned
    ok      start utilization  51.5% (7756.3 um2 synthesized, 208.0 spares, 99.8 taps, 3277.1 macros over 22040.2 um2), target 52%
    ok    reach             0 of 63755 sites beyond 20 um, farthest 16.5 um at (298.29, 2.295)
    ok    flop clocks       0 of 130 spare flops off the clock root and functional leaves
    PASS: four-state reset simulation, 19 outputs known over 4184 clk and 937 ring_clk cycles after reset (6 s)
    chain 1: 1557 flops, 0 of 257 cycles wrong and 146 unknown, output follows at -1 cycles
    FAIL: scan flush of build/honeydew_art/5_cts.odb, simulation: 1 of 8 chains fail (94 s)

The netlist trace finds all 11,051 scan flops on eight intact chains, and
chains 0 and 2 to 7 shift correctly. Chain 1 fails in the same way on the
database written right after the tree and the reordering (``5_1_tree.odb``),
so the hold cells are not its cause. The chains ordered by location passed the
same check on an earlier trial tree. The cause has not been found, and the
miss stays open.
