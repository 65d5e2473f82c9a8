r21 and r22: repair margins and port register leaves at the global route
=========================================================================

Both runs start from an empty build folder. Synthesis, floorplan, power grid
and placement are r17b's, bit for bit (the placed database has the same
checksum as the one that the test command placed from a fresh clone at
53c179a). Their flow differs from r19's from the clock tree on.

r21 (53c179a)
-------------

Built with ``make build/honeydew_art/6_groute.odb THREADS=12`` after the
earlier stages at 14 threads.

- Clock tree: the leaf split now cuts every leaf whose sinks span more than
  80 um, small gated ones too (only the ECO stage did that before). It cut 14
  leaves with 14 buffers, eleven of them gated tracker leaves of 3 to 14 sinks
  that spanned 81 to 106 um. After the tree's repair, setup read -0.35 ps and
  hold +9.41 ps on the placement estimate.
- Global route: the repair kept a setup margin of 45 ps and a hold margin of
  12 ps (r17b's routed layout had read 40.7 and 5.5 ps worse than its global
  route's repair), and the slew repair aimed 20% under Liberty's limit.

The first full route ended without overflow (46.14% of capacity used). The
three repair rounds went:

.. list-table::
   :header-rows: 1

   * - Round
     - Slew buffers
     - Setup: buffers, resized cells
     - Hold buffers
     - Setup after the reroute (ps)
     - Hold after the reroute (ps)
   * - 1
     - 481 in 238 nets
     - 286, 1,624 (1,237 threshold swaps)
     - 1
     - -34.72
     - +6.31
   * - 2
     - 32 in 19 nets
     - 15, 188
     - 0
     - +0.87
     - +10.40
   * - 3
     - 2
     - 0, 4
     - 1
     - -12.65
     - +9.91

Each round's repair read better than its reroute did: round 1's setup repair
ended at -8.2 ps, round 2's at +41.5 ps, and round 3 found one endpoint under
its 45 ps margin. The stage ended at -12.65 ps (TNS -0.033 ns; the worst
endpoints are fabric reply inputs into ``answer_slot[0]`` and
``u_reply.reply_match[*]``) and +9.91 ps, with 12,786 um2 of design area
(58%; r17b: 12,716 um2). The port registers read -80.1 to +59.7 ps about the
mean clock arrival on the global route's estimate, 219 of 1,800 beyond 5% of
the period.

Every round's incremental route ended with GRT-0115 (finished with
congestion): the stage had passed ``-allow_congestion`` and taken a missing
congestion report as a clean route, but the incremental route writes no
report. So r21's global route is congested, by an amount that was not
measured. Its detailed route was started (``make signoff THREADS=14
DROUTE_END_ITER=12 ECO=0``), ended its first pass with 35,939 violations in
38 min (r17b: 27,824 in 20.7 min; two other global routes shared the cores),
and was stopped in its second pass, since it had started from a congested
global route. r21 has no routed layout.

Picture: ``runs/r21_groute_congestion.png`` (the global route at the end of
the stage).

Port register leaves moved at the global route
----------------------------------------------

Two ways to move the port register leaves ahead of the repair were tried on
r21's global route and dropped:

- edits, then a full global route: the arrivals moved with the tree's new
  routes, to -59.3 to +74.3 ps about the mean (207 registers beyond), and
  the next ``repair_design`` stopped with EST-0104 (inconsistent parasitics
  state);
- edits under an incremental route: the spread came to -45.3 to +50.8 ps
  (none beyond), but the next ``repair_design`` again stopped with EST-0104.

A session of its own on r21's global route showed the cause: after the edits
(by odb, or by the timer's network edits alike) and their incremental route,
``repair_design`` stops with EST-0104 unless the estimator is first set to
placement and then to the global route again; with that reset it ran. The
placement estimate itself is no basis for the choice: on the same tree it
read -67.4 to +44.3 ps about the mean (60 registers beyond) where the global
route read -80.1 to +59.7 ps.

r22 (the flow of the commit that adds this record)
--------------------------------------------------

The global route stage moves the port register leaves on its own estimate
(flow/port_clock.tcl: 97 port registers more than 45 ps early on 11 leaves
get a clock buffer of their own, and 12 leaves with 190 port registers
more than 40 ps late are fed one level up), routes them incrementally and
resets the estimator. The repair margins are back at 10 ps for setup and
5 ps for hold, without a slew margin. A round whose incremental route ends
congested is routed again in full, which must end without overflow. r22 ran
in a build folder holding copies of r21's stages up to the clock tree.
(``make build/honeydew_art/6_groute.odb THREADS=14``).

The first full route is r21's (no overflow). The port register edits routed
incrementally without congestion and took the spread from -80.1 to +59.7 ps
to -45.3 to +50.8 ps about the mean (530.6 ps), none of the 1,800 port
registers beyond 5% of the period, on the global route's estimate.

.. list-table::
   :header-rows: 1

   * - Round
     - Slew buffers
     - Setup: buffers, resized cells
     - Hold buffers
     - Setup after the reroute (ps)
     - Hold after the reroute (ps)
   * - 1
     - 131 in 74 nets
     - 179, 1,059 (849 threshold swaps)
     - 2
     - -28.14
     - -9.51
   * - 2
     - 4 in 3 nets
     - 17, 57
     - 3
     - +10.66
     - +5.05

Round 2 met both margins, so the third did not run; no incremental route
ended congested. The stage ended at +10.66 ps of setup (TNS 0; the worst
endpoint ``entry_epoch[91]``), +5.05 ps of hold and 12,697 um2 of design area
(58%), against r17b's +10.18 / +3.49 ps and 12,716 um2. The routed figures of
r17b (setup -30.5 ps, hold -2.0 ps, 140 data slew pins and 238 port registers
over their limits) show how far this estimate can be from the extracted
layout; r22 has not been routed in detail yet, so whether the port register
spread and the cut clock leaves hold there is not known.

Picture: ``runs/r22_groute_congestion.png`` (the global route at the end of
the stage).

