r16 ECO stage on r15's routed layout, r17 calibrated global route
=================================================================

r16 and r16b run the ECO stage (``flow/eco.tcl``) on r15's routed database
(flow cc2fb40, RTL 0f04acf, 78 router violations) and take its result through
fill, GDS, the project's checks and ``signoff run``. Everything before the ECO
stage is r15's, so a rebuild from the head of the branch, whose clock-tree
stage differs (see r17), does not give these layouts. Both ran at 14 threads
with seven router passes (``ECO_END_ITER=6``), in a checkout of the named
commit whose build folder held r15's routed database and its SPEF::

    openroad -no_init -exit -threads 14 flow/eco.tcl       # THREADS=14 ECO_END_ITER=6
    openroad -no_init -exit -threads 14 flow/final.tcl     # FINAL_START=build/honeydew_art/7_eco.odb
    klayout -zz -rd design=honeydew_art -r flow/gds.py
    make -o build/honeydew_art/8_final.odb scan-flush check-cells xprop-sim
    CHECK_DESIGN=build/honeydew_art/8_final.odb openroad -no_init -exit scripts/check_spares.tcl
    signoff run signoff/honeydew_art.toml -j 14 --record --out build/signoff

Edits ahead of the repair
-------------------------

Both runs make the same edits before the repair. The leaf split at 80 um
(``flow/leaf_split.tcl``) cut six leaves that r15's first split (100 um) had
left: five gated tracker leaves of 81 to 94 um, among them the one whose far
flop read 252.9 ps of clock slew, and one register leaf of 93 um. The spare
leaves of r15 were joined to the nearest functional register leaf of the same
depth, 21 to 24 um away, and their buffers removed (three leaves of four spare
flops; in r16b also the two host reply registers on a buffer of their own,
4.8 um from a functional leaf). The 131 port registers more than 45 ps before
the mean clock arrival at SS got a clock buffer for each of their 12 leaves.

r16 (flow 3d7d5b3 and c1c80d3)
------------------------------

The first attempt stopped at legalization (DPL-0033, 12 cells off the site
grid): the leaf buffers that the split moved to their groups' centres were
compared by master only and stayed locked. c1c80d3 takes the cell states
before the edits. The second attempt repaired setup from -113.4 to +10.1 ps
(with the 10 ps margin) and hold from -24.0 to +5.2 ps on the extracted
parasitics: 113 cells added, 227 resized, 825 nets rerouted. The router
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
     - 10,833
     - 2,724
     - 2,476
     - 240
     - 50
     - 16
     - 16
   * - Time (min)
     - 24.5
     - 23.6
     - 18.8
     - 20.6
     - 8.7
     - 14.0
     - 3.8

The seven passes took 1 h 54 min; every pass works over the whole die,
however few nets changed. On the final layout ``signoff run`` read SIGNOFF
FAIL with 22 checks passing. DRC passed on the sampled windows (r15: 2), so
its pending row failed the run ("nothing fails under the pending row"); the
rule check found 14 markers and 5 shorts (r15: 52 and 12), LVS 4 shorts (r15:
11). Timing was far worse than the repair had seen: setup -261.7 ps at SS
(448 endpoints, TNS -19.32 ns), hold -10.8 ps at FF (16 endpoints), data
slew over 320 ps on 208 pins at SS (worst 948.8 ps) and 27 pins over their
capacitance limit, the worst 41.7 fF against 23.0. The
cause is in the repair: with the delay cells free for the whole repair,
``repair_design`` buffered 37 long nets with HB1xp67 cells (``wire*``), and
on the SPEF the new nets had no wires, so the delay cells looked fast enough.
Routed, one drove 27.9 fF at 665 ps of slew into a tracker clock gate's
enable (349.6 ps for the cell). Placement estimates for the new nets could
not be mixed in: estimated before the edits, the repair stops with EST-0104;
estimated after them, with GRT-0703 under the incremental global route (trial
with ``ECO_ROUTE=0``). Since 90d4dc9 the delay cells are free for the hold
repair alone. The clock figures improved where the edits reached: clock slew
88.6 ps at TT on 24 pins (r15: 252.9 ps on 29), and port register skew 79.4
ps on 9 registers (r15: 74.4 ps on 62), the worst the two host reply
registers on their own buffer. Power 52.96 mW and IR drop 0.50% (3.49 mV at
VDD) are estimates on the typical-only SRAM view. ``check_spares.tcl``,
``scan_flush.sh`` (eight chains), ``check_cells.tcl`` (62,129 placed
instances, SLVT 9.1%) and ``xprop_sim.sh`` pass on it.

