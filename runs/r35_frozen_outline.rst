r35: the mended RTL on the frozen outline
=========================================

r35 lays out RTL 8ae6887 from an empty build folder at 8c4c18e, with r31's
variables and the route's first stage cut after two passes::

    make build/honeydew_art/7_droute.odb THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing

The build folder of r34 was gone, so every stage ran again.

Changes since r34
-----------------

r32 to r34 sized the core from the mended netlist at 52%, which gave a die of
23,931 um2, over the goal of 23,705 um2 that rests on the outline frozen with
0f04acf. The floorplan now takes that outline as given (297.378 x 74.250 um
core, die 23,704 um2). The mended netlist has 8,117 um2 of cells against
8,004 um2, and with the spares at 2.5% of the placed logic area the starting
utilization with taps and spares read 53.0%, which ``check_floorplan.tcl``
fails (one point from 52%). The spares now take 2.3% (122 sets, 195.3 um2,
2.29% of the logic area), and it reads 52.9%.

r34e2's 85 M2.S.6 markers each lay at a spare output's M2 piece, placed
between two route stages; the router's later line ends on the next track came
within the corner rule of the pieces. The pieces now go in after the last
route (``8_spare_access``), each against the routed M2 and V1 shapes read back
from a DEF, and the route runs in two stages. Each of r34's two routes that
restarted after DRT-1231 inside one session stalled, so such a restart now
runs in a new session (``flow/route_restart.tcl``, the Makefile's
``route_stage``).

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 / r34 (larger outline)
     - r35
   * - Die
     - 23,931 um2
     - 23,704 um2
   * - Congestion route at placement: wire, overflow
     - 880,676 um, 0
     - 809,160 um, 0 (37.61%)
   * - Instances after the tree's repair
     - -
     - 62,587
   * - Setup / hold after the tree's repair (placement estimate)
     - -0.05 / +9.48 ps
     - +0.18 / +9.21 ps
   * - Design area after the tree's repair
     - 12,734 um2
     - 12,765 um2 (58%)

The seeded register positions (``flow/place_seed.txt``) come from 0f04acf's
placement on this outline. On r33's larger outline the SRAM block sat
elsewhere against them; whether that explains the 8% less wire was not
tested.

Global route
------------

The first route ended without overflow after 11 extra iterations in 3 min 29 s,
at 43.87% of the resources (M2 58.68%, M3 56.55%, M4 54.08%) with 931,321 um
of wire (r34: 45.39%, 975,786 um; ``runs/r35_groute_congestion.png``). The
stage took 30 minutes.

.. list-table::
   :header-rows: 1

   * - Repair round
     - 1
     - 2
     - 3
   * - Setup after the reroute (ps)
     - -45.26
     - +0.59
     - +0.36
   * - Hold after the reroute (ps)
     - +0.37
     - +4.56
     - +5.18

Setup on the first route's estimate read -176.71 ps before the repair (r34
-192.72 ps); four late port-register leaves were fed one level up, which left
the port registers -49.3 to +55.3 ps about the mean clock arrival, none beyond
5% of the period. The stage ended at +0.36 ps of setup and +5.18 ps of hold
with 12,854 um2 of design area (58%).

Spare output pieces
-------------------

``flow/spare_access.tcl`` was tried on the placed database with synthetic
wires around one spare output (``spare_2_45/Y``): with an M2 patch starting
24 nm right of its best free via place on the next track, it took the piece
that runs 14 nm left and 29 nm right of the via (a parallel run with the
patch); with a wire over every candidate track it listed the output without a
place, and ``check_spares.tcl`` fails a routed layout on such an output. On
the placed database 1,634 outputs got a piece, 48 of them on nets that only
their driver is on. The stage has not yet run on a routed layout, and no rule
deck has been run on its pieces.

Detailed route
--------------

The first stage started at 01:41 (an interruption of the working session
left the build idle for two hours after the global route). The chain then ran
on with ``make final`` and the same variables.

.. list-table::
   :header-rows: 1

   * - Stage
     - Passes
     - Violations after each pass
     - Time
     - Peak memory
   * - ``7_droute_first``
     - 0, 1
     - 40,591; 11,065
     - 53 min (r34: 2 h 43 min)
     - 29.8 GB
   * - ``7_droute``
     - 0 to 8
     - 9,908; 9,908; 9,908; 722; 228; 20; 13; 13; 0
     - 24 min (r34: 78 min, 6 left)
     - 26.9 GB

No pin lacked an access point, so neither stage restarted.

ECO stages
----------

The ECO stage read -15.57 ps of setup and -12.22 ps of hold on the routed
layout's extraction. Its setup repair stopped with RSZ-0074 and ran again
without rebuffering, which brought the estimate to +0.61 / +10.06 ps with 83
cells added and 310 nets rerouted. Its route (two known pins unrouted, no
restart) went 3,507; 582; 332; 40; 18; 18; 0, and the extraction of the
result read -46.29 ps of setup (``entry_ready[30]``, ten ``entry_ready``
flops from -46 to -27 ps, TNS -1.23 ns) and +7.71 ps of hold. The router
cleanup had no marker to work on. The repair round added 78 cells and rerouted
1,143 nets, and its route converged without a restart (6,547; 562; 289; 6; 0),
where r34's had stalled at 5,292; its extraction read -73.59 ps of setup and
-39.67 ps of hold. The last fix was running when this record was written.

Spare output pieces on the routed layout
----------------------------------------

``flow/spare_access.tcl`` on ``7_droute`` (a trial folder, 2 threads, about
two minutes) placed pieces on 1,536 of 1,600 outputs with 36 nm end to end
and 20 nm in both x and y to the next track. For the 64 without a place,
every candidate track above the pin was taken by a wire there (same-track
conflicts outnumbered corner conflicts about three to one). With the rules'
own distances plus 1 nm (32 nm end to end, 21 nm corner to corner), 1,554
got a piece and 46 did not; these are listed in
``reports/8_spare_access.rpt`` and fail ``check_spares.tcl``'s outputs
check. B0 cannot reach such an output without a new VIA12.

The platform's KLayout rule deck was run on a clip of that trial layout (the
trial's DEF streamed with the cell layouts, cut to 1 um windows around the
first 400 of the 1,554 pieces, 30 merged windows). It reported no M2 or V1
marker within 100 nm of any of those 400 vias; its 33 M2 and V1 spacing
markers lie farther out, and its width and enclosure markers lie on the
clip's edges. This is a trial on part of the pieces, not the sign-off's DRC,
which has not run on r35.
