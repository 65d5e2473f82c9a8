r17b routed: global route with scaled capacitance
=================================================

r17b is the first layout whose detailed route ends without a violation. It
keeps r15's placement (RTL 0f04acf) and takes the clock tree and global route
of flow 3de6d74: the leaf split at 80 um with small groups joined to a nearby
leaf, and the global route's estimates with the capacitance of M2 to M7 scaled
by 1.15 (see ``runs/r16_eco_on_r15.rst``, r17 and r17b). The global route's
repair had ended at +10.18 / +3.49 ps without overflow. The detailed route ran
at 14 threads with at most eleven passes, and the final layout was taken
without the ECO stage through fill, GDS, the project's checks and
``signoff run`` in a checkout of a212c0b, whose stages up to the detailed
route are those of 3de6d74::

    make build/honeydew_art/7_droute.odb THREADS=14 DROUTE_END_ITER=10
    make signoff THREADS=6 ECO=0 DROUTE_END_ITER=10

Detailed route
--------------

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
     - 7
     - 8
     - 9
   * - Violations
     - 27,824
     - 7,194
     - 6,097
     - 395
     - 154
     - 68
     - 35
     - 32
     - 32
     - 0
   * - Time (min)
     - 20.7
     - 34.1
     - 28.1
     - 20.1
     - 8.4
     - 7.2
     - 17.6
     - 10.0
     - 8.1
     - 24.0

The ten passes took 2 h 58 min (peak 29.5 GB), with 801,368 um of wire and
852,123 vias. r15 had stopped after six passes with 78 violations. Passes 7
and 8 held 32 violations, and the router's stubborn-tile pass cleared them.

Sign-off
--------

``signoff run`` read SIGNOFF FAIL with 22 checks passing. Routing, DRC (on the
deck's sampled windows) and LVS pass, and failed only because their pending
rows from r15 still stood; the rows were removed. Record failed because
``runs/signoff.csv`` still held r15's setup slack. Slack, clocks and
electrical are open:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (no ECO)
     - r17b (no ECO)
   * - Setup at SS (ps)
     - -113.4, 450 endpoints, TNS -20.36 ns
     - -30.5, 29 endpoints, TNS -0.59 ns
   * - Hold at FF (ps)
     - -5.05, 4 endpoints
     - -1.97, 5 endpoints
   * - Router violations, rule check, LVS
     - 78; 52 markers and 12 shorts; 11 shorts
     - 0; clean; clean
   * - DRC on sampled windows
     - 2 (M4.S.2)
     - clean
   * - Data slew over 320 ps at SS
     - 257 pins, worst 449 ps
     - 140 pins, worst 433 ps
   * - Clock slew at TT (limit 60 ps)
     - 252.9 ps on 29 pins
     - 168.7 ps on 9 pins
   * - Port register skew at SS (limit 55.6 ps)
     - 74.4 ps on 62 registers
     - 75.1 ps on 238 registers
   * - Placed instances
     - 62,016
     - 62,455

The worst setup path runs from the tracker's ``entry_line[368]``, whose output
drives 25.5 fF at 329 ps of slew, through the line compare to
``u_tracker.entry_waiting[22]``::

    ^ entry_line[368]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       0.1877    0.6669
    v _54488_/Y (OR5x2_ASAP7_75t_L)                           0.1131    1.0168
    ^ place4824/Y (BUFx6f_ASAP7_75t_L)                        0.0365    1.4590
    ^ u_tracker.entry_waiting[22]$_SDFF_PN0_/D                          1.5322
      data required time                                               1.5017
      slack (VIOLATED)                                                -0.0305

So the scaled estimate closed most of the gap between the global route and
extraction: the global route's +10.2 ps read -30.5 ps once extracted, where
r15's +0.03 ps had read -113.4 ps. The hold misses are scan shift paths into
tracker entries at FF, by 2 ps at most.

The data slew misses are spread: the test enables of the tracker's clock
gates (16 pins, the worst 433 ps, on a BUFx24 net of 35 enables spanning 49
by 62 um), scan inputs and outputs of tracker flops, and logic inputs. The
worst clock slew is at three flops of a copy of tracker entry 3's clock gate
that lie up to 62 um from their leaf buffer; that leaf has fewer than nine
sinks, so the leaf split leaves it. The tree builder's dummy loads (498
``clkload*`` cells, 162 of them BUFx4 or BUFx8) also hide their leaves from
the split, which takes any buffer on a net for a level of the tree. The port
register skew miss is the host reply data registers, up to 75 ps before the
mean clock arrival at SS, which the ECO stage's port clock buffers address.

``scan_flush.sh`` (eight chains: six of 1,558 flops, one of 1,552 and the
ring clock's of 153), ``check_cells.tcl`` (SLVT 9.3%, 62,455 placed
instances), ``xprop_sim.sh`` and ``check_spares.tcl`` pass on the final
layout. Power 52.96 mW on the workload and IR drop 0.50% (3.49 mV at VDD) and
0.37% at VSS are estimates on the typical-only SRAM view.

Picture: ``runs/r17b_final.png``.
