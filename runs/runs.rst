Runs
====

Each row is one run of the flow on the full design at ``TRACKER_DEPTH`` 48.
Slack is setup at the slow corner (SS, 5% OCV, 30 ps uncertainty) in the
``func`` mode at the last stage reached, with placement parasitics up to the
clock tree, global-route parasitics after the global route, and extracted
parasitics after detailed routing. Hold is the worse of the slow and fast
corners. Overflow is that of the last global route. A trial run was made in
a separate build folder with the change that the next commit holds. A dash
means the stage was not reached or the figure was not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01 first synthesis
     - 275dfaf
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 48,244
     - 10,240 (with SRAMs)
   * - r02 first placement
     - 68f6f6b
     - placement
     - -119.3
     - -48.8
     - -
     - 47,066
     - -
     - 55,919
     - 8,115 logic, 11,715 with SRAMs and taps
   * - r03 SRAM pairs and placement mode
     - 68f6f6b
     - placement
     - -73.9
     - -20.7
     - -
     - 8,537
     - -
     - 55,508
     - -
   * - r05 CI run
     - e2ebf42
     - placement
     - -155.5
     - -
     - -
     - 33,239
     - -
     - 55,922
     - -
   * - r06 tracker match restructured
     - 0f04acf
     - placement
     - -48.7
     - -0.6
     - -
     - 54,534
     - -
     - 56,875
     - 8,340 logic
   * - r07 SRAM block moved east
     - 0f04acf
     - placement
     - +5.8
     - 0.0
     - -
     - 100
     - -
     - 55,812
     - 8,241 logic
   * - r08 first clock tree and hold repair
     - 9935b95
     - clock tree
     - -3.6
     - 0.0
     - +3.3
     - not converged
     - -
     - 60,577
     - 12,527 with taps
   * - r09 band mouth and M6 (trial)
     - 0f04acf
     - global route
     - -156.0
     - -7.7
     - -11.2
     - 0
     - -
     - -
     - -
   * - r10 clock gate copies (trial)
     - 0f04acf
     - clock tree
     - -0.04
     - -
     - +7.3
     - -
     - -
     - 60,338
     - -
   * - r11 first full pass (global route)
     - 0f04acf
     - detailed route started
     - -53.6
     - -5.24
     - -16.7
     - 0
     - -
     - 61,283
     - 12,636 with taps
   * - r12 B0 flops kept
     - 0f04acf
     - detailed route started
     - -9.2
     - -0.02
     - -10.8
     - 0
     - -
     - 60,190
     - 12,518 with taps
   * - r13 spread placement, first pass to GDS
     - 0f04acf
     - GDS and sign-off (two router passes, no ECO)
     - -85.8
     - -13.15
     - -10.8
     - 0
     - 16,568 router markers
     - 60,874
     - 9,210 without taps
   * - r14 clean rebuild, four router passes
     - 0f04acf
     - GDS and sign-off from a fresh clone (four router passes, no ECO)
     - -83.1
     - -13.14
     - -2.3
     - 0
     - 3,694 router markers
     - 61,614
     - 9,247 without taps
   * - r15 split clock leaves, three global-route repair rounds, six router passes
     - 0f04acf
     - GDS and sign-off (six router passes; the ECO stage stopped after its first pass)
     - -113.4
     - -20.36
     - -5.05
     - 0
     - 78 router violations, 2 DRC, 11 LVS shorts
     - 62,016
     - 9,288 without taps
   * - r16 ECO stage (3d7d5b3, c1c80d3) on r15's routed layout
     - 0f04acf
     - GDS and sign-off (seven ECO router passes)
     - -261.7
     - -19.32
     - -10.8
     - 0
     - 16 router violations, DRC 0, 5 shorts (LVS 4)
     - 62,129
     - 9,298 without taps
   * - r16b ECO stage (90d4dc9) on r15's routed layout
     - 0f04acf
     - GDS and sign-off (seven ECO router passes)
     - -155.5
     - -39.21
     - -10.0
     - 0
     - 35 router violations, DRC 2, LVS 5 shorts
     - 62,129
     - -
   * - r17b head clock tree (leaf split at 80 um) and scaled global-route estimate (3de6d74) on r15's placement
     - 0f04acf
     - global route (r17 at 887031b overflowed in its second repair round)
     - +10.2
     - 0
     - +3.5
     - 0
     - -
     - -
     - 12,716 (design area)
   * - r17b routed: ten router passes, final layout without the ECO stage
     - 0f04acf
     - sign-off (``runs/r17b_calibrated_route.rst``)
     - -30.5
     - -0.59
     - -2.0
     - 0
     - clean
     - 62,455
     - 9,340 without taps
   * - r18 ECO stage (a212c0b) on r17b's routed layout
     - 0f04acf
     - sign-off (``runs/r18_eco_on_r17b.rst``)
     - +12.3
     - 0
     - +5.0
     - 0
     - 23 router violations, 2 LVS shorts, DRC clean
     - 62,545
     - 9,352 without taps
   * - r19 ECO stage (1453d80) on r17b's routed layout, thirteen router passes
     - 0f04acf
     - sign-off (``runs/r19_eco_on_r17b.rst``)
     - -19.0
     - -0.021
     - -8.0
     - 0
     - clean
     - 62,594
     - 9,358 without taps
   * - r21 every wide clock leaf cut at the tree, repair margins 45 / 12 ps at the global route (53c179a), empty build folder
     - 0f04acf
     - global route, congested in every repair round (GRT-0115); detailed route stopped in its second pass (``runs/r21_r22_global_route.rst``)
     - -12.7
     - -0.033
     - +9.9
     - not measured (congested)
     - -
     - -
     - 12,786 (design area)
   * - r22 port register leaves moved at the global route, margins 10 / 5 ps (7f91482), on r21's clock tree
     - 0f04acf
     - global route (``runs/r21_r22_global_route.rst``)
     - +10.7
     - 0
     - +5.1
     - 0
     - -
     - -
     - 12,697 (design area)
   * - r22 routed: nine router passes, final layout without the ECO stage (ca880a7)
     - 0f04acf
     - sign-off (``runs/r22_routed.rst``)
     - -19.5
     - -0.308
     - -3.7
     - 0
     - clean
     - 62,265
     - 9,320 (sign-off's cell area)
   * - r23 ECO stage (4d8d376, non-default rule off before its route) on r22's routed layout, eight router passes in 20 min
     - 0f04acf
     - sign-off (``runs/r23_eco_on_r22.rst``)
     - -47.0
     - -0.515
     - -16.9
     - 0
     - clean
     - 62,495
     - 9,350 (sign-off's cell area)
   * - r24 ECO stage on r22 with changed nets estimated at r23's measured ratios (1e6d53b)
     - 0f04acf
     - repair, stopped before the route (``runs/r23_eco_on_r22.rst``)
     - -40.2
     - -0.396
     - +10.0
     - -
     - -
     - 386 cells added
     - -
   * - r26 ECO stage with ``ECO_SCOPE=timing`` on r22 (04d1e07 to 79721b2)
     - 0f04acf
     - repair; four routes stopped (DRT-1231 twice, memory once, by hand once) (``runs/r23_eco_on_r22.rst``)
     - +20.6
     - 0
     - +10.0
     - -
     - -
     - 119 cells added
     - -
   * - r27 ECO stage with ``ECO_SCOPE=timing`` on r22 (304d74b), route with two restarts and 215 markers left
     - 0f04acf
     - ECO stage's route (``runs/r27_timing_eco_on_r22.rst``)
     - +21.8
     - 0
     - +9.1
     - -
     - 215 router markers
     - 119 cells added
     - -
   * - r27c r27 with the router cleanup (a4e051c, 70 nets routed again in four passes)
     - 0f04acf
     - sign-off (``runs/r27_timing_eco_on_r22.rst``)
     - +22.4
     - 0
     - +9.0
     - -
     - clean
     - 62,384
     - 9,332.6
   * - r28 repair round (0002453) on r27c: far-sink buffers, slew repair on nets with 40 ps of slack
     - 0f04acf
     - sign-off (``runs/r28_r29_repair_round.rst``); grid, IR and the spare check failed
     - -5.3
     - -0.005
     - +6.6
     - -
     - clean
     - 62,484
     - 9,347.6
   * - r29 repair round (8781978) on r27c, far-sink buffers BUFx12 half way
     - 0f04acf
     - the round's route; the last fix stopped (RSZ-0074) (``runs/r28_r29_repair_round.rst``)
     - -46.7
     - -0.228
     - -17.6
     - -
     - clean
     - -
     - -
   * - r30 repair round and last fix (26bb463) on r27c: far-sink buffers fed from the tree level above the leaf, slow nets' drivers upsized
     - 0f04acf
     - sign-off (``runs/r30_r31_repair_round_on_r27c.rst``); one data slew pin and the stale clock slew row failed
     - +19.6
     - 0
     - +10.0
     - -
     - clean
     - 62,483
     - 9,345.8
   * - r31 r30 with the last slew fix (120d2ef, one driver upsized)
     - 0f04acf
     - sign-off, SIGNOFF PASS (``runs/r30_r31_repair_round_on_r27c.rst``)
     - +19.6
     - 0
     - +10.0
     - -
     - clean
     - 62,483
     - 9,345.8
   * - B0 on r22's final layout (79721b2), run 8
     - 0f04acf with the B0 patch
     - B0 sign-off (``runs/b0_routed.rst``)
     - -74.9
     - -0.393
     - -2.8
     - 0
     - clean; 37 M1 changes against A0
     - 62,265
     - -
   * - B0 on r27c's final layout (18c9cf3), run 9, credit tests in two gates
     - 0f04acf with the B0 patch
     - B0 sign-off (``runs/b0_routed.rst``)
     - -36.3
     - -0.044
     - +8.7
     - 0
     - clean; 35 M1 changes against A0
     - -
     - 9,332.6
   * - B0 on r31's final layout (760cb0c), run 10, a NOR2 for each AOI21
     - 0f04acf with the B0 patch
     - B0 sign-off (``runs/b0_routed.rst``)
     - -38.7
     - -0.044
     - +10.2
     - 0
     - clean; 36 M1 changes against A0
     - 62,483
     - 9,345.8
   * - r32 first pass on the mended RTL, r31's command, empty build folder
     - 8ae6887
     - clock tree; first full global route stopped after 3 h 38 min, still removing overflow (``runs/r32_mended_rtl.rst``)
     - +1.09
     - 0
     - +9.80
     - 5,732 at placement
     - -
     - 50,445 synthesized
     - 12,791 (design area)
   * - r33 placement seeded with 0f04acf's register positions (05155bf)
     - 8ae6887
     - clock tree; first full global route stopped twice, still removing overflow (``runs/r32_mended_rtl.rst``)
     - -0.05
     - -
     - +9.48
     - 17,790 on the first route after the tree
     - -
     - 50,445 synthesized
     - 12,734 (design area)
   * - r34 r33's clock tree, global route holding back 0.4 / 0.35 / 0.2 of M2 to M4 (eefd975)
     - 8ae6887
     - detailed route in three stages (6 violations left), spare output access, ECO stage (-29.18 ps of setup before its repair) and router cleanup (0 violations); the repair round's route stalled at 5,292 markers (-194.1 ps), so r34e2 was finished at the cleanup: SIGNOFF FAIL, setup -10.34 ps, 85 M2.S.6 markers at spare pieces on the sampled windows (``runs/r34_eased_global_route.rst``)
     - -10.34 (r34e2 sign-off; +10.09 at the global route)
     - -0.045
     - +7.68
     - 0
     - 85 M2.S.6 on 50 of 248 windows
     - 50,445 synthesized
     - 9,455 (r34e2 sign-off)
   * - r35 the frozen outline, spares at 2.3%, spare pieces after the last route, route in two stages (8c4c18e)
     - 8ae6887
     - detailed route (0 violations), ECO stage and repair round routed clean; the last fix was running when the working session ended, and the build folder did not survive, so r35 has no later figure (``runs/r35_frozen_outline.rst``)
     - -73.59 (repair round's extraction; +0.36 at the global route)
     - -
     - -39.67
     - 0
     - 0 router violations
     - 50,459 synthesized
     - 12,854 (design area)
   * - r36 r35 with each spare output's via place kept free through the route, ECO estimates at legal places (3eb7379, b820ccb)
     - 8ae6887
     - detailed route in two stages (0 violations, 3 h 23 min); ECO stage -17.86 ps before its repair, -82.19 ps after legalization on the legal places' estimates, -37.18 ps on its routed layout's extraction (hold +7.65 ps); the repair round was running when the working session ended, and the build folder did not survive (``runs/r36_reserved_spare_places.rst``)
     - -17.86 (routed layout's extraction, before the ECO stage's repair; -82.19 on its estimate after legalization)
     - -0.374 (routed layout's extraction)
     - -12.09 (routed layout's extraction)
     - 0
     - 0 router violations
     - 50,459 synthesized
     - -
   * - r37 r36's flow rebuilt (e3c76e6), read for the causes of five sign-off faults
     - 8ae6887
     - repair round (its extraction -215.43 ps after a route restart); the last fix was ended by the machine's memory limit (``runs/r37_signoff_faults.rst``)
     - -37.18 (ECO stage's extraction); -215.43 (repair round's extraction)
     - -0.961 (ECO stage); -72.7 (repair round)
     - +7.65 (ECO stage); -23.80 (repair round)
     - 0
     - 0 router violations
     - 50,459 synthesized
     - -
   * - r38 chain ends on ungated flops, scan ports among the port registers, corrected spare clearances (9649602)
     - 8ae6887
     - global route, first route stage (11,525 markers); the second route stage was at 22 violations when the working session ended, and the build folder did not survive (``runs/r37_signoff_faults.rst``)
     - -0.14 (global route)
     - -
     - +5.03
     - 0
     - -
     - 50,459 synthesized
     - -
   * - r39 r38's flow with the repair round's spare clusters (18cc93f), from an empty build folder
     - 8ae6887
     - global route and first route stage as r38's (11,525 markers, 2 h 38 min on a slower machine); second route stage 5 violations (M6 shorts and spacing to VDD at two SRAMs' read data nets); ECO stage running when this was written (``runs/r37_signoff_faults.rst``)
     - -0.14 (global route)
     - -0.00017 (global route)
     - +5.03
     - 0
     - 5 router violations after the second route stage
     - 50,459 synthesized
     - -

RTL freeze
----------

The RTL was frozen at commit 0f04acf, which r11 to r31 were built from,
after the first pass to GDS and sign-off in both modes (r13). A later RTL
change needs a reason from a report, a review or a failing test. Three
faults that failing tests showed (the epoch of a slot advanced by error
atomics, a claimed ring write lost at a ring reset, and one-flit requests
held back for good by two-flit ones) are mended at 8ae6887, which r32 is
built from; the tests are in the bench's directed run. The cells
of the frozen RTL with 2.5% of spares and the 14 SRAMs (3,277.1 um2), over
52% utilization at about 4:1, give a core of 297.378 x 74.250 um and a die of
301.698 x 78.570 um (23,704 um2). On r13's layout the start utilization is
51.6% (7,811.6 um2 of synthesized cells, 206.5 um2 of spares and 99.8 um2 of
taps). The die area joins the limits as a goal of at most 23,705 um2
in ``signoff/honeydew_art.toml``. From r35 on the floorplan takes this outline
as given, and the mended RTL starts at 52.9% in it with its spares at 2.3%.
