r34: r33's clock tree, globally routed at lower layer adjustments
=================================================================

r33 (``runs/r32_mended_rtl.rst``) placed 8ae6887's netlist from 0f04acf's
register positions and built its clock tree. Its first full global route did
not converge: it was cut at the end of the session in extra iteration 32 of 50
after 40 minutes, and started again on the same tree it was in extra
iteration 27 after 31 minutes when it was stopped. 0f04acf's tree had needed
13 extra iterations and about 10 minutes.

Cause
-----

Three global routes were run on r33's tree (``5_cts.odb``) in a scratch
folder, each at one or two threads beside the stage: the first route alone
(no extra iterations, congestion allowed), the same for 0f04acf's tree from
0ee3e1f's flow, and a full route at lower adjustments on M2 to M4.

.. list-table::
   :header-rows: 1

   * - First route after the tree
     - 0f04acf, 0.5 / 0.4 / 0.3
     - 8ae6887 (r33), 0.5 / 0.4 / 0.3
   * - Demand (all layers)
     - 1,328,492
     - 1,393,866
   * - Overflow M2 / M4 / M6 (horizontal)
     - 3,205 / 2,503 / 1,510
     - 7,912 / 6,688 / 3,187
   * - Overflow, all layers
     - 7,231
     - 17,790
   * - Wire length
     - (not printed for this route)
     - 928,849 um

``runs/r33_first_route_overflow.png`` is r33's first route. Binned by 20 um,
15,931 of the 17,790 overflow units lie at x = 100 to 160 um, y = 20 to
80 um: the tracker, whose match logic takes the request's line and
destination to every entry, and its gated entry clocks. Of the 116,108 net
listings in the overflowing gcells there, 103,403 are unnamed logic nets; the
named ones are chiefly the entry clock trees (4,883), the old-value SRAMs'
read data (3,676) and the broadcast match line and destination (2,042). The sum of the
nets' bounding boxes after the tree is 715,570 um against 683,164 um for
0f04acf (+4.7%), spread over every unit; the count of cells in each 20 um
bin of the logic area is within a few percent of 0f04acf's, so the added
demand is wire over the same cells, not a denser placement. Global placement
already spreads the cells to its target everywhere (53.4% of the free area
against a target of 0.544), which leaves no room to pad the tracker's cells
alone.

With the capacity held back on M2, M3 and M4 lowered to 0.4, 0.35 and 0.2
(M5 to M7 as before), the same tree routed without overflow after 9 extra
iterations in 3 min 55 s, at 45.34% of the resources and 975,041 um of wire.
A route of r33's tree with the clock nets' non-default rule removed (727
nets) was started alongside and stopped once the lower adjustments had
converged; its figures were not taken.

Change and run
--------------

