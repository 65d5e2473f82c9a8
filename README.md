# Honeydew-ART

Honeydew-ART is the non-posted remote atomic requester of one port of a
memory-semantic fabric adapter. Host atomics and stores arrive on a 256-bit
valid/ready channel, are mapped by a 16-entry range table, ordered per cache
line in a 48-entry tracker, and issued on a credit-based fabric channel. Old
values return to the host in acceptance order, and a link error replays every
unanswered request with its original tag. The block is one flat level in
ASAP7 with 14 SRAMs (`fakeregfile_64x64`), clocked at 900 MHz, with a 200 MHz
register ring. B0 is a metal-only change of A0.

![routed A0 layout, r15](runs/r15_final.png)

**Status: not signed off.** The full-size design (all units, all 14 SRAMs,
depth 48) is built through synthesis, placement, clock trees, routing, fill
and GDS, and signed off in both modes at SS, TT and FF. The layout of record
is r15 (flow commit cc2fb40, RTL 0f04acf, six router passes, no ECO stage,
`runs/r15_routed_six_passes.rst`), whose figures the table below and
`runs/signoff.csv` hold. `signoff` reads SIGNOFF OPEN on it: 22 checks pass,
among them the bench, gate simulation, coverage, mutants, equivalence,
crossings, placement, grid, power, IR drop, constraints and goals, and
routing, DRC, LVS, slack, clocks and electrical are open, each listed in
`signoff/pending` with its figure. Timing is the largest gap: setup met (+0.03
ps) after the global route's repair reads -113.4 ps on the extracted layout.

The ECO stage now routes to the end on r15's routed layout (r16 and r16b,
`runs/r16_eco_on_r15.rst`): seven router passes converge to 16 and 35
violations, and on r16's final layout DRC passes on the sampled windows, LVS
finds 4 shorts (r15: 11), clock slew falls from 252.9 to 88.6 ps and the spare
check passes. But its timing is worse than r15's (setup -261.7 ps on r16,
-155.5 ps on r16b), because the repair sees the nets that it adds without
wires and buffers long nets that the route then makes slow; so it does not
replace r15 as the layout of record. The head's global route scales its
estimate's capacitance to extraction (r17b: +10.2 / +3.5 ps without overflow
on r15's placement with the head's clock tree), and has not been routed in
detail. A rebuild from the head therefore differs from every layout above.
RTL freeze is declared at 0f04acf. The instance count is 29% above plan. B0's
spare rewiring was routed on r15's final layout for one router pass, which
left 2,454 violations, and was stopped; B0 has no routed layout or sign-off
yet. The bench's select run checks at the fabric port the round-robin order
that the interface gives for each class, and catches both mutants of the issue
select's round-robin pointer (mutants 2 and 111), so the mutant check catches
28 of 30 mutants, and 20 of 20 in control logic. That run checks one-flit
atomics with selects spaced apart; the state's one-cycle lag, back-to-back
selects and the state that both flit counts share are not checked, and a
possible starvation of a one-flit request is open (design review R22). Mutants 11 and 12 (a
write-enable byte and the register ring's start flag) change nothing that
legal inputs can reach.

## Targets and measured results

Figures come from the runs named in the last column (see `runs/runs.rst`).
Figures on the routed layout come from r15's sign-off run, with extracted
parasitics. Power and IR figures rest on the typical-only SRAM view and are
estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | +0.03 ps after the global route and three repair rounds; -113.4 ps, TNS -20.36 ns on the routed layout (450 endpoints) | r15 (cc2fb40) | open |
| Hold, SS and FF, 8 ps uncertainty | >= 0 | +5.01 ps after the global route; -5.05 ps at FF on the routed layout (4 endpoints) | r15 (cc2fb40) | open |
| Ring clock | 5.0 ns | setup +2,231 ps, hold +8.7 ps on the routed layout | r13 (ccc11d4) | met |
| Port budgets (host 445 ps, fabric 555 ps, ring 2.25 ns, scan 40%) | in the SDC | sdc, constrained and exceptions pass | r15 sign-off | met |
| Port buffers | a buffer at every switching port | every port buffered (1,409 at placement, 16 scan ports after the chain restitch) | r15 sign-off | met |
| Clock slew at registers, TT | <= 60 ps | 252.9 ps on 29 of 11,057 clock pins (one far flop of a gated tracker leaf) | r15 sign-off | open |
| Port register skew | within 5% of the period | 74.4 ps at SS on 62 of 1,693 registers (limit 55.6 ps) | r15 sign-off | open |
| Data slew | Liberty's 320 ps | 449 ps at SS, 257 pins over | r15 sign-off | open |
| SLVT share | <= 25% of cells | 8.9% (`check_cells.tcl`) | r15 (cc2fb40) | met |
| Starting utilization, spares included | 52% | 51.6% (`check_cells.tcl`) | r15 (cc2fb40) | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1; die 23,704 um2 (goal at most 23,705) | r15 sign-off | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.29%, farthest site 15.3 um, all spare flops in the chains; 12 of 130 spare flops on leaves without functional flops (`check_spares.tcl` on the final layout fails) | r15 (cc2fb40) | open |
| Placed instances | about 48,000 | 62,016 on the final layout | r15 (cc2fb40) | open |
| Global-route overflow | 0 | 0 after the clock tree (45.97% of capacity used) | r15 (cc2fb40) | met |
| Detailed route | no violation | 78 router violations after six passes; the sign-off's rule check finds 52 markers and 12 shorts, LVS 11 shorts, DRC 2 (M4.S.2) on the sampled windows | r15 sign-off | open |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the final layout (`scan_flush.sh`) | r15 (cc2fb40) | met |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | r15 (cc2fb40) | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 0.50% (3.52 mV) at 52.93 mW on the workload (estimate, typical SRAM view) | r15 sign-off | met (estimate) |
| Accepts per 100 cycles | >= 99 | 100 | r15 sign-off | met |
| Atomics per fabric round trip | >= 43 | 48 | r15 sign-off | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | r15 sign-off | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN: routing, drc, lvs, slack, clocks and electrical are open, each listed in `signoff/pending` | r15 (cc2fb40) | open |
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
| `make signoff THREADS=14 ECO=0 DROUTE_END_ITER=5` | the pass as r15's final layout was made: six router passes, no ECO stage (the six passes took 2 h 26 min at 14 threads) |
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
bit for bit, as r14 at 14 threads. After r15 the clock-leaf split (80 um, small and spare-only groups join a nearby
leaf of the same ungated clock), the ECO stage and the global route's estimate
changed; r16 and r16b ran the ECO stage of later commits on r15's routed
database, and r17b the head's clock tree and global route on r15's placement,
so a rebuild from the head of the branch differs from r15's figures. The figures of the table above come from the commit named in each
row. The RTL is frozen at 0f04acf. `runs/signoff.csv` is written by
`signoff run --record`.