r16b (flow 90d4dc9)
-------------------

With the delay cells kept for the hold repair, r16b's repair met setup and
hold on the extracted parasitics as r16's did (+10.1 / +5.2 ps, 113 cells,
826 nets rerouted), and ``repair_design`` used BUFx2 to BUFx6f cells. Its
router passes went 10,903 / 2,714 / 2,435 / 304 / 111 / 73 / 35 (1 h 59 min
for the ECO stage with its repair, partly beside other runs). The stage's own
extraction after the route read setup -155.5 ps and hold -10.0 ps, and
``signoff run`` agreed: SIGNOFF FAIL, 19 checks passing; setup -155.5 ps at SS
(562 endpoints, TNS -39.21 ns, ``match_dest[46]`` to ``entry_ready[33]``),
hold -10.0 ps at FF (5 endpoints), data slew over 320 ps on 109 pins at SS
(worst 729.6 ps), 2 DRC violations (M7.S.1 at 119.6, 67.2 um, a tracker clock
net beside VSS), LVS 5 shorts, routing 20 rule items. Port register skew
passed in every corner, since the two host reply registers joined a
functional leaf; clock slew read 89.1 ps at TT on 17 pins, the worst again
``u_tracker.g_entry[10].atomic`` on a gated tracker leaf. The size, equiv and
gatesim checks stopped with an error because this build folder held no
synthesized netlist (only the routed database and its SPEF were copied into
it); they are not results of the layout. ``check_spares.tcl``,
``scan_flush.sh``, ``check_cells.tcl`` and ``xprop_sim.sh`` pass on it.
Power 52.95 mW is an estimate on the typical-only SRAM view.

So without wires on its new nets the repair is blind to the very nets that it
adds: the worst path runs through repair buffers that the route made long.
The stage needs parasitics for new nets before it can close timing on a routed
layout: a second repair on the rerouted layout's extraction, sizing only, or
estimates that coexist with the SPEF. Until then r15, without the stage,
stays the layout of record.

r17 and r17b: global route with scaled capacitance
--------------------------------------------------

On r15 the global route's repair met setup (+0.03 ps) where extraction read
-113.4 ps. A sample of 2,305 signal nets (every twentieth net) compared the
global route's wire capacitance with the SPEF: nets under 1 fF came out 0.72
times the estimate, 1 to 3 fF 1.02, 3 to 10 fF 1.11 and over 10 fF 1.16 (107
clock nets: 0.97 in all). Scaling the capacitance of M2 to M7 by 1.15 on r15's
global-route database gave the worst path's data arrival within 1 ps of the
extracted one (1,585.4 ps against 1,586.0), with slack -60.1 ps, the rest
from the clock tree's estimate (18 ps later at launch and 28 ps later at
capture than extracted); 1.0 gave -1.4 ps and 1.3 gave -120.3 ps. Commit
887031b uses 1.15 in the global route's estimates with a 10 ps setup margin.

r17 (887031b) rebuilt the clock tree from r15's placement with the head's
leaf split (eight wide leaves, seven buffers, no spare leaf) at -0.35 / +7.66
ps, then routed globally without overflow (46.02% of capacity, 930,315 um).
Its first estimate read -172.3 ps setup and -72.7 ps hold (at
``fab_req_data[163]``). The first repair round ended at -102.1 / -7.0 ps after
its reroute, and the second round's incremental reroute ended with overflow
(GRT-0116), so the stage failed. r17b (3de6d74) reads the SDC again after each
estimate, since its port budgets count from the clock arrival when read; its
first estimate read the same -172.3 / -72.7 ps, so the stale budgets are not
the cause of that hold miss. Its three repair rounds went:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup after its reroute (ps)
     - Hold after its reroute (ps)
     - Repair
   * - 1
     - -102.79
     - -7.03
     - 246 buffers, 600 resized
   * - 2
     - -9.32
     - +3.49
     - 35 buffers, 96 resized, 1 hold buffer
   * - 3
     - +10.18
     - +3.49
     - 26 resized

and the stage ended without overflow at +10.18 / +3.49 ps on the scaled
estimate, with 12,716 um2 of cells (r15: 12,664). Its detailed route has not
run, so whether the scaled estimate closes the gap to extraction is not known
yet.

Pictures: ``runs/r16b_final.png`` (r16b's final layout) and
``runs/r17b_groute_congestion.png`` (r17b's global-route congestion, much as
r15's: the tracker and the channel between the SRAM rows are the busiest).
