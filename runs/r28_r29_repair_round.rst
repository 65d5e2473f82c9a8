r28 and r29: the repair round and the last fix on r27c
======================================================

r27c (``runs/r27_timing_eco_on_r22.rst``) met setup and hold but kept r22's
clock slew (108.8 ps at TT on 10 pins) and data slew (132 pins at SS) misses.
The repair round (``flow/eco_round.tcl``, ``ECO=3``) reads the cleaned-up ECO
layout and its extraction (``7_eco_clean.spef``, a session of its own) and
repairs the far clock sinks (``flow/clock_far_sinks.tcl``), slew on the nets
whose driver keeps 40 ps of setup slack, then setup and hold, and reroutes
the nets of every new, resized or moved cell.

Trials on r22
-------------

Before its first route the round was tried on r22's routed layout in a
separate build folder, stopped before the route (``ECO_ROUTE=0``):

- With the ECO stage's estimate ratios for the nets that the repair changes
  (1.8 times the platform's wire resistance, 1.6 times its capacitance) and
  the far-sink buffers, the setup repair went from -19.5 to -78.6 ps. Its
  worst path ran through an existing 38.5 fF net of an earlier repair buffer
  into a tracker clock gate enable; once the repair had touched that net,
  its estimate read 122 ps of wire delay. Without the far-sink buffers the
  same repair ended at +20.55 ps (as r26); with the ratios of r22's own nets
  (1.25 and 1.3, ``scripts/wire_calibration.tcl``) and the buffers it ended at
  +21.41 ps. The round uses 1.25 and 1.3: the nets that it changes are
  mostly nets of the layout.
- ``read_spef`` after ``estimate_parasitics`` leaves a net that the SPEF lacks
  with no wire (``runs/r27_timing_eco_on_r22.rst``), so the round makes its
  clock edits through ``insert_buffer`` after the parasitics are read.

r28 (0002453)
-------------

::

    make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=3 ECO_SCOPE=timing

in the checkout that held r27c (no earlier stage ran again). The repair:
14 far-sink buffers (BUFx4, a third of the way from the leaf buffer), 45
nets over the slew limit of which 7 held (setup slack 22.4 to 39.7 ps at
their driver), 41 slew buffers on 38 nets, 6 hold buffers; +22.38 / +10.03
ps on the estimate; 100 cells added, 201 nets to route again. The route
ended clean in its own passes (3,003, 269, 109, ... 1, 0), no restart; on
its extraction setup read -5.31 ps on one endpoint and hold +6.58 ps.

``signoff run``: SIGNOFF FAIL.

- clocks: 78.3 ps at TT on 2 pins (r27c: 108.8 ps on 10): the atomic flops of
  entries 8 and 10 (78.3 and 76.0 ps) and ``u_opnd_sram[2]``'s read clock
  (76.1 ps, behind its clock gate and the new buffer).
- electrical: 29 pins over at SS, 11 at TT, 12 at FF (r27c: 132, 26, 24),
  the worst 363.5 ps at SS on the held nets.
- slack: setup -5.3 ps at SS on one endpoint (from the atomic flop of
  entry 8, whose clock the new buffer drives later, into
  ``u_tracker.entry_open[10]``); hold +6.6 ps.
- grid and IR drop: the far-sink buffers' 28 supply pins were on no net.
  They carried dont_touch through the repair, and ``global_connect`` passes
  over such cells.
- The project's spare check failed: eight spare flops had moved onto
  far-sink buffers, off every functional leaf.

fe25098 keeps spare flops on their leaves and takes dont_touch off the
buffers before legalization; 8781978 makes them BUFx12, half way to their
sinks; ddc0d52 adds the last fix (``flow/eco_fix.tcl``, ``ECO=4``): setup and
hold alone on the round's routed layout and extraction.

r29 (8781978)
-------------

::

    make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=4 ECO_SCOPE=timing

in the same checkout (the round ran again; the stages before it did not).
The repair: 12 far-sink buffers (BUFx12, half way; two slow leaves left
whose slow pins all lie within 30 um of their buffer), after which setup
read +20.17 ps on the estimate, so the setup repair had nothing to do; 45
nets over the slew limit, 7 held, 41 slew buffers on 38 nets; 4 hold
buffers; +20.17 / +10.03 ps; 79 cells added, 154 nets to route
again. The route ended clean in seven passes (3,296, 217, 132, 8, 2, 2, 0;
16 min, peak 30.3 GB), and on its extraction read setup -46.72 ps (45
endpoints, TNS -0.228 ns: ``u_issue.credit_ok_new_1``, ``credit_ok_replay_1``
and ``u_tracker.entry_open[10]`` first) and hold -17.60 ps
(``u_tracker.g_entry[9].atomic``'s scan input). The far-sink buffers move
the clock of the atomic flops, which start and end paths of the issue and
credit logic, and the repair's estimate of the new clock nets missed their
routed arrival by tens of picoseconds.

The last fix stage then stopped in its setup repair with RSZ-0074 (the
resizer could not build a tree from the global route for the net of
``u_tracker.g_entry[9].atomic``'s output: "found route to 1 pins, expected
3"). r29 was not signed off; the layout of record stays r27c.

What the clock slew needs
-------------------------

The far sinks are single flops 45 to 58 um from their leaf buffer. A buffer
of their own brings their slew under the limit (r28) but moves their clock
arrival, which the repair has to see on routed clock wires, not on an
estimate. The next step is to route the far-sink buffers alone first (a
stage of their own), extract, and only then repair setup and hold on that
extraction; or to give the far sinks a leaf of their own at the clock tree
stage, before the routed layout.
