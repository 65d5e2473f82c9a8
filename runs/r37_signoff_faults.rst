r37: the causes of five sign-off faults of e3c76e6
=================================================

A run of e3c76e6 from a clean checkout with ``make signoff`` and the
Makefile's defaults (eight threads, up to 64 router passes) read SIGNOFF
FAIL on items outside the pending list: data slew, clock-pin slew, port
register skew, 149 M2 corner-spacing markers at spare output pieces, and
the record of excepted endpoints. That run's layout and reports are not in
this project; its figures are quoted from its sign-off summary. r37 lays
out the same RTL (8ae6887) with the same flow up to the ECO stage, from an
empty build folder, with r36's variables::

    make final THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing

and its databases were read to find each cause. Up to the ECO stage r37
gave r36's figures: +0.36 / +5.18 ps after the global route, 11,406
markers after the first route stage (1 h 5 min, r36 2 h 20 min), none after
the second, and -37.18 ps setup, +7.65 ps hold on the ECO stage's
extraction.

Spare output pieces and the router's check
------------------------------------------

Sign-off's routing check runs the router's rule check on the final
database. On test wires beside a piece on the placed database that check
marked a line end on the next M2 track 1 to 16 nm beyond the drawn piece's
end, and none at 20 nm or more, while a VIA12 alone was marked as drawn.
The check thus reads a special wire's box extended by half its width (9 nm)
at both ends, and its corner rule holds 20 nm in x or in y, not along the
diagonal. ``8_spare_access`` had measured the drawn box and the diagonal.
KLayout reads the same DEF as drawn, so the GDS is unaffected.

.. list-table::
   :header-rows: 1

   * - Database
     - Former clearances
     - Corrected clearances
   * - placed, 400 test wires ending 30 to 75 nm from a via place
     - 167 pieces marked by the router's check (all taken off by the stage's new check)
     - 0 marked, 4 outputs without a place
   * - r37's routed layout (``7_droute``), no router check run
     - -
     - 33 outputs without a place with the pieces of up to 29 nm; 0 with pieces of up to 59 nm

The stage now runs the router's check over the die once its pieces are in,
checks each marked piece again in a box of its own, and takes such a piece
off, so that its output is listed without a place. That check took 28.5 GB
on the routed layout and was stopped by the machine's memory limit while
another route ran; it has not run on a routed layout yet.

Data slew
---------

Both pins named in that run (``_54526_/B``, ``_53815_/B1``) are loads of
net9001, whose driver ``place9001`` (BUFx6f) stands at x = 95.4 um and its 13
loads near x = 170 um. On r37 the loads read 248 ps at SS on the global
route's estimate and 414.8 ps on the ECO stage's extraction. The repair
round made the driver a BUFx24 (399.8 ps on its estimate); a larger size
does not shorten the wire. The last slew fix now gives the slow loads of
such a net a buffer at their centre.

Port register skew
------------------

``entry_dest[125]``, named in that run at 130.1 ps after the mean, is the
last flop of scan chain 2 and drives ``scan_out[2]``. Sign-off times the
scan ports in the mission mode, so the flops at the chains' ends are port
registers; the flow's own set left the scan ports out and never moved
them. With the scan ports in, the ECO stage's extraction of r37 reads -56.6
to +97.8 ps about the mean, 4 of 1,811 over (three chain ends on tracker
entry leaves behind their clock gates, and a chain head on a range-table
leaf). The clock tree stage's restitch now puts the nearest lone ungated
flop that is not a spare at each chain end where a gated one stood (10 of 16
ends). On a trial to the global route the late port registers were then all
on the host input's leaves, and the global route's leaf moves left them at
-50.4 to +57.1 ps (26 of 1,814 over by up to 1.5 ps, before the route's
repair rounds).

Clock-pin slew
--------------

