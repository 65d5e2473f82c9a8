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
same synthesized netlist.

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