``flow/settings.tcl`` holds back 0.4, 0.35 and 0.2 of M2, M3 and M4 (eefd975);
every stage that routes reads them (global route, the ECO stages, and the
placement stage's congestion route, which is a report only). The stages up to
the clock tree read the settings file but not these values, so r33's
synthesis, floorplan, power grid, placement and tree were kept: the recorded
input hashes in the build folder were brought up to date by hand rather than
the five stages run again. The test command's placement of eefd975 in a
fresh clone (8 threads) equals r33's ``4_place.odb`` bit for bit. The flow then
ran in the same folder with r31's variables::

    make final THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing

Global route
------------

The first route took 10 min 38 s and ended without overflow at 45.39% of
the resources (M2 60.07%, M3 54.90%, M4 58.78%) with 975,786 um of wire
(``runs/r34_groute_congestion.png``). On its estimate setup read -192.72 ps
(worst endpoint ``u_tracker.entry_open[26]``, 960 failing endpoints) and hold
-20.25 ps. The port registers read -60.9 to +34.3 ps about the mean clock
arrival (495.6 ps); with 136 early ones on 14 leaves buffered they read -37.8
to +33.9 ps about 496.0 ps, none beyond 5% of the period.

.. list-table::
   :header-rows: 1

   * - Repair round
     - 1
     - 2
     - 3
   * - Slew buffers; setup buffers, resized cells
     - 230; 323, 1,781 (1,452 threshold swaps)
     - 7; 6, 42
     - 0; 4, 0
   * - Setup after the reroute (ps)
     - -59.51
     - +4.63
     - +10.09
   * - Hold after the reroute (ps)
     - -4.37
     - -4.37
     - -4.37

No incremental route ended congested. The stage took 57 minutes and ended
at +10.09 ps of setup (TNS 0) and -4.37 ps of hold, with 12,822 um2 of
design area (57%; r22: 12,697 um2). The hold miss is one scan path, from
``entry_line[1844]``'s QN straight to the SI pin of
``u_tracker.g_entry[4].half`` at the fast corner (-2.21 ps without the
repair's 5 ps margin): the hold repair left it in all three rounds
(RSZ-0064). The ECO stage repairs hold on the extracted layout.

Detailed route
--------------

The first detailed route (``DROUTE_END_ITER=12``, 14 threads) was stopped in
its first pass, which had reached 90% after 56 minutes with 30,869
violations; r22's whole first pass took 25 minutes and left 35,336. At r22's
ratio of the whole route to its first pass (8.6), the route would have needed
about eight and a half hours. The route now runs in stages, each with its
database, with the clock tree's non-default rule taken off after the first as
in the ECO stages: ``7_droute_first`` (passes 0 and 1), ``7_spare_access``
(below), ``7_droute_second`` (passes 0 to 2 again) and ``7_droute`` (passes 0
to 12 again). A first run of the first stage at 903f7a8 was cut by a stop in
its second pass; the figures below are of its run again at 1231dbd's flow
with r34's variables (``DROUTE_FIRST_END_ITER=1 DROUTE_SECOND_END_ITER=2``),
read from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Passes
     - Violations after each pass
     - Time (router)
     - Peak memory
   * - ``7_droute_first``
     - 0, 1
     - 43,192; 12,072
     - 60 min; 103 min
     - 28.9 GB
   * - ``7_droute_second``
     - 0 to 2
     - 12,057; 12,056; 12,054
     - 32 min
     - 28.5 GB
   * - ``7_droute``
     - 0 to 12
     - 12,053; 12,053; 12,051; 720; 128; 71; 68; 58; 37; 36; 32; 32; 6
     - 78 min
     - 28.6 GB

Each stage starts the router's schedule of passes again, and its first three
passes (small search windows, no forced rip-up) left the first stage's
12,072 violations as they were: the second stage gained nothing, and the
third's drop came at its pass 3, where the schedule first rips up and
reroutes in larger windows. The second stage is kept so that each stage
fits a working session, but a later flow could start a restart from a later
pass of the schedule. The route ended with 6 violations and no antenna
violations; the ECO stage routes on from it.

Spare access
~~~~~~~~~~~~

``7_spare_access`` gives every spare gate output and every cell output that
nothing reads (14 nets: ``drop_pulse``, ``status_sel``, six
``u_reply.group_answer`` bits and six tracker group nets) a VIA12 and a 38 nm
M2 piece on a special net of its own, so that B0 can reach them above M1:
1,730 outputs, none too near another stub. The project's spare check reads
FAIL on ``7_droute_first.odb`` (1,716 of 1,716 spare outputs bare) and PASS
on ``7_spare_access.odb``, and ``signoff run --only structure`` passed on
the latter.

ECO stage
~~~~~~~~~

On the routed layout's extraction the ECO stage read -29.18 ps of setup
(71 endpoints, TNS -216.4 ps, the worst ``u_tracker.entry_pred[3]``) and
-1.08 ps of hold before its repair. Its setup repair stopped with RSZ-0074:
the global route restored for ``u_tracker.g_entry[27].atomic``'s output
reached one of the two pins that it expected. The stage now runs the repair again without
rebuffering where it stops so, as the repair round and the last fix already
did (f7dea9f).

Router cleanup and repair round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage's route (two restarts on pins without access points) stalled
at 729 markers from its sixth pass to its sixteenth (2,885; 921; 817; 738;
736; 735; then 729 in every pass). The router cleanup rerouted the nets that
they name and ended with 0 violations after seven passes (6,256; 525; 262;
14; 1; 1; 0). On the ECO stage's extraction setup read -10.34 ps
(TNS -45.45 ps) and hold +7.68 ps.

The repair round gave 20 far clock sinks a buffer of their own (hold -23.35
ps after those edits, before its hold repair) and upsized slow nets'
drivers. Its first run was killed by the kernel for memory at 60% of its
first router pass, beside a B0 trial (a mistake of this run's scheduling; a
job beside the router must stay well under 18 GB). Run again, its route
restarted once on a pin without an access point and then stalled at 5,292
markers from the fifth pass to the sixteenth (12,220; 5,931; 5,655; 5,338;
then 5,292 in every pass), spread over the whole die: 2,354 shorts, 1,815
end-of-line keep-out, 417 metal spacing, 371 cut spacing, 271 end-of-line
spacing and 64 cut shorts, on M1 to M7. On its extraction setup read
-194.10 ps (TNS -18,557 ps) and hold -63.69 ps. The chain was stopped there
(``7_eco_round.odb`` is not used). The stalls of both routes, which start
from a routed database, are not understood; r31's repair round routed clean.

r34e2: the layout at the router cleanup, and its sign-off
--------------------------------------------------------

With the repair round's route stalled, r34 was finished from the router
cleanup's database as r27c was (``make final`` with r34's variables and
``ECO=2``): fill and GDS, ``runs/r34e2_final_eco2.png``. ``signoff run
signoff/honeydew_art.toml -j 10`` on it reads SIGNOFF FAIL with 23 checks
passing (excerpt: ``runs/r34e2_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on r34e2
   * - slack
     - setup -10.34 ps at SS in func (``match_line[177]`` into
       ``entry_ready[37]``; 12 of 24,386 endpoints, TNS -45.5 ps); hold
       +7.68 ps
   * - electrical
     - data slew over Liberty's 320 ps on 287 pins at SS (77 at TT, 82 at
       FF), the worst 407.9 ps at ``load_slew1935/A`` and the scan enables
       of ``u_issue.local_above_*``: the slew fixes are in the stages after
       the cleanup, which did not run
   * - clocks
     - clock slew 80.92 ps at TT on ``u_tracker.g_entry[26].half`` (limit
       60 ps), 8 of 11,165 pins over: the far-sink buffers are in the repair
       round
   * - drc
     - 85 M2.S.6 markers (corner-to-corner spacing of M2, 20 nm) on the 50
       windows drawn of 248; each of the 85 lies within 10 nm of a spare
       output's M2 piece (``7_spare_access``), checked by a script over the
       sign-off's marker list and the 1,730 pieces. The piece's placement
       keeps the pieces apart but does not hold the router's later wires to
       the corner rule, and the router does not count it
   * - goals
     - die 23,931 um2 against the goal of at most 23,705 um2, which is the
       outline of 0f04acf's cell area; 8ae6887's cell area at the same 52%
       utilization gives a core of 298.188 x 74.790 um. The goal is not
       moved here
   * - record
     - setup, wire length (845,780 um against 801,380 um on r31) and
       excepted endpoints (7,942 against 7,732) differ from r31's recorded
       figures
   * - passing
     - lock, placement, size, structure, grid, design, macros, bench,
       crossings, equivalence, coverage, parasitics, corners, LVS, power
       (53.2 mW, estimate), routing, gate simulation, mutants, RTL, IR drop
       (estimate), constrained, exceptions and SDC (23 checks)

The project's own checks pass on r34e2: scan flush (eight chains, 155 s),
cell checks, the four-state reset simulation (19 outputs known) and the
spare checks (every spare gate output with a VIA12 on a net of its own).

B0 on r34e2
~~~~~~~~~~~

``make b0`` with r34e2's variables at 6 threads, beside r34e2's sign-off:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed (pads)
     - Violations after each pass
     - Result
   * - 1
     - 38 (477)
     - 398; 79; 67; 48; 48; 8; 8; 5; 5; 2; 1; 1; 1
     - 1 short, against held net ``net8462``
   * - 2, with ``net8462``
     - 39 (558)
     - 414; 71; 68; 44; 44; 10; 10; 7; 7; 4; 4; 4
     - 4 shorts, against ``_03382_``, ``_07262_``, ``_14980_`` and
       ``spare_18_19_out``, a spare output's M2 piece
   * - 3
     - -
     - -
     - the edit stops: a spare output's net is special and is not routed
       again, so a short against it cannot be removed by touching it

Neither round's markers were removed; the splice, B0's GDS and its sign-off
did not run. A round that meets a spare piece could leave that net out of
the next round's list and route on, which the flow does not yet do.

B0 trials on the routed layout
------------------------------

B0's new method (``eco/b0_eco.tcl``, ``eco/b0_route.tcl``,
``eco/b0_splice.tcl``) was tried on ``7_droute.odb`` in a scratch folder
beside the ECO stages, at 4 to 6 threads. These are trials of the method on a
database before the ECO stages, not B0.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed (pads)
     - Violations after each pass
     - Result
   * - round 1, 4 passes
     - 38 (477)
     - 405; 115; 109; 48
     - 48 markers: 28 shorts, 12 end-of-line keep-out, 3 metal spacing, 3
       cut spacing, 2 end-of-line spacing, each between a touched net and
       one of 28 held nets (or VDD once)
   * - round 2, the 28 held nets touched as well
     - 66 (620)
     - 842; 371; 275; 111; 58; 56; 56; then 29 at 80% of the eighth
     - stopped for memory (20 GB at 6 threads beside the ECO chain's
       router)
   * - splice of round 2's routes after its first pass only
     - 66
     - 842
     - fails as it should: 296 markers in the check boxes before the
       splice (A0's own, from the router's rule check, which the router's
       count of 6 leaves out), 1,232 after, 936 new

