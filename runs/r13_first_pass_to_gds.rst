r13 First pass to GDS
=====================

Detailed routing of r12 did not converge in the time of a working pass. At
14 threads its first five passes took 3 h 12 min::

    [INFO DRT-0199]   Number of violations = 59648.    (27 min 53 s)
    [INFO DRT-0199]   Number of violations = 28157.    (47 min 17 s)
    [INFO DRT-0199]   Number of violations = 26599.    (42 min 48 s)
    [INFO DRT-0199]   Number of violations = 12976.    (44 min 16 s)
    [INFO DRT-0199]   Number of violations = 9884.     (29 min 28 s)

The run was stopped there. The first pass gave the same count at 8 and at 14
threads. Most markers were end-of-line keep-out, shorts and spacing on M2 to
M4, and the congestion map of r12 is darkest over the range table and the
tracker, which placement had packed to its density target of 0.70 while the
global route showed no overflow.

Placement therefore spreads to the platform's density of 0.60 and keeps one
free site to the right of each cell (commit 4c853ca). The band-mouth blockage
of r09 now keeps the crossing over the SRAM block within its tracks, which
r07 lacked when it raised the density to 0.70. Both runs below start from the
same RTL and synthesis script. Their netlists differ only in the order of the
buffers on the kept ``event_rdata`` bus, which renumbers later cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (0.70)
     - r13 (0.60, padded)
   * - Setup WNS at placement (ps)
     - +24.5
     - -79.8
   * - Route usage at placement
     - 31.44%
     - 33.48%
   * - Setup / hold after the tree and repair (ps)
     - +0.08 / +0.65
     - -0.03 / -32.6
   * - Route usage after the tree, overflow
     - 36.59%, 0
     - 38.99%, 0
   * - Setup / hold after the global route and repair (ps)
     - -9.2 / -10.8
     - -0.04 / +0.07
   * - Instances after the global route
     - 60,190
     - 60,874
   * - First router pass, violations (14 threads)
     - 59,648 in 27 min 53 s
     - 49,238 in 24 min 16 s

The spread placement costs setup before the tree, which the repairs recover,
and the global route then meets setup within 0.04 ps (the old-value SRAM's read
enable) and hold on every endpoint. Its route demand is 7% higher, but the
first router pass leaves 17% fewer markers in 13% less time::

    Short                0   4167    225   1498     52   1931     90    520     21    779     15     25
    eolKeepOut           0   9657      0   2980      0   3728      0    834      0    243      0     75

Pictures: ``r13_place.png`` and ``r13_groute_congestion.png``.

The first pass then went to GDS with the router cut short (``make final
THREADS=14 DROUTE_END_ITER=1 ECO=0``; the router's last pass is counted from
0, so it ran two)::

    [INFO DRT-0199]   Number of violations = 49238.    (24 min 16 s)
    droute: 18264 violations after the last iteration    (1 h 7 min for the second pass)

r12 had 28,157 after its second pass. The ECO stage read the routed layout
with extracted parasitics, found setup -85.8 ps (451 endpoints, TNS -13.16 ns)
and hold -11.2 ps (9 endpoints), mended hold with 8 buffers, and added 40
cells in all::

    eco: 40 cells added, 537 nets rerouted

Its detailed route of those nets, on a layout that still had 18,264
violations, counted 2,346,415 markers at 60% of its first pass and had grown
to 35 GB, and was stopped. The final stage therefore took the routed database
straight to fill (88,782 fill cells) and GDS. Extracted timing in the final
stage at the slow corner::

    worst slack max -85.83
    worst slack min -11.21
    tns max -13158.15

Setup at global route had been -0.04 ps. The worst paths end at the tracker's
``entry_ready`` and ``entry_waiting`` registers, from the match lines, in the
area where the router left most markers, so part of the loss is detours
around unresolved violations. This was not separated from the extraction
itself, which differs from the global-route estimate.

Sign-off
--------

``make signoff THREADS=14 ECO=0 DROUTE_END_ITER=1`` on commit ccc11d4 ran the
project's checks and ``signoff run signoff/honeydew_art.toml -j 14 --record``
(13 minutes). Scan flush passed on all eight chains, the cell checks passed
(SLVT 8.6%, start utilization 51.6%, 60,874 placed instances), the four-state
simulation and the spare checks passed. The verdict::

    SIGNOFF FAIL honeydew_art (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size
     - pass (coverage 100% lines, 99.6% branches; mutants 90% and 95%)
   * - equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, power, ir
     - pass (52.35 mW on the workload, IR drop 0.62%, both estimates
       on the typical-only SRAM view)
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass (die 23,704 um2 against the goal of 23,705)
   * - slack
     - fail: setup -85.8 ps at SS (454 endpoints), hold -10.8 ps at FF
       and -1.8 ps at SS, each on one endpoint, both modes
   * - clocks
     - fail: clock slew 83.3 ps at TT on 34 pins (limit 60), port register
       skew 86.3 ps at SS (limit 55.6)
   * - electrical
     - fail: data slew over 320 ps on 135 pins at SS, and 331 ports with no
       buffer between port and logic
   * - routing
     - fail: 16,568 markers
   * - drc
     - fail: 17 of 20 items, M4 bends and spacing first
   * - lvs
     - fail: 701 shorts
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

With each miss listed in ``signoff/pending``, a second run (``-j 6``, 22
minutes) reads the figures back within 2% and gives::

    SIGNOFF OPEN honeydew_art (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The crossings check passed, so this layout's chains do not end on a
synchronizer's first stage; the ECO stage's chain move was not needed here.
Not run: the ECO stage to completion, the B0 build, and any run from a clean
checkout past placement. Layout picture: ``r13_final.png``.

Reproducibility
---------------

Synthesis of the same inputs is not bit-identical from run to run: r12's
netlist, r13's and the one of the CI run of commit 7a6e51f (fresh clone, 8
threads) differ in the order of the buffers on the kept ``event_rdata`` bus,
with the same cells. Placement follows the order, so the CI run's placement
read -206.3 ps (55,628 instances) where r13's read -79.8 ps (55,680). Its later
stages were not run, so whether the tree and global-route repairs bring it to
r13's figures is not known. The figures of r13 hold for its own build only.
