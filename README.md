# Honeydew-ART

Honeydew-ART is the non-posted remote atomic requester of one port of a
memory-semantic fabric adapter. Host atomics and stores arrive on a 256-bit
valid/ready channel, are mapped by a 16-entry range table, ordered per cache
line in a 48-entry tracker, and issued on a credit-based fabric channel. Old
values return to the host in acceptance order, and a link error replays every
unanswered request with its original tag. The block is one flat level in
ASAP7 with 14 SRAMs (`fakeregfile_64x64`), clocked at 900 MHz, with a 200 MHz
register ring. B0 is a metal-only change of A0.

![placed A0 layout](runs/r12_place.png)

**Status: not signed off.** The full-size design (all units, all 14 SRAMs,
depth 48) is placed on its designed floorplan, its clock trees are built and
repaired at the slow and fast corners, and its global route converges with no
overflow (run r12, commit dbb1692). Setup misses by 9.2 ps (TNS 22 ps) and
hold by 10.8 ps on global-route parasitics. Detailed routing has started and
had not finished when these figures were taken, so fill, GDS, the project's checks on
the final layout and every sign-off check after placement other than the
function group have not run yet, and RTL freeze is not declared. The bench,
coverage and mutant checks pass. The instance count is 25% above plan. B0's RTL
patch is written, but its ECO on the routed layout is not built, and synthesis
now keeps two more flops for it (run r12). The open items and their figures are listed in
`signoff/pending`.

## Targets and measured results

Figures come from the runs named in the last column, on the commit given there
(see `runs/runs.rst`). Slack figures before routing use placement or
global-route parasitics, as stated. Power and IR figures rest on the
typical-only SRAM view and are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 (-55 ps at placement) | +24.5 ps at placement; +0.08 ps after the clock tree and repair; -9.2 ps, TNS -0.02 ns after the global route and its repair | r12 (dbb1692) | open |
| Hold, SS and FF together, 8 ps uncertainty | >= 0 | +0.65 ps after the clock tree; -10.8 ps after the global route | r12 (dbb1692) | open |
| Ring clock | 5.0 ns | setup +2,211 ps, hold +8.8 ps after the global route | r11 (651dea7) | met before routing |
| Port budgets (host 445 ps, fabric 555 ps, ring 2.25 ns, scan 40%) | in the SDC | `signoff --early`: sdc, constrained, exceptions pass | CI run of 7ffebd9 | met in constraints |
| SLVT share | <= 25% of cells | 8.9% after the global route (`check_cells.tcl`) | r12 (dbb1692) | met before routing |
| Starting utilization, spares included | 52% | 51.6% (`check_cells.tcl`) | r12 (dbb1692) | met |
| Outline | about 4:1 | 297.378 x 74.250 um core, 4.01:1 | r12 (dbb1692) | met |
| Spares | 2-3% of cell area, every site within 20 um, flops on clock leaves and in the chains | 2.52%, farthest site 16.5 um, all 130 spare flops on leaves and chains (`check_spares.tcl`) | r11 (651dea7) | met before routing |
| Placed instances | about 48,000 | 55,377 before the tree, 59,935 after it, 60,190 after the global route | r12 (dbb1692) | open |
| Global-route overflow | 0 | 0 after the clock tree | r12 (dbb1692) | met |
| Scan flush, eight chains | every chain shifts | all eight chains pass on the global-route database (`scan_flush.sh`) | r11 (651dea7) | met before routing |
| Four-state simulation after reset | no control output unknown | 19 outputs known over 4,184 clk cycles (`make xprop-sim`) | 9935b95, RTL unchanged since | met |
| Static IR drop | <= 2.5% per rail, 2 mW per SRAM added | 1.43% VDD, 1.03% VSS (estimate: typical SRAM view, 7 mW per SRAM, activity 0.2, no clock tree) | OpenROAD analyze_power_grid on the r02 grid | not signed off |
| Accepts per 100 cycles | >= 99 | 100 | `signoff --only ...,bench` on da9bcc0 | met |
| Atomics per fabric round trip | >= 43 | 48 | `signoff --only ...,bench` on da9bcc0 | met |
| Host accept to fabric request, fabric reply to host reply | <= 8 cycles | asserted in every bench run (7 and 5 cycles) | bench, 135bab9 | met |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench, coverage, mutants and size pass (run on da9bcc0, figures in `runs/signoff.csv`); the early run on the placed database passes placement, constrained, exceptions and sdc (CI run of 7ffebd9); nothing after placement has run | da9bcc0, 7ffebd9 | open |
| B0 changes and XOR against A0 | each change within 30 spare gates, XOR clean | RTL patch `eco/b0_rtl.patch` maps to about 10 gates and to one flop and 8 gates; the ECO script, its sign-off and the XOR are not built | 958a64f | open |

## Building and testing

The test command is `make ci`: the bench, coverage and mutants through `signoff`, the
flow through placement with checks of constraints, floorplan, scan and
spares, and `signoff run --early` on the placed database. `.ci/run` installs
what it needs and runs it.

| Target | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes at 8 threads) |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final` | the flow stages, into `build/honeydew_art/`; a stage reruns only when its inputs' content changes. `eco` repairs timing on the routed layout and reroutes only the nets it touches |
| `make check-place`, `check-floorplan`, `check-spares` | the project's own checks of the placed design |
| `make scan-flush`, `check-cells`, `xprop-sim` | the project's own checks of the final layout and RTL, each with a `-selftest` target that must see it fail on a bad input |
| `make model` | the Murphi protocol models (about ten minutes; needs `rumur`) |
| `make b0-rtl` | B0's RTL (`eco/apply_b0.sh`, the patch applied to a copy of A0's RTL) and a design file that runs the bench in its B0 mode |
| `eco/b0_eco.tcl` | the B0 metal-only change on A0's final database, by rewiring spare cells |
| `make signoff` | the project's checks and the sign-off run on the final layout |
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
check. The figures of the table above come from the commit named in each row;
the RTL has not changed since 0f04acf. `runs/signoff.csv` is written by
`signoff run --record`.
