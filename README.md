# Honeydew-ART

Honeydew-ART is the non-posted remote atomic requester of one port of a
memory-semantic fabric adapter. Host atomics and stores arrive on a 256-bit
valid/ready channel, are mapped by a 16-entry range table, ordered per cache
line in a 48-entry tracker, and issued on a credit-based fabric channel. Old
values return to the host in acceptance order, and a link error replays every
unanswered request with its original tag. The block is one flat level in
ASAP7 with 14 SRAMs (`fakeregfile_64x64`), clocked at 900 MHz, with a 200 MHz
register ring. B0 is a metal-only change of A0.

![routed A0 layout, r17b](runs/r17b_final.png)

**Status: not signed off.** The full-size design (all units, all 14 SRAMs,
depth 48) is built through synthesis, placement, clock trees, routing, fill
and GDS, and signed off in both modes at SS, TT and FF. The layout of record
is r17b (RTL 0f04acf, the clock tree and scaled global-route estimate of
3de6d74 on r15's placement, ten router passes, no ECO stage,
`runs/r17b_calibrated_route.rst`), whose figures the table below and
`runs/signoff.csv` hold. `signoff run` reads SIGNOFF OPEN on it: 25 checks
pass, among them routing (no router violation), DRC, LVS, the bench, gate
simulation, coverage, mutants, equivalence, crossings, placement, grid,
power, IR drop, constraints and goals; slack, clocks and electrical are
open, each listed in `signoff/pending` with its figure. Setup misses by 30.5
ps at SS on 29 endpoints and hold by 2.0 ps at FF on 5 scan shift endpoints;
140 pins exceed Liberty's data slew at SS, 9 clock pins the clock slew limit
at TT, and the host reply data registers the port register skew limit.

