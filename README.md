# Honeydew-ART

Honeydew-ART is the non-posted remote atomic requester of one port of a
memory-semantic fabric adapter. Host atomics and stores arrive on a 256-bit
valid/ready channel, are mapped by a 16-entry range table, ordered per cache
line in a 48-entry tracker, and issued on a credit-based fabric channel. Old
values return to the host in acceptance order, and a link error replays every
unanswered request with its original tag. The block is one flat level in
ASAP7 with 14 SRAMs (`fakeregfile_64x64`), clocked at 900 MHz, with a 200 MHz
register ring. B0 is a metal-only change of A0.

![routed A0 layout, r31](runs/r31_final.png)

r34e2, the mended RTL's layout at the router cleanup (not signed off): `runs/r34e2_final_eco2.png`.

**Status: the RTL at 8ae6887 is not signed off. The last signed-off layout,
r31, is of the earlier RTL 0f04acf; B0 is open.** The RTL at 8ae6887 mends
three faults that the bench's directed run shows on 0f04acf: an atomic
answered with an error status no longer advances its slot's epoch, so a
slot's tag cannot come back within the tag lifetime; the core completes a
ring access that the node claimed just before a ring reset, so the write
takes effect; and a one-flit request can no longer be held back for good by
two-flit requests (interface specification, Credits, which gives the bound).
The first pass on 8ae6887 from an empty build folder (r32, `make final`
with r31's variables, `runs/r32_mended_rtl.rst`) placed the tracker's entry
registers in the channel between the SRAM rows, and its global route did not
remove its overflow in 3 h 38 min. Placement now starts from the register
positions of 0f04acf's placement (`flow/place_seed.txt`). r33, the pass with
it (flow at 05155bf), placed without overflow on the placement stage's
congestion route and built its clock tree (-0.05 ps of setup, +9.48 ps of
hold on the placement estimate), but its first full global route did not
converge at the layer adjustments that 0f04acf had routed with: the new
netlist needs about 5% more wire, most of it over the tracker. With less
capacity held back on M2 to M4 (eefd975), r34 routed r33's tree globally
without overflow and repaired it to +10.09 ps of setup and -4.37 ps of hold
(one scan path) on the global route's estimate
(`runs/r34_eased_global_route.rst`). Its first detailed route needed about
an hour for the router's first pass, 2.4 times r22's, so the route runs in
three stages with a database after each (passes 0 and 1, then three more,
then up to thirteen more). Between the first and second stage
(`7_spare_access`) every spare gate output, and every output that nothing
reads, gets a VIA12 and a piece of M2 on a net of its own, so that B0 can
reach it above M1. r34's route ended with 6 violations after 4 h 33 min over
the three stages at 14 threads (12,072 after the first stage; the second stage's
three passes repeat the router's opening schedule and removed 18). The ECO
stage read -29.18 ps of setup on the routed layout's extraction; its setup
repair stopped with RSZ-0074 and now runs again without rebuffering where it
does so (f7dea9f), which brought it to +10.86 ps on its estimate (-10.34 ps
on the extraction of its routed result); its route left 729 markers, which
the router cleanup removed (0 violations). The
repair round's route then stalled at 5,292 markers over the whole die, with
setup at -194.1 ps on its extraction, so the chain was stopped after the
router cleanup: r34e2 is r34 finished at that point (`ECO=2`, as r27c was),
with fill and GDS, setup -10.34 ps on the cleanup's input extraction and
the slew fixes of the later stages missing. `signoff run` on r34e2 reads
SIGNOFF FAIL with 23 checks passing (routing, LVS, equivalence, the bench,
gate simulation, mutants, power and IR drop among them;
`runs/r34e2_signoff.txt`): setup -10.34 ps at SS on 12 endpoints, data slew
over 320 ps on 287 pins at SS, clock slew 80.9 ps at TT on 8 pins, 85 M2
corner-spacing markers on the sampled windows, each at a spare output's M2
piece, and the die, 23,931 um2, over the goal of 23,705 um2 set from
0f04acf's cell area. The project's own checks pass on it. B0 on r34e2 (`make b0` with r34e2's
variables at 6 threads) did not route clean: its first round (38 nets)
ended with 1 short after 13 passes, its second (39 nets) with 4 shorts, one
of them against a spare output's M2 piece, which no round may reroute, so
the third round's edit stopped, as it is written to; B0 has no layout on
8ae6887. r34e2 is not
a hand-off layout; the open items are listed in `signoff/pending`.

The full-size design (all units, all 14 SRAMs, depth 48) was built through
synthesis, placement, clock trees, routing, the ECO stages, fill and GDS on
RTL 0f04acf. That layout is r31 (flow at 120d2ef), made by
`make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing`
(`runs/r30_r31_repair_round_on_r27c.rst`): r22's routed layout (flow
7f91482, `runs/r22_routed.rst`), the ECO stage repairing setup and hold
(304d74b) and the router cleanup (a4e051c), which gave r27c
(`runs/r27_timing_eco_on_r22.rst`), then the repair round, the last setup
and hold fix and the last slew fix. `signoff run` on r31 reads SIGNOFF PASS
with 28 checks passing in both modes at SS, TT and FF, recorded by
`signoff run --record` in `runs/signoff.csv`: setup +19.6 ps at SS, hold
+10.0 ps at FF, clock slew at most 57.2 ps at TT (limit 60 ps), no pin over
Liberty's data slew, routing, DRC on the sampled windows, LVS, equivalence,
the bench, gate simulation, coverage, mutants, crossings, placement, grid,
power, IR drop (estimate), constraints and goals among them. A further
`signoff run signoff/honeydew_art.toml --release` at c3f5487 on the same
layout read SIGNOFF PASS with 29 checks passing, the record check among
them (it compares the figures with those recorded). The project's own checks pass on
it (scan flush, cells, four-state simulation, spares).
One target stays open outside sign-off: the instance count, 62,483 placed
instances against the 48,000 planned (`signoff/pending`).

r27c met setup and hold but kept r22's clock slew misses (108.8 ps at TT on
10 pins, single far sinks 45 to 58 um from their leaf buffer) and data slew
misses (132 pins at SS). The repair round (`flow/eco_round.tcl`) on r27c's
extraction feeds a BUFx12 for each far sink from the tree level above the
leaf, half way to the sink, so that the sink passes as many buffers as
before; it gives each slow net's driver a larger size of its own family (25
of 45 were single scan flops SDFHx1 driving 30 to 40 um of wire) instead of
a buffer, and moves one buffer that stood 60 um from its loads. Routed, it
read -3.6 / -28.2 ps on its extraction; the last fix (`flow/eco_fix.tcl`)
repaired setup and hold on that extraction (+19.6 / +9.5 ps once routed),
and the last slew fix (`flow/eco_slew.tcl`) upsized the one driver whose net
sign-off still found at 331.3 ps. Earlier repair rounds that put the
far-sink buffers on the leaf itself added a stage to the atomic flops' clock
and lost setup once routed (r28 -5.3 ps, r29 -46.7 ps,
`runs/r28_r29_repair_round.rst`); the ECO stage in full scope routed at
-47.0 / -16.9 ps (r23, `runs/r23_eco_on_r22.rst`), with its odb edits' nets
timed without wire, since `read_spef` after `estimate_parasitics` drops the
estimate of every net that the SPEF lacks. RTL freeze is declared at
0f04acf.

