r27: the timing-only ECO stage on r22, routed, cleaned up and signed off
=======================================================================

r27 took r22's routed layout (``runs/r22_routed.rst``) through the ECO stage
with ``ECO_SCOPE=timing`` (setup and hold repair alone), in a checkout of
304d74b whose build folder held copies of r22's stages up to the detailed
route and r22's extraction (``7_eco_start.spef``); no earlier stage ran
again (their hashes matched)::

    make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO=1 ECO_SCOPE=timing

Its route ended with markers left (below), so its final stage and sign-off
were stopped, and the router cleanup stage was added to the chain at
a4e051c (r27c)::

    make signoff THREADS=14 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=2 ECO_SCOPE=timing

which ran the cleanup, fill, GDS, the project's checks and ``signoff run``
on the ECO stage's database as it was.

Repair
------

Before the repair, on r22's extraction: setup -19.47 ps, hold -3.73 ps, TNS
-0.308 ns. After it (margins 20 / 10 ps; the nets that it changes estimated
at 1.8 times the platform's wire resistance and 1.6 times its capacitance):
+20.55 / +10.00 ps, 46 resized cells, 4 setup and 115 hold buffers, 119
cells added and 387 nets to route again, as r26's repair had read.

Route
-----

The route (16 passes at most, 14 threads, peak 30.5 GB) restarted twice on a
pin without an access point (DRT-1231), each time after its second pass:
``u_range_table.xreq[265]`` and ``xreq[268]``, D (nets ``req_data[233]`` and
``[236]``, which the repair did not touch), whose nets then lost their wires
(``flow/route_restart.tcl``). Markers per pass:

- first attempt: 2,039, 161;
- second: 2,149, 268;
- third: 2,257, 376, 279, 216, then 215 in every pass from the fifth to the
  seventeenth, each taking seconds.

The stage took 57 min. On its own extraction the routed layout read setup
+21.82 ps and hold +9.07 ps. The 215 markers (shorts, spacing and
end-of-line keep-outs on M2 to M6, over the whole die) named 70 signal nets
and the supplies.

Router cleanup
--------------

``flow/eco_clean.tcl`` (a4e051c: the clock nets without the non-default rule
and restarts on DRT-1231, as the ECO stage's route) took those 70 nets' wires
off in a session of its own and routed them again from their guides: four
passes (846, 43, 11, 0 markers), 15 min 36 s, peak 27.0 GB, no restart. The
final stage read setup +22.38 ps and hold +6.04 ps on its extraction.

Sign-off
--------

``signoff run`` on r27c: SIGNOFF FAIL with 25 checks passing. Routing (0
violations, 0 opens, 0 shorts), DRC on the deck (0 violations), LVS, the
bench, gate simulation, coverage, mutants, equivalence, crossings, power
(52.96 mW), IR drop (0.49% on VDD, 0.37% on VSS) and the scan flush, spare
and four-state checks passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +22.4 (``entry_dest[96]`` into ``u_tracker.entry_waiting[22]``)
     - +15.2
   * - func
     - TT
     - +149.7
     - +14.8
   * - func
     - FF
     - +226.7
     - +9.0 (``host_req_data[124]`` into ``u_host_in.spare[156]``)
   * - shift
     - SS / TT / FF
     - +186.1 / +449.0 / +583.1
     - +15.2 / +14.8 / +9.0

Setup and hold meet at every corner in both modes. The checks that failed:

- slack: only because the pending row for slack named no failing item any
  more (the row is taken out);
- record: setup slack +22.4 ps against r22's recorded -19.5 ps.

With the slack row taken out, ``signoff run --record`` at 18c9cf3 on the same
layout read SIGNOFF OPEN with 26 checks passing and wrote r27c's figures to
``runs/signoff.csv``.

Open, as on r22 (this stage makes no clock or slew edit): clock slew 108.8
ps at TT on 10 of 11,057 clock pins (the atomic flops of tracker entries 11,
10, 8 and 25, five match registers and ``u_opnd_sram[2]``'s read clock), and
data slew over Liberty's 320 ps on 132 pins at SS, 26 at TT and 24 at FF.
Placed: 58,947 standard cells, 3,423 taps and 14 SRAMs (62,384 instances);
wire 801,490 um, 851,103 vias.

.. image:: r27c_final.png

A finding on the ECO stage's parasitics
---------------------------------------

The ECO stage (``flow/eco.tcl``) makes its clock edits by odb (leaf split,
port register leaves, far-sink buffers), then estimates every net from
placement and reads the extraction of the nets that the edits left alone.
A trial (``scripts/b0_credit_timing.tcl`` at first, then ``report_net``)
showed that ``read_spef`` after ``estimate_parasitics`` leaves a net that the
SPEF lacks with no wire at all: a new 49 um net read 10.7 fF of wire after
the estimate and 0 fF after the SPEF. In the full scope (r23, r24) the nets
of the clock edits were therefore timed without wire during the repair,
which fits r23's hold miss on a far-sink buffer's clock net. With
``ECO_SCOPE=timing`` the stage makes no odb edit, so r27 is not affected.
The repair round (``flow/eco_round.tcl``) makes its clock edits through
``insert_buffer`` after the parasitics are read, so that the resizer
estimates their nets.