The ECO stage repairs timing on the routed layout and reroutes the nets that
it touches. On r15's layout (r16 and r16b, `runs/r16_eco_on_r15.rst`) it
routed to the end but made timing worse, because its repair saw the nets that
it added without wires; since a212c0b those nets are estimated from placement
while every other net keeps its extracted parasitics. On r17b's routed layout
(r18, `runs/r18_eco_on_r17b.rst`) it met setup (+12.3 ps at SS) and hold
(+5.0 ps at FF) in both modes at every corner on the extracted layout, and
cut the data slew misses from 140 to 29 pins, but its seven router passes
left 23 violations in one spot over the tracker, with 2 LVS shorts, so r17b
stays the layout of record. The ECO stage's later commits buffer the load pins
that stay over the slew limit and split small clock leaves with far flops;
they have been tried up to the repair on r17b, not routed. RTL freeze is declared at 0f04acf. The instance count is 30%
above plan. B0's spare rewiring was routed on r15's final layout for one
router pass, which left 2,454 violations, and was stopped; B0 has no routed
layout or sign-off yet. The bench's select run checks at the fabric port the round-robin order
that the interface gives for each class, and catches both mutants of the issue
select's round-robin pointer (mutants 2 and 111), so the mutant check catches
28 of 30 mutants, and 20 of 20 in control logic. That run checks one-flit
atomics with selects spaced apart; the state's one-cycle lag, back-to-back
selects and the state that both flit counts share are not checked, and a
possible starvation of a one-flit request is open (design review R22).
Mutants 11 and 12 (a write-enable byte and the register ring's start flag) change nothing that
legal inputs can reach.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`).
Figures on the routed layout come from r17b's sign-off run, with extracted
parasitics. Power and IR figures rest on the typical-only SRAM view and are
estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | +10.2 ps after the global route's repair on the scaled estimate; -30.5 ps, TNS -0.59 ns on the routed layout (29 endpoints) | r17b (3de6d74) | open |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +3.5 ps after the global route; -2.0 ps at FF on the routed layout (5 scan shift endpoints) | r17b (3de6d74) | open |
| Ring clock | 5.0 ns | setup +2,231 ps, hold +8.7 ps on the routed layout | r13 (ccc11d4) | met |
| Port budgets (host 445 ps, fabric 555 ps, ring 2.25 ns, scan 40%) | in the SDC | sdc, constrained and exceptions pass | r17b sign-off | met |
| Port buffers | a buffer at every switching port | every port buffered (1,409 at placement, 16 scan ports after the chain restitch) | r17b sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 168.7 ps on 9 of 11,057 clock pins (three far flops of a small gated tracker leaf) | r17b sign-off | open |
| Port register skew | within 5% of the period | 75.1 ps at SS on 238 of 1,693 registers (limit 55.6 ps; host reply data early), 63.5 ps at TT on 28 | r17b sign-off | open |
| Data slew | Liberty's 320 ps | 433 ps at SS, 140 pins over | r17b sign-off | open |
| SLVT share | <= 25% of cells | 9.3% (`check_cells.tcl`) | r17b (3de6d74) | met |
| Starting utilization, spares included | 52% | 51.6% (`check_cells.tcl`) | r17b (3de6d74) | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1; die 23,704 um2 (goal at most 23,705) | r17b sign-off | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.28%, farthest site 15.3 um, every spare flop on the clock root or a functional leaf and in the chains (`check_spares.tcl` on the final layout) | r17b (3de6d74) | met |
| Placed instances | about 48,000 | 62,455 on the final layout | r17b (3de6d74) | open |
| Global-route overflow | 0 | 0 after three repair rounds (46.02% of capacity used) | r17b (3de6d74) | met |
| Detailed route | no violation | 0 router violations after ten passes; rule check, LVS and DRC on the sampled windows clean | r17b sign-off | met |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the final layout (`scan_flush.sh`) | r17b (3de6d74) | met |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | r17b (3de6d74) | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 0.50% (3.49 mV) at VDD, 0.37% at VSS, at 52.96 mW on the workload (estimate, typical SRAM view) | r17b sign-off | met (estimate) |
| Accepts per 100 cycles | >= 99 | 100 | r17b sign-off | met |
| Atomics per fabric round trip | >= 43 | 48 | r17b sign-off | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | r17b sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN: slack, clocks and electrical are open, each listed in `signoff/pending` | r17b (fa4330f) | open |
| B0 changes and XOR against A0 | each change within 30 spare gates, XOR clean | 7 spare gates for the credit tests, one spare flop and 7 gates for the drop flag (`eco/b0_eco.tcl`); equivalence with the B0 RTL passed on a global-route database; on r15's final layout one router pass left 2,454 violations; no GDS, no frozen-layer comparison yet | r15 (cc2fb40) | open |

## Building and testing

The test command is `make ci`: the bench, coverage and mutants through `signoff`, the
flow through placement with checks of constraints, floorplan, scan and
spares, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and runs it.

| Target | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes at 8 threads) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, into `build/honeydew_art/`; a stage reruns only when its inputs' content changes. `eco` repairs timing on the routed layout and reroutes the nets it touches (the router still works over the whole die; `ECO_ROUTE=0` stops after the repair, `ECO_ROUTE=global` after the incremental global route) |
| `make check-place`, `check-floorplan`, `check-spares` | the project's own checks of the placed design |
| `make scan-flush`, `check-cells`, `xprop-sim` | the project's own checks of the final layout and RTL, each with a `-selftest` target that must see it fail on a bad input |
| `make model` | the Murphi protocol models (about ten minutes; needs `rumur`) |
| `make b0-rtl` | B0's RTL (`eco/apply_b0.sh`, the patch applied to a copy of A0's RTL) and a design file that runs the bench in its B0 mode |
| `make b0-synth`, `b0`, `b0-signoff` | B0's netlist, its layout (`eco/b0_eco.tcl` rewires spare cells on A0's final database and routes them; `B0_END_ITER` sets the last router pass) with its GDS, and B0's sign-off against A0's frozen layers |
| `make signoff` | the project's checks and the sign-off run on the final layout |
| `make signoff THREADS=14 ECO=0 DROUTE_END_ITER=10` | the pass as r17b's final layout was made: at most eleven router passes (ten were needed, 2 h 58 min at 14 threads), no ECO stage |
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
| `scripts/` | the project's own checks |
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
changed among the inputs up to placement, and synthesis gave the same netlist
from it; the later flow commits change the ECO stage, and the leaf split
only where the ECO stage calls it (the clock tree stage's call takes the same
path). So a
rebuild from the head with `ECO=0 DROUTE_END_ITER=10` takes r17b's path (the
router was run at 14 threads; other thread counts were not compared). `.ci/run`
from a fresh clone of f44c857 with an empty HOME passed in 16 min 42 s and
placed the same database, bit for bit, as r15 and r17b. r16 and
r16b ran earlier versions of the ECO stage on r15's routed database. The figures of the table above come from the commit named in each
row. The RTL is frozen at 0f04acf. `runs/signoff.csv` is written by
`signoff run --record`.
