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

**Status: the RTL at 8ae6887 is not signed off. The last layout that was
signed off, r31, is of the earlier RTL 0f04acf, which has the three faults
below; B0 is open.** The open items are listed in `signoff/pending`.

The RTL at 8ae6887 mends three faults of 0f04acf: an atomic answered with an
error status advanced its slot's epoch, so a slot's tag could come back
within the tag lifetime; a ring write that the node had claimed was lost
when the ring reset followed; and a one-flit request could be held back for
good by two-flit requests (interface specification, Credits, gives the
bound). The bench's directed tests for them fail on 0f04acf and pass on
8ae6887.

The layout of 8ae6887 keeps the outline frozen with 0f04acf (die 23,704
um2), with the spares at 2.3% of the logic area so that it starts at
52.9%. No layout of 8ae6887 is signed off. A run of e3c76e6 with `make
signoff` and the Makefile's defaults, made outside this project's run
records, read SIGNOFF FAIL on data slew (355.6 ps at SS against 320 ps),
clock-pin slew (125.63 ps at TT against 60 ps), port register skew (130.07
ps at SS against 55.55 ps), 149 M2 corner-spacing markers at the spare
output pieces, and the record of excepted endpoints. r37
(`runs/r37_signoff_faults.rst`) rebuilt that flow and found each cause: the
router's rule check, which sign-off runs, reads a special wire 9 nm longer at
each end than drawn; a buffer 75 um from its loads that no size mends; the
scan chains' end flops, which sign-off counts as port registers, on gated
tracker leaves; and a spare flop left alone at the end of a clock leaf by the
repair round. The flow from fea1b82 to 18cc93f changes each of them, but
none of the changes has run to a final layout, so the misses stand in
`signoff/pending` with that run's figures. r38, the flow at
9649602, was globally routed without overflow (-0.14 ps of setup, +5.03 ps
of hold on the estimate) and reached its second route stage, and its build
folder did not survive. r39, the flow at 18cc93f from an empty build
folder, gave r38's figures up to its first route stage (11,525 markers)
and ended its second route stage with 5 violations (M6 against VDD at two
SRAMs' read data nets); it was in its ECO stage at this commit, and its ECO
chain, spare pieces, fill, GDS and sign-off have not run. r37's repair round read
-215.43 ps of setup on its extraction after a route restart, and the cause
is not known. The record holds r31's 7,732 excepted endpoints, and
8ae6887 has 7,944, which only a passing sign-off of 8ae6887 can record.

r31 (flow at 120d2ef, `runs/r30_r31_repair_round_on_r27c.rst`) is r22's
routed layout with the ECO stage, the router cleanup, the repair round, the
last setup and hold fix and the last slew fix. `signoff run` on it reads
SIGNOFF PASS with 28 checks passing in both modes at SS, TT and FF,
recorded in `runs/signoff.csv`, and again at c3f5487 with `--release` (29
checks, the record check among them). The project's own checks pass on it
(scan flush, cells, four-state simulation, spares). The instance count,
62,483 against the 48,000 planned, stays open outside sign-off.

B0 on r31 (`runs/b0_routed.rst`, run 10 at 760cb0c) rewires 17 spare cells,
routes clean and reads SIGNOFF OPEN with 27 checks passing: setup misses by
38.7 ps at SS on 2 endpoints (the spare NOR2x1 of the credit test drives
27 um to the AOI21x1 beside each credit_ok_new flop), and M1 differs from
A0 in 36 places, since A0's spare outputs carried no VIA12 there. A0's
layouts from r34 on give each spare output a VIA12 and a piece of M2 for
B0; B0 has no layout on 8ae6887.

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
byte, changes nothing that legal inputs can reach. The ring run reads
`STATUS` at rest with 1 to 48 atomics answered and their host replies held,
and wants the tracker and reply-order counts exactly; a reply-order count
that never leaves 0 fails it. Not checked: the wait
bound of new requests (their readiness is not visible at the ports), and
which flit count of reissues goes first after a link error, which the
interface leaves open when the count covers nothing.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`).
The layout figures are of RTL 0f04acf unless a row names r35 or r36 (RTL 8ae6887,
at 8c4c18e and b820ccb); the bench figures hold on 8ae6887 too (function checks at
20ee593). Figures on the routed layout come from r31's sign-off run (the layout built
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
| Starting utilization, spares included | 52% | 51.7% (`check_cells.tcl`); r35 and r36 52.9% (`check_floorplan.tcl`) | r31; r35 placement | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1; die 23,704 um2 (goal at most 23,705), frozen with 0f04acf and kept by r35 | r31 sign-off; r35 | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.28% (r35 at placement 2.29%, farthest site 15.4 um), farthest site 15.3 um, every spare flop on the clock root or a functional leaf and in the chains (`check_spares.tcl` on the final layout) | r31 | met |
| Placed instances | about 48,000 | 62,483 on the final layout (59,046 standard cells, 3,423 taps, 14 macros) | r31 | open |
| Global-route overflow | 0 | 0 after two repair rounds, no incremental route congested | r22 (7f91482) | met |
| Detailed route | no violation | 0 router violations; rule check, LVS and DRC on the sampled windows clean | r31 sign-off | met |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the final layout (`scan_flush.sh`) | r31 | met |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | r31 | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 0.53% (3.72 mV) on VDD, 0.37% on VSS, at 52.98 mW on the workload (estimate, typical SRAM view) | r31 sign-off | met (estimate) |
| Accepts per 100 cycles | >= 99 | 100 | r31 sign-off | met |
| Atomics per fabric round trip (fixed 400-cycle flit-to-reply latency, credits to spare, atomics to distinct lines, every host reply taken, counted after the tracker has filled) | >= 43 × TRACKER_DEPTH / 48 (43 at depth 48) | 48 | r31 sign-off | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | r31 sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | on RTL 0f04acf, A0: SIGNOFF PASS, 28 checks pass; B0: SIGNOFF OPEN, 27 pass, frozen (M1) and slack open, each listed in `signoff/pending`; on the mended RTL 8ae6887, no run of this project's records has reached sign-off (r35 to r39); a run of e3c76e6 outside them read SIGNOFF FAIL on slew, clocks, routing and record; the earlier r34e2 on the larger outline read SIGNOFF FAIL, 23 checks pass, slack, electrical, clocks, drc, goals and record fail (`runs/r34e2_signoff.txt`) | r31 (120d2ef, recorded there); B0 run 10 (760cb0c, recorded at 7d12ed4); r34e2 (f7dea9f's flow, run at 7cc9f8c) | open on 8ae6887 |
| B0 changes and XOR against A0 | each change within 30 spare gates, XOR clean | 9 spare gates for the credit tests (a NOR2 of the top credit bits for each of two AOI21s), one spare flop and 7 gates for the drop flag (`eco/b0_eco.tcl`); routed clean on r31, equivalence, RTL check, LVS and DRC pass; base layers, placement, M8 and M9 match A0, M1 differs in 36 places; setup -38.7 ps at SS on 2 endpoints through the spare credit test; on 8ae6887 the rewiring (OR2s for the credit test and an AND2 for the clear term) is built on no final layout yet | B0 on r31, run 10 (760cb0c) | open |

## Building and testing

The test command is `make ci`: the bench, coverage and mutants through `signoff`, the
flow through placement with checks of constraints, floorplan, scan and
spares, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and runs it.

| Target | What it does |
|---|---|
| `make ci` | the test command (15 min at 8 threads at 8c4c18e, at a lower priority beside a global route) |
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
| `make signoff THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing` | from 8c4c18e, r35's command (`runs/r35_frozen_outline.rst`): the frozen outline, the seeded placement, the clock tree, the global route (30 min), the detailed route in two stages (passes 0 and 1, then up to thirteen more from the first stage's database), r31's ECO chain, the spare outputs' VIA12s and M2 pieces (`8_spare_access`), fill, GDS, the project's checks and both levels' sign-off; from 3eb7379 the first route stage keeps a via place free on each spare output, and from b820ccb the repair round and last fix repair a second time after legalization (r36, `runs/r36_reserved_spare_places.rst`: the route took 3 h 23 min at 14 threads); r37 rebuilt e3c76e6's flow with it, r38 ran the flow at 9649602 with it and r39 the flow at 18cc93f (`runs/r37_signoff_faults.rst`: r39's first route stage took 2 h 38 min at 14 threads on a slower machine, r38's 1 h 1 min) |
| `make final THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_SECOND_END_ITER=2 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing` | at 7cc9f8c to 8d8436e, r34e2 on the outline sized from the mended netlist: the route in three stages with the spare pieces added after the first (`7_spare_access`), the ECO stage and the router cleanup, fill and GDS; with `ECO=5` the repair round's route stalled at 5,292 markers (`runs/r34_eased_global_route.rst`) |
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
check. Each stage reruns only when the content of its inputs changes, and the
same inputs and thread counts have given the same databases bit for bit
(synthesis, placement and the clock tree were compared at 2, 4, 8 and 14
threads). r31 ran in a build folder that held r27c's stages, which held
r22's; a rebuild from 120d2ef (or any commit up to 0ee3e1f) with r31's
command takes that path, but r31 itself was not rebuilt from an empty build
folder, and 8ae6887 gives another netlist, so no commit from 8ae6887 on
rebuilds r31. r35, r36, r37 and r39 ran from an empty build folder, and r38 from r37's placed database. `.ci/run` from a fresh
clone with an empty HOME passed at 8c4c18e in 15 min 7 s at a lower
priority beside r35's global route, and at 1bb7266 (the flow up to placement
unchanged) in 18 min 3 s beside r35's last fix, at 3eb7379 in 20 min 41 s beside r36's global route, at 14fef38 in 14 min 24 s beside r38's detailed route, and at e4f9587 in 28 min 0 s beside r39's detailed route on a machine about 2.5 times slower. `runs/signoff.csv` is written by
`signoff run --record`.
