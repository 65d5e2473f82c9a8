r32 and r33: first passes on the mended RTL
===========================================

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
global route stage had not removed its overflow after its 50 extra
iterations (2 h 35 min, three to five minutes each on one core), and went on
without the clock nets' non-default rule:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 50/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

A separate route of the clock tree's database without extra iterations
(``-congestion_iterations 0 -allow_congestion``, 2 threads) read 43,992
overflow (M2 15,271, M4 19,805, M6 8,911; 48.81% used). Its overflow markers
lie between x = 120 and 270 um and y = 20 and 60 um, over the tracker's match
logic and the channel between the two SRAM rows, where r14 and r22 had their
congestion too. r21's first full route, on 0f04acf's netlist, had ended
without overflow at 46.14%.

Cause
-----

The same stages on 0f04acf's netlist, run again in a build folder of their
own (``make place THREADS=8`` at 0ee3e1f), gave r31's synthesized netlist
(49,657 cells) and a placement whose congestion route ended without overflow
at 39.58% of the capacity, in 3 min. The two placements differ in
arrangement, not only in size:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - 0f04acf
     - 8ae6887 (r32)
   * - Instances before spares
     - 54,460
     - 55,618
   * - Wire length of the congestion route
     - 811,077 um
     - 979,965 um
   * - Sum of net bounding boxes (signal nets)
     - 600,039 um
     - 673,113 um
   * - Nets with a bounding box of 100 to 200 um
     - 670
     - 1,049
   * - Tracker line registers (``entry_line``), x of the middle 80%
     - 105 to 167 um
     - 128 to 252 um
   * - Issue unit's named cells, median x
     - 242 um
     - 154 um
   * - Host input buffer's named cells, median x
     - 75 um
     - 8 um

On 0f04acf the tracker's entry registers sit west of the SRAM columns
(x = 190 to 280 um) and the issue unit in the channel between the SRAM rows.
On 8ae6887 global placement takes the tracker's registers east into that
channel and the issue unit west under them, so the request's line and
destination, which go to every entry, and the SRAM data paths cross the
channel together. The mends add about 1,200 instances (the issue select's
round-robin state for each flit count and its muxes), 2% of the design, and
global placement answers with another arrangement.

Fix
---

Placement now starts from the register positions of 0f04acf's placement
(``flow/place_seed.txt``, written by ``scripts/place_seed.tcl`` from the
placement of 0ee3e1f above) and places the rest incrementally
(``global_placement -incremental``). 10,819 of 8ae6887's registers find their
name in the seed; the round-robin state that 0f04acf lacks starts unplaced.
Two trials were placed in build folders of their own, on the same
floorplan:

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - r32, unseeded
     - routability mode
     - seeded
   * - Wire length of the congestion route
     - 979,965 um
     - 973,773 um
     - 880,676 um
   * - Overflow of the congestion route
     - 5,732
     - 5,887
     - 0
   * - Capacity in use
     - 47.19%
     - 46.91%
     - 42.54%
   * - Sum of net bounding boxes
     - 673,113 um
     - -
     - 628,853 um
   * - Tracker line registers, x of the middle 80%
     - 128 to 252 um
     - 128 to 250 um
     - 97 to 174 um
   * - Setup at placement (before repair)
     - -49.6 ps
     - -79.5 ps
     - -107.3 ps

A trial of routability mode with the global router's congestion
(``-routability_use_grt``) ended in a crash of the timing-driven step. The
seeded placement's setup before repair is the worst of the three, which the
clock tree and global route stages must repair.

r32 was stopped in its first full global route, after 50 extra iterations and
part of the further round that drops the clock nets' non-default rule (3 h 38
min). r33 runs r31's command on 05155bf in the same build folder. Synthesis
ran again (the design file changed) and gave the same netlist, so floorplan
and power grid were kept. Its placement is the seeded trial's, bit for bit,
and the test command's placement at 3f3e8bf (8 threads) is r33's (14
threads), bit for bit. The clock tree's repair ended at -0.05 ps of setup and
+9.48 ps of hold on the placement estimate (r21: -0.35 / +9.41 ps), with
12,734 um2 of design area (``runs/r33_place_congestion.png`` is its placement
stage's congestion route).

0f04acf's netlist, taken on through its clock tree and global route at
0ee3e1f in a folder of its own, repeated r21 and r22 line for line where they
were recorded: its first full route ended without overflow at 46.14% after
13 extra iterations (10 min), and the port registers read -80.1 to +59.7 ps
about the mean before their leaves were moved and -45.3 to +50.8 ps after.
So the tools and flow still give r22's path on 0f04acf.

Open
----

r33's first full global route did not remove its overflow: it was cut in
extra iteration 32 after 40 minutes, and stopped in extra iteration 27 after
31 minutes when run again. r34 (``runs/r34_eased_global_route.rst``) takes
r33's clock tree on with less capacity held back on M2 to M4.