B0 is routed on r31 (`make b0` with r31's variables, then `signoff run
signoff/honeydew_art_b0.toml ... --record`; `runs/b0_routed.rst`, run 10 at
760cb0c): 17 rewired spare cells, the router clean in six passes and 15 min,
GDS, and `signoff run` on `signoff/honeydew_art_b0.toml` reads SIGNOFF OPEN
with 27 checks passing, recorded in `runs/signoff.csv`. Equivalence with the
B0 netlist, the RTL check against the B0 RTL, the bench in its B0 mode,
routing, DRC, LVS, clocks and electrical pass. Open: setup misses by 38.7 ps
at SS on 2 endpoints: A0's credit_after[5] arrives 102 ps before the
credit_ok_new flops' required time, and the spare NOR2x1 that drives the
27 um to the AOI21x1 beside each flop takes 86 ps and the AOI21 52 ps; and
M1 differs from A0 in 36 places, and cannot match as A0 is built, since
A0's spare gate outputs carry no VIA12 (the spare inputs are tied through
M2, the outputs are on no net) and the router picks new access points on
each net that it reroutes.

The bench's select run checks at the fabric port the round-robin order
that the interface gives for each class, with one-flit atomics and selects
spaced apart. Its directed run (the last of the twelve) adds tag_recurrence,
ring_reset_write, one_flit_starvation and round_robin_starvation, one for
each mended fault, which fail on 0f04acf and pass on 8ae6887, and
error_epochs, reissue_turn and reissue_order, which check the epoch of every
slot around error atomics, the owed one-flit turn of reissues and their
round-robin order for each flit count. tag_record covers the second case of
the tag fault, in which a request whose first flit is lost in the link is
reissued to a target that still keeps the record of an earlier request with
the same tag. Its fabric partner keeps every record for the tag lifetime of
the integration notes and answers a retried request from it, and the test
checks the reissued atomic's old value and that the target applied it once.
It passes on 8ae6887 at depths 48 and 32. On 0f04acf the epoch check stops it
at the reissued atomic's first flit, and with that check left out the host
reply carries the earlier atomic's old value. The directed run as a whole
needs a depth of at least 45, since reissue_order fills slots 0 to 44; at
depth 32 it stops there, and the reference model's depth is fixed at 48. Every run also checks each
request's epoch against its slot's last one and, for reissues, the
interface's bound on a request's wait. On 8ae6887 the mutant check catches
29 of 30 mutants, and 20 of 20 in control logic (`signoff run ... --only
lock,design,bench,coverage,mutants` at 20ee593); survivor 11, a write-enable
byte, changes nothing that legal inputs can reach. Not checked: the wait
bound of new requests (their readiness is not visible at the ports), and
which flit count of reissues goes first after a link error, which the
interface leaves open when the count covers nothing.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`).
The layout figures are of RTL 0f04acf; the bench figures hold on 8ae6887 too
(function checks at 20ee593). Figures on the routed layout come from r31's sign-off run (the layout built
and signed off at 120d2ef and recorded there by `signoff run --record`),
with extracted parasitics; r22's from its sign-off run at ca880a7, r27c's
from its run at 18c9cf3; B0's from its sign-off run named in its rows.
Power and IR figures rest on the typical-only SRAM view and are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | +19.6 ps on the routed layout (u_tracker.entry_valid[1] into u_tracker.g_entry[9]'s clock gate enable); +152.4 ps at TT, +228.2 ps at FF; r22 without the ECO stages -19.5 ps | r31 (120d2ef) | met |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +10.0 ps at FF (req_data[236] into u_range_table.xreq[268]), +18.6 ps at SS; r22 -3.7 ps | r31 | met |
| Ring clock | 5.0 ns | setup +2,231 ps, hold +8.7 ps on the routed layout | r13 (ccc11d4) | met |
| Port budgets (host 445 ps, fabric 555 ps, ring 2.25 ns, scan 40%) | in the SDC | sdc, constrained and exceptions pass | r31 sign-off | met |
| Port buffers | a buffer at every switching port | every port buffered (1,409 at placement, 16 scan ports after the chain restitch) | r31 sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 57.2 ps at most (match_dest[24]), none of 11,057 clock pins over; r27c 108.8 ps on 10 pins | r31 sign-off | met |
| Port register skew | within 5% of the period | 48.9 ps, none over (limit 55.6 ps) | r31 sign-off | met |
| Data slew | Liberty's 320 ps | none over at SS, TT or FF; the worst 318.4 ps at SS (place7901/A); r27c 132 pins over at SS | r31 sign-off | met |
| SLVT share | <= 25% of cells | 9.9% (`check_cells.tcl`) | r31 | met |
| Starting utilization, spares included | 52% | 51.7% (`check_cells.tcl`) | r31 | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1; die 23,704 um2 (goal at most 23,705) | r31 sign-off | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.28%, farthest site 15.3 um, every spare flop on the clock root or a functional leaf and in the chains (`check_spares.tcl` on the final layout) | r31 | met |
| Placed instances | about 48,000 | 62,483 on the final layout (59,046 standard cells, 3,423 taps, 14 macros) | r31 | open |
| Global-route overflow | 0 | 0 after two repair rounds, no incremental route congested | r22 (7f91482) | met |
| Detailed route | no violation | 0 router violations; rule check, LVS and DRC on the sampled windows clean | r31 sign-off | met |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the final layout (`scan_flush.sh`) | r31 | met |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | r31 | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 0.53% (3.72 mV) on VDD, 0.37% on VSS, at 52.98 mW on the workload (estimate, typical SRAM view) | r31 sign-off | met (estimate) |
| Accepts per 100 cycles | >= 99 | 100 | r31 sign-off | met |
| Atomics per fabric round trip (fixed 400-cycle flit-to-reply latency, credits to spare, atomics to distinct lines, every host reply taken, counted after the tracker has filled) | >= 43 × TRACKER_DEPTH / 48 (43 at depth 48) | 48 | r31 sign-off | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | r31 sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | on RTL 0f04acf, A0: SIGNOFF PASS, 28 checks pass; B0: SIGNOFF OPEN, 27 pass, frozen (M1) and slack open, each listed in `signoff/pending`; on the mended RTL 8ae6887, A0's r34e2 (r34 finished at the router cleanup): SIGNOFF FAIL, 23 checks pass, slack, electrical, clocks, drc, goals and record fail (`runs/r34e2_signoff.txt`); B0 on it has no result | r31 (120d2ef, recorded there); B0 run 10 (760cb0c, recorded at 7d12ed4); r34e2 (f7dea9f's flow, run at 7cc9f8c) | open on 8ae6887 |
| B0 changes and XOR against A0 | each change within 30 spare gates, XOR clean | 9 spare gates for the credit tests (a NOR2 of the top credit bits for each of two AOI21s), one spare flop and 7 gates for the drop flag (`eco/b0_eco.tcl`); routed clean on r31, equivalence, RTL check, LVS and DRC pass; base layers, placement, M8 and M9 match A0, M1 differs in 36 places; setup -38.7 ps at SS on 2 endpoints through the spare credit test; on 8ae6887 the rewiring (now OR2s for the credit test and an AND2 for the clear term) is built on no final layout yet | B0 on r31, run 10 (760cb0c) | open |