``spare_22_15`` sits 33.8 um from its leaf buffer on
``clknet_leaf_15_clk_regs`` and read 67.6 ps at SS on the ECO stage's
extraction. The repair round gave that leaf's one functional far sink a
buffer of its own and left the spare flop on the leaf, since spare flops
had to stay on their leaf. A spare flop now goes with a functional far sink
beside it onto that sink's buffer, which is a functional leaf; a cluster of
spares alone stays. On the repair round's extraction of r37 the spare flop
read 138.0 ps at SS (fanout of the leaf 24 before, 23 after), which
confirms the cause; the change has not run on a layout yet.

Excepted endpoints
------------------

``runs/signoff.csv`` holds r31's figures, of RTL 0f04acf: 7,732 endpoints
under the SDC's exceptions. ``signoff run --early`` on r37's global route
counts 7,944 for 8ae6887, as that run did; the figure is recorded with the
first sign-off of 8ae6887.

Repair round
------------

r37's repair round restarted its route once (``entry_line[1220]/SI``
without an access point) and ended with no violation, but its extraction
read -215.43 ps of setup (TNS -72.7 ns, ``u_tracker.entry_waiting[26]``)
and -23.80 ps of hold, against -15.86 ps on its estimate. The cause was not
examined. r35's repair round had read -73.59 ps.

r38
---

r38 runs the flow at 9649602 (the chain ends and the port register set,
the corrected spare clearances and longer pieces, the last slew fix's
buffers) from r37's placed database, in a build folder of its own; 18cc93f
changes only the repair round, which r38 had not reached. r38's build folder
did not survive its second route stage. r39 runs the flow at 18cc93f from
an empty build folder, with the same variables::

    make signoff THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing

Up to the first route stage it gave r38's figures to the last digit; its
first route stage took 2 h 38 min on this machine, against r38's 1 h 1 min,
with the same 14 threads and the same markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - r37
     - r38
     - r39
   * - clock tree (setup / hold, placement estimate)
     - +0.18 / +9.21 ps
     - +0.18 / +9.21 ps (10 of 16 chain ends moved)
     - +0.18 / +9.21 ps
   * - global route
     - 931,321 um, +0.36 / +5.18 ps
     - 932,991 um, -0.14 / +5.03 ps
     - 932,991 um, -0.14 / +5.03 ps, no overflow
   * - port registers after the global route's leaf moves
     - -49.3 to +55.3 ps, 0 of 1,800 over (scan ports left out)
     - -50.4 to +57.1 ps, 26 of 1,814 over by up to 1.5 ps
     - the same
   * - first route stage
     - 11,406 markers, 1 h 5 min
     - 11,525 markers, 1 h 1 min
     - 11,525 markers, 2 h 38 min
   * - second route stage (up to thirteen more passes)
     - 0 violations
     - 22 violations near its end when the build folder was lost
     - 5 violations after its last pass, 1 h 1 min: three shorts and two spacing markers on M6 between VDD and the read data nets of u_comb_sram[7] and u_comb_sram[3], at x = 269.1 to 273.8 um, y = 6.3 to 6.5 um
   * - ECO stage, on the routed layout's extraction before its repair
     - -37.18 ps setup (after the repair, on its routed layout)
     - not reached
     - -46.38 ps setup, -2.99 ps hold, TNS -1,388 ps; port registers -51.0 to +50.8 ps about the mean, 0 of 1,814 over; -85.42 ps on the repair's estimate after legalization, route running

Not run
-------

r37 stopped in the last fix, whose route the machine's memory limit ended
while r38's first route stage ran beside it; its spare pieces, fill, GDS
and sign-off were not run, and the clock tree change makes every later
stage run again. r38's build folder was lost in its second route stage.
r39 ended its second route stage with 5 violations, which the ECO stage's
route meets again over the whole die, and was in its ECO stage when this
was written; its ECO chain, spare pieces, fill, GDS and sign-off have not
run. No layout of 8ae6887
has been signed off. The router's check in ``8_spare_access`` has run on
the placed test database only.
