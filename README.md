# Honeydew-ART

Honeydew-ART is the non-posted remote atomic requester of one port of a
memory-semantic fabric adapter. Host atomics and stores arrive on a 256-bit
valid/ready channel, are mapped by a 16-entry range table, ordered per cache
line in a 48-entry tracker, and issued on a credit-based fabric channel. Old
values return to the host in acceptance order, and a link error replays every
unanswered request with its original tag. The block is one flat level in
ASAP7 with 14 SRAMs (`fakeregfile_64x64`), clocked at 900 MHz, with a 200 MHz
register ring. B0 is a metal-only change of A0.

![routed A0 layout, r27c](runs/r27c_final.png)

**Status: not signed off.** The full-size design (all units, all 14 SRAMs,
depth 48) is built through synthesis, placement, clock trees, routing, the
ECO stage, fill and GDS, and run through sign-off in both modes at SS, TT
and FF. The layout of record is r27c (RTL 0f04acf): r22's routed layout
(flow 7f91482, `runs/r22_routed.rst`) taken through the ECO stage with
`ECO_SCOPE=timing` (setup and hold repair alone) at 304d74b and the router
cleanup at a4e051c, by
`make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing`
(`runs/r27_timing_eco_on_r22.rst`). `signoff run` on it passes 26 checks:
slack (setup +22.4 ps at SS, hold +9.0 ps at FF, both modes at every
corner), routing, DRC, LVS, the bench, gate simulation, coverage, mutants,
equivalence, crossings, placement, grid, power, IR drop, constraints and
goals among them. Clocks and electrical stay open, each listed in
`signoff/pending` with its figure: 10 clock pins exceed the clock slew limit
at TT (108.8 ps against 60 ps; single far sinks 45 to 58 um from their leaf
buffer), and 132 pins exceed Liberty's data slew at SS (26 at TT, 24 at FF).
The port register skew passes at every corner (47.5 ps against 55.6 ps).

r22 itself, without the ECO stage, missed setup by 19.5 ps and hold by
3.7 ps. The ECO stage's timing repair (46 resized cells, 119 buffers) read
+20.55 / +10.00 ps on its estimate and +22.4 / +9.0 ps at sign-off. Its
route restarted twice on pins without an access point and then stalled at
215 markers; the router cleanup (`flow/eco_clean.tcl`) routed the 70 nets
that they named again in a session of its own, clean in four passes.

The clock and slew edits are not in the layout of record. In full scope
the ECO stage routed at -47.0 / -16.9 ps (r23, `runs/r23_eco_on_r22.rst`);
its odb edits' nets were timed without wire during its repair, since
`read_spef` after `estimate_parasitics` drops the estimate of every net that
the SPEF lacks. The repair round (`ECO=3`, `flow/eco_round.tcl`, clock edits
through `insert_buffer`) on r27c brought the clock slew to 78.3 ps on 2 pins
and the data slew to 29 pins at SS (r28), but setup to -5.3 ps on one
endpoint, and left its far-sink buffers' supply pins unconnected; with that
mended and BUFx12 buffers half way to the far sinks it routed at -46.7 /
-17.6 ps (r29), and the last fix stage (`ECO=4`) stopped in its repair
(`runs/r28_r29_repair_round.rst`). The far sinks' new clock arrival has to be
routed and extracted before the timing repair sees it. RTL freeze is
declared at 0f04acf. The instance count is 30% above plan.

B0 is routed on r27c's final layout (`make b0` with r27c's variables,
then `signoff run ... --record`; `runs/b0_routed.rst`, run 9 at 18c9cf3): 16 rewired spare cells,
the router clean in four passes and 13 min, GDS, and `signoff run` on
`signoff/honeydew_art_b0.toml` reads SIGNOFF OPEN with 25 checks passing,
recorded in `runs/signoff.csv`. Equivalence with the B0 netlist, the RTL
check against the B0 RTL, the bench in its B0 mode, routing, DRC and LVS
pass. Open: setup misses by 36.3 ps at SS on 2 endpoints (run 8 on r22:
74.9 ps on 33), through the credit test's NOR2x1 that drives the long wire
to the AOI21s beside the credit_ok_new flops; M1 differs from A0 in 35
places, and cannot match as A0 is built, since A0's spare gate outputs carry
no VIA12 (the spare inputs are tied through M2, the outputs are on no net)
and the router picks new access points on each net that it reroutes; and
A0's clock and data slew misses remain.