## Building and testing

The test command is `make ci`: the bench, coverage and mutants through `signoff`, the
flow through placement with checks of constraints, floorplan, scan and
spares, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and runs it.

| Target | What it does |
|---|---|
| `make ci` | the test command (22 min at 8 threads at 2ef58ec, beside a global route at 14 threads) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, into `build/honeydew_art/`; a stage reruns only when its inputs' content changes. `eco` repairs timing on the routed layout and reroutes the nets it touches (the router still works over the whole die; `ECO_SCOPE=timing` repairs setup and hold alone; `ECO_ROUTE=0` stops after the repair, `ECO_ROUTE=global` after the incremental global route) |
| `make check-place`, `check-floorplan`, `check-spares` | the project's own checks of the placed design |
| `make scan-flush`, `check-cells`, `xprop-sim` | the project's own checks of the final layout and RTL, each with a `-selftest` target that must see it fail on a bad input |
| `make model` | the Murphi protocol models (about ten minutes; needs `rumur`) |
| `make b0-rtl` | B0's RTL (`eco/apply_b0.sh`, the patch applied to a copy of A0's RTL) and a design file that runs the bench in its B0 mode |
| `make b0-synth`, `b0`, `b0-signoff` | B0's netlist, its layout with its GDS, and B0's sign-off against A0's frozen layers. `eco/b0_eco.tcl` rewires spare cells on A0's final database, takes the touched nets' wires off above M1 and keeps each of their pins' VIA12s; `eco/b0_route.tcl` routes those nets on M2 to M7 in a scratch copy read from DEF, in which every other net is held as special wiring; a round that ends with violations names the held nets that it ran into, and the next round (up to `B0_ROUNDS`, 4) routes them again as well (`B0_END_ITER`, 12, sets the last router pass of a round); `eco/b0_splice.tcl` writes the routed wires back and runs the router's rule check around each net |
| `make signoff` | A0's final layout, the project's checks and A0's sign-off run, then B0's RTL, netlist, layout and GDS and B0's sign-off run (`make b0-signoff`); it fails when either level fails, and B0's listed misses keep its verdict at SIGNOFF OPEN |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO=0` | at ca880a7 to 0ee3e1f, the pass as r22's final layout was made: the head's flow up to the global route, the detailed route (at most thirteen router passes, nine were needed, 3 h 36 min at 14 threads), then fill, GDS, the project's checks and sign-off without the ECO stage |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO=1 ECO_SCOPE=full` | at 4d8d376, r23: r22's path, then the ECO stage in full scope (20 min of routing) |
| `make b0 THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing` | at 760cb0c to 0ee3e1f, B0 on r31 (run 10), then `signoff run signoff/honeydew_art_b0.toml -j 14 --out build/signoff_b0`; with `ECO=2` at ec29319 to 9f94f3c, B0 on r27c (run 9); with `ECO=0` and r22's variables, B0 on r22 (run 8 at 79721b2 had the older credit arrangement) |
| `make final THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_SECOND_END_ITER=2 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing` | after f6d0928, r34 on the mended RTL: r33's placement and clock tree, the global route at the lower layer adjustments (57 min), the detailed route in three stages (passes 0 and 1, then three more from the first stage's database, then up to thirteen more from the second's) with the spare outputs' VIA12s and M2 pieces added after the first (`7_spare_access`), then r31's ECO chain (whose setup repairs run again without rebuffering where they stop with RSZ-0074), fill and GDS; `make signoff` with the same variables adds the checks and both levels' sign-off |
| `make final THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_SECOND_END_ITER=2 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing` | at 7cc9f8c, r34e2: r34's path through the router cleanup, then fill and GDS; then `signoff run signoff/honeydew_art.toml -j 10 --out build/signoff_r34e2` (SIGNOFF FAIL, `runs/r34e2_signoff.txt`). With `ECO=5` the repair round's route stalled at 5,292 markers on r34 (`runs/r34_eased_global_route.rst`) |
| `make signoff THREADS=14 DROUTE_END_ITER=10 ECO_END_ITER=16` | at 1453d80 to 9b3a816, the pass as r19's final layout was made: r17b's route, then the ECO stage of that time (thirteen router passes, 3 h 33 min at 14 threads) |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing` | at 120d2ef to 0ee3e1f, r31, the last layout signed off: r22's path, the ECO stage repairing setup and hold alone (57 min with two route restarts), the router cleanup (`flow/eco_clean.tcl`, 16 min), the repair round (`flow/eco_round.tcl`: far clock sinks, slow nets' drivers, setup and hold; 18 min of routing), the last setup and hold fix on its extraction (`flow/eco_fix.tcl`, 16 min of routing), the last slew fix (`flow/eco_slew.tcl`, 13 min of routing), fill, GDS, the project's checks and sign-off; `ECO=5` and `ECO_SCOPE=timing` are the defaults. From a build folder that holds r22's stages the chain after the route takes about 2 h 30 min at 14 threads, and the first route 3 h 36 min |
| `make signoff ... ECO=2`, `ECO=3`, `ECO=4` | the chain up to the router cleanup (r27c, at a4e051c to 0ee3e1f), the repair round, or the last fix; r28 and r29 (`runs/r28_r29_repair_round.rst`) were the repair round with its far-sink buffers on the leaf, which lost setup once routed |
| `make views` | the hand-off views (Liberty at three corners, LEF, netlist, SPEF, SDC, GDS) |

Tools: the machine's `signoff` command is the project's sign-off and is
needed for `make ci` and `make signoff`. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, read in place. The protocol models use Rumur.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `macros/` | the behavioural model of the SRAM macro |
| `tb/` | the self-checking testbench, reference model and fabric partner |
| `verif/murphi/` | protocol models of the fabric messages and of the tracker pipeline |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, `place_seed.tcl` (writes `flow/place_seed.txt`, the register positions that placement starts from, from a placed database), and four diagnostics: `wire_calibration.tcl` (placement estimate of wire capacitance and resistance against an extraction, signal and clock nets), `clock_slew_leaves.tcl` (register clock pins over a slew bound, by leaf), `reroute_check.tcl` (the router's first pass over an unchanged routed layout) and `b0_credit_timing.tcl` (B0's credit tests timed on placement estimates, to rank spare arrangements) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | the B0 RTL patch, its ECO, scratch route and splice scripts (`b0_eco.tcl`, `b0_route.tcl`, `b0_splice.tcl`, with `b0_wires.tcl`) |
| `runs/` | the run table and a record of each deciding run |

The block is one flat level, so there is no flat timing across levels to
check. r14 was built by one `make signoff` from a fresh clone of 32d624d into
an empty build folder. r15 was built at cc2fb40 in an empty build folder;
its run was stopped twice and restarted from the clock tree and from the
global route after those scripts changed, and its placement and the stages
before it, whose inputs had not changed in content, were kept (the placed
database is byte for byte r14's). Synthesis names each buffer that it adds
between kept nets after the net it drives, so the same inputs give the same
netlist, and a run of the test command at 2 threads placed the same database,
bit for bit, as r14 at 14 threads. After r15 the clock-leaf split (80 um, small and
spare-only groups join a nearby leaf of the same ungated clock) and the global
route's estimate changed. r17b built the clock tree and global route of
3de6d74 on r15's placement. Since then only design.json (a new bench run) has
changed among the inputs up to placement; the later flow commits change the
ECO stage, and the leaf split only where the ECO stage calls it. r19 ran in a
build folder that held copies of r17b's stages: there synthesis and the clock
tree stage ran again at 1453d80 on the changed inputs and gave r17b's netlist
and tree bit for bit (the tree at 14 threads, and at 4 threads in a separate
folder), so the stages behind them kept r17b's files and the ECO stage ran on
r17b's route. A rebuild from 1453d80 (or any commit up to 9b3a816) with
the command in the table above takes r19's path (the routers ran at 14
threads; other thread counts were not compared); from 53c179a on, the clock
tree and global route stages differ, and a rebuild from ca880a7 (or any commit up to 0ee3e1f) with
`ECO=0` takes r22's path (flow 7f91482; the commits after it change the ECO
stage, which `ECO=0` leaves out, scripts that no stage runs, and documents). `.ci/run` from a fresh clone with an empty HOME passed at
1453d80 in 15 min 35 s and at 36781d2 in 13 min 21 s, and placed the same
database, bit for bit, as r15, r17b and r19 both times; at 53c179a it passed
in 21 min 27 s (with a global route running beside it) and placed that
database again; at ff92a2c it passed in 16 min 35 s, at a1f4d2c in 17 min 59 s (beside B0's sign-off run), and at 5594bb4 in 19 min 46 s (beside B0's
sign-off run at 8 threads). On the mended RTL it passed at 52bb1f9 in 44 min 38 s (beside a global
route, two placement trials and a mutant check), at 3f3e8bf in 33 min 57 s (beside r33's placement
and clock tree) and at 2ef58ec, which leaves the placement stage's congestion route out of the test
command, in 22 min 20 s (beside r33's global route), and at eefd975 in 27 min 29 s (beside r34's global
route); at 3f3e8bf, 2ef58ec and eefd975 it placed r33's database bit for bit. At 97e26dd (the bench with
tag_record) it passed in 39 min 47 s at a lower priority beside r34's detailed route and two placement
trials, with survivor 11 the only mutant left, and at 8319467 in 59 min 42 s, also at a lower priority
beside the router at 14 threads and a placement trial; unloaded it took 22 min 20 s at 2ef58ec. At 7cc9f8c it passed in 27 min 53 s at a lower priority beside the repair round's router. r27c ran in a build folder that held
copies of r22's stages (their hashes matched at 304d74b and a4e051c, so no stage up to the detailed route
ran again); a rebuild from a4e051c (or any commit up to 0ee3e1f) with its command in the table above takes r22's path and then
r27c's (its routers ran at 14 threads; a rebuild of r27c itself was not run). r30 and r31 ran in a build folder that held
copies of r27c's stages up to the router cleanup and its extraction (no stage up to the cleanup ran again);
a rebuild from 120d2ef (or any commit up to 0ee3e1f) with r31's command takes r22's path, r27c's and then r31's (the routers ran
at 14 threads; a rebuild of r31 itself from an empty build folder was not run). r16, r16b and r18 ran earlier versions of the ECO stage. The figures of the table above come from the commit named in each
row. The RTL was frozen at 0f04acf for r31 and at 8ae6887 for the three
mends above; 8ae6887 and every later commit give another netlist, so none of the rebuilds of r19 to r31
above holds there. `runs/signoff.csv` is written by
`signoff run --record`.
