r32: first pass on the mended RTL
=================================

r32 is the first pass on RTL 8ae6887, which mends the three faults that the
bench's directed run shows on 0f04acf (the epoch of a slot advanced by error
atomics, a claimed ring write lost at a ring reset, one-flit requests held
back for good by two-flit ones). It runs from an empty build folder with
r31's command, as ``make final THREADS=14 DROUTE_END_ITER=12
ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing``. The flow up
to the global route is that of r22 (7f91482), unchanged since.

Synthesis and placement
-----------------------

The mends add a round-robin pointer for each flit count and the owed-turn
flags to the issue select, and remove the core's synchronizer of the ring
reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31's netlist (0f04acf)
     - r32 (8ae6887)
   * - Synthesized cells
     - 49,657
     - 50,445
   * - Design area after placement
     - -
     - 12,139 um2 (54%)
   * - Design area after the clock tree's repair
     - -
     - 12,791 um2 (57%)
   * - Setup / hold after the clock tree's repair (placement estimate)
     - -
     - +1.09 / +9.80 ps

Global route
------------

The placement stage's congestion route (ten extra iterations) ended with
5,732 overflow, 3,958 of it on M6 and 1,374 on M4, at 47.19% of the capacity
in use (``runs/r32_place_congestion.png``). The first full route of the
global route stage was still removing overflow in its extra iterations after
an hour, each iteration taking three to five minutes on one core:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 44/50

A separate route of the clock tree's database without extra iterations
(``-congestion_iterations 0 -allow_congestion``, 2 threads) read 43,992
overflow (M2 15,271, M4 19,805, M6 8,911; 48.81% used). Its overflow markers
lie between x = 120 and 270 um and y = 20 and 60 um, over the tracker's match
logic and the channel between the two SRAM rows, where r14 and r22 had their
congestion too. r21's first full route, on 0f04acf's netlist, had ended
without overflow at 46.14%.

Open
----

The global route, detailed route, ECO stages, fill, GDS, B0 on this layout,
and the sign-off of both levels have not run.