The touched nets in the trials have no M1 wire of their own in A0 (no
signal net of ``7_droute.odb`` has an M1 segment or patch), so keeping their
VIA12s keeps their M1 as in A0. A first trial of round 1 at 1 thread on the
first route stage's database (12,072 violations) needed 21 minutes for the
first pass alone and was not used.

Placement trials
----------------

The router's time follows the tracker's congestion, so six placements of
8ae6887 were tried in build folders of their own (7 threads), each judged by
one global route without extra iterations at the old adjustments (0.5, 0.4
and 0.3 on M2 to M4), large-fanout nets left out, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Sum of net bounding boxes
     - Setup at placement
   * - 0f04acf, as placed at 0ee3e1f
     - 1,216
     - 599,720 um
     - -
   * - r33 (seeded, timing-driven, incremental)
     - 7,411
     - 628,522 um
     - -107.3 ps
   * - seeded registers held in place during global placement
     - 8,746
     - 663,272 um
     - -52.3 ps
   * - seeded, without timing-driven mode
     - 17,276
     - 707,589 um
     - -487.4 ps
   * - r33's placement placed again in full from its positions
     - 24,054
     - 662,370 um
     - -212.9 ps
   * - seeded, twice as many timing-critical nets
     - 7,411 (r33's placement)
     - 628,522 um
     - -107.3 ps
   * - seeded, net weights up to 3 (1.9)
     - 7,107
     - 628,814 um
     - -69.3 ps
   * - seeded, seven timing-driven reweights (two by default from the seed)
     - 7,240
     - 628,321 um
     - -40.2 ps
   * - routability mode, unseeded (r32's trial)
     - 19,911
     - -
     - -79.5 ps

The cells over the tracker are the same in r33 and 0f04acf's placement
(4,612 and 4,602 in x = 120 to 160 um, y = 40 to 80 um, the entry line and
destination registers and their comparators), but the nets of the entry
line registers are 30% longer (21.5 um against 16.6 um of bounding box, at
the same 4.2 pins a net), and the seeded registers moved a median 7.9 um
from their seeds. None of the trials came near 0f04acf's figure, and the
best (net weights up to 3) gained 4%, so r33's placement was kept. The
timing-driven reweights matter most: without them the overflow more than
doubles, and with seven of them setup at placement improves from -107.3 to
-40.2 ps while the overflow barely moves (that trial ran at one thread beside
the route, after the route had started).