The bench's select run checks at the fabric port the round-robin order
that the interface gives for each class, and catches both mutants of the
issue select's round-robin pointer (mutants 2 and 111), so the mutant check
catches 28 of 30 mutants, and 20 of 20 in control logic. That run checks
one-flit atomics with selects spaced apart; the state's one-cycle lag,
back-to-back selects and the state that both flit counts share are not
checked, and a possible starvation of a one-flit request is open (design
review R22). Mutants 11 and 12 (a write-enable byte and the register ring's
start flag) change nothing that legal inputs can reach.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`).
Figures on the routed layout come from r27c's sign-off run (the layout built at
a4e051c, signed off and recorded by `signoff run --record` at 18c9cf3), with extracted parasitics; r22's
from its sign-off run at ca880a7; r23's and r28's from their own sign-off runs at 4d8d376 and 0002453; B0's from its sign-off run on r27c (run 9 at 18c9cf3, recorded by `signoff run --record`). Power and IR figures rest on the typical-only SRAM view and are
estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | +22.4 ps on the routed layout (the worst entry_dest[96] into u_tracker.entry_waiting[22]); +149.7 ps at TT, +226.7 ps at FF; r22 without the ECO stage -19.5 ps | r27c (ECO stage 304d74b, cleanup a4e051c) | met |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +9.0 ps at FF (host_req_data[124] into u_host_in.spare[156]), +15.2 ps at SS; r22 -3.7 ps | r27c | met |
| Ring clock | 5.0 ns | setup +2,231 ps, hold +8.7 ps on the routed layout | r13 (ccc11d4) | met |
| Port budgets (host 445 ps, fabric 555 ps, ring 2.25 ns, scan 40%) | in the SDC | sdc, constrained and exceptions pass | r27c sign-off | met |
| Port buffers | a buffer at every switching port | every port buffered (1,409 at placement, 16 scan ports after the chain restitch) | r27c sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 108.8 ps on 10 of 11,057 clock pins (single far sinks 45 to 58 um from their leaf buffer, the worst u_tracker.g_entry[11].atomic); 78.3 ps on 2 pins with the repair round, which missed setup (r28) | r27c sign-off; r28 (0002453) | open |
| Port register skew | within 5% of the period | 47.5 ps, none over (limit 55.6 ps) | r27c sign-off | met |
| Data slew | Liberty's 320 ps | 384.7 ps at SS (test enables of u_old_sram[1]'s clock gates), 132 pins over; 26 at TT, 24 at FF; 29 pins at SS with the repair round (r28) | r27c sign-off; r28 | open |
| SLVT share | <= 25% of cells | 9.9% (`check_cells.tcl`) | r27c | met |
| Starting utilization, spares included | 52% | 51.7% (`check_cells.tcl`) | r27c | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1; die 23,704 um2 (goal at most 23,705) | r27c sign-off | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.28%, farthest site 15.3 um, every spare flop on the clock root or a functional leaf and in the chains (`check_spares.tcl` on the final layout) | r27c | met |
| Placed instances | about 48,000 | 62,384 on the final layout | r27c | open |
| Global-route overflow | 0 | 0 after two repair rounds, no incremental route congested | r22 (7f91482) | met |
| Detailed route | no violation | 0 router violations after the cleanup; rule check, LVS and DRC on the sampled windows clean | r27c sign-off | met |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the final layout (`scan_flush.sh`) | r27c | met |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | r27c | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 0.49% (3.46 mV), at 52.96 mW on the workload (estimate, typical SRAM view) | r27c sign-off | met (estimate) |
| Accepts per 100 cycles | >= 99 | 100 | r27c sign-off | met |
| Atomics per fabric round trip | >= 43 | 48 | r27c sign-off | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | r27c sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | A0: SIGNOFF OPEN, 26 checks pass, clocks and electrical open; B0: SIGNOFF OPEN, 25 pass, frozen (M1), slack, clocks and electrical open; each listed in `signoff/pending` | r27c (a4e051c, recorded at 18c9cf3); B0 run 9 (18c9cf3) | open |
| B0 changes and XOR against A0 | each change within 30 spare gates, XOR clean | 8 spare gates for the credit tests (two levels from the top credit bits), one spare flop and 7 gates for the drop flag (`eco/b0_eco.tcl`); routed clean on r27c, equivalence, RTL check, LVS and DRC pass; base layers, placement, M8 and M9 match A0, M1 differs in 35 places; setup -36.3 ps at SS on 2 endpoints through the spare credit test | B0 on r27c, run 9 (18c9cf3) | open |

## Building and testing

The test command is `make ci`: the bench, coverage and mutants through `signoff`, the
flow through placement with checks of constraints, floorplan, scan and
spares, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and runs it.

| Target | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes at 8 threads) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, into `build/honeydew_art/`; a stage reruns only when its inputs' content changes. `eco` repairs timing on the routed layout and reroutes the nets it touches (the router still works over the whole die; `ECO_SCOPE=timing` repairs setup and hold alone; `ECO_ROUTE=0` stops after the repair, `ECO_ROUTE=global` after the incremental global route) |
| `make check-place`, `check-floorplan`, `check-spares` | the project's own checks of the placed design |
| `make scan-flush`, `check-cells`, `xprop-sim` | the project's own checks of the final layout and RTL, each with a `-selftest` target that must see it fail on a bad input |
| `make model` | the Murphi protocol models (about ten minutes; needs `rumur`) |
| `make b0-rtl` | B0's RTL (`eco/apply_b0.sh`, the patch applied to a copy of A0's RTL) and a design file that runs the bench in its B0 mode |
| `make b0-synth`, `b0`, `b0-signoff` | B0's netlist, its layout (`eco/b0_eco.tcl` rewires spare cells on A0's final database and routes them; `B0_END_ITER` sets the last router pass) with its GDS, and B0's sign-off against A0's frozen layers |
| `make signoff` | the project's checks and the sign-off run on the final layout |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO=0` | at ca880a7 or later, the pass as r22's final layout was made: the head's flow up to the global route, the detailed route (at most thirteen router passes, nine were needed, 3 h 36 min at 14 threads), then fill, GDS, the project's checks and sign-off without the ECO stage |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO=1 ECO_SCOPE=full` | at 4d8d376, r23: r22's path, then the ECO stage in full scope (20 min of routing) |
| `make b0-signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing` | at ec29319 or later, B0 on r27c's final layout (run 9); with `ECO=0` and r22's variables, B0 on r22 (run 8 at 79721b2 had the older credit arrangement) |
| `make signoff THREADS=14 DROUTE_END_ITER=10 ECO_END_ITER=16` | at 1453d80 to 9b3a816, the pass as r19's final layout was made: r17b's route, then the ECO stage of that time (thirteen router passes, 3 h 33 min at 14 threads) |
| `make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing` | at a4e051c or later, r27c, the layout of record: r22's path, the ECO stage repairing setup and hold alone (57 min with two route restarts), the router cleanup (`flow/eco_clean.tcl`, 16 min), fill, GDS, the project's checks and sign-off; `ECO=2` and `ECO_SCOPE=timing` are the defaults |
| `make signoff ... ECO=3`, `ECO=4` | the repair round on the cleaned-up layout (`flow/eco_round.tcl`: far clock sinks, slew, setup and hold) and a last setup and hold fix after it (`flow/eco_fix.tcl`); r28 and r29 (`runs/r28_r29_repair_round.rst`) missed setup once routed, and the last fix stopped in its repair |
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
| `scripts/` | the project's own checks, and four diagnostics: `wire_calibration.tcl` (placement estimate of wire capacitance and resistance against an extraction, signal and clock nets), `clock_slew_leaves.tcl` (register clock pins over a slew bound, by leaf), `reroute_check.tcl` (the router's first pass over an unchanged routed layout) and `b0_credit_timing.tcl` (B0's credit tests timed on placement estimates, to rank spare arrangements) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | the B0 RTL patch and its ECO script |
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
tree and global route stages differ, and a rebuild from ca880a7 or later with
`ECO=0` takes r22's path (flow 7f91482; the commits after it change the ECO
stage, which `ECO=0` leaves out, scripts that no stage runs, and documents). `.ci/run` from a fresh clone with an empty HOME passed at
1453d80 in 15 min 35 s and at 36781d2 in 13 min 21 s, and placed the same
database, bit for bit, as r15, r17b and r19 both times; at 53c179a it passed
in 21 min 27 s (with a global route running beside it) and placed that
database again; at ff92a2c it passed in 16 min 35 s, and at a1f4d2c in 17 min 59 s (beside B0's sign-off run). The commits after a1f4d2c change
the pending rows, the record file, a diagnostic script and documents. r27c ran in a build folder that held
copies of r22's stages (their hashes matched at 304d74b and a4e051c, so no stage up to the detailed route
ran again); a rebuild from a4e051c or later with its command in the table above takes r22's path and then
r27c's (its routers ran at 14 threads; a rebuild of r27c itself was not run). r16, r16b and r18 ran earlier versions of the ECO stage. The figures of the table above come from the commit named in each
row. The RTL is frozen at 0f04acf. `runs/signoff.csv` is written by
`signoff run --record`.
