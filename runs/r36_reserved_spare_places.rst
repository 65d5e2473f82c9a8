r36: spare via places kept through the route, ECO estimates at legal places
=========================================================================

r36 lays out RTL 8ae6887 from an empty build folder at 3eb7379 (the ECO
stage) and b820ccb (the repair round and last fix, edited while the route
ran), with r35's variables::

    make final THREADS=14 DROUTE_FIRST_END_ITER=1 DROUTE_END_ITER=12 ECO_END_ITER=16 ECO_CLEAN_END_ITER=16 ECO=5 ECO_SCOPE=timing

Changes since r35
-----------------

- Spare outputs keep a via place through the route. On r35's detailed route
  46 of 1,600 spare gate outputs had no clear place for their VIA12 and M2
  piece. Ahead of the first detailed route each output's first via place
  now gets an M2 obstruction from 41 nm left to 41 nm right of the via and a
  V1 obstruction over the cut (``spare_reserve``, ``flow/spare_pins.tcl``);
  they stay in the database through the ECO stages' routes, and
  ``8_spare_access`` takes them off (in pairs, or it stops) before it reads
  the routed shapes and places the pieces.
- The ECO stages estimate again, from placement, each net on a cell that
  legalization moved (``eco_legalize``, ``flow/eco_repair.tcl``). OpenROAD's
  parasitic estimator renews a net's estimate when a cell on it is added,
  resized or reconnected, not when it moves, so the report after
  legalization had kept those nets at the cells' places before it.
- From b820ccb the repair round and the last fix repair setup and hold a
  second time on those estimates and legalize again (below).

Placement, clock tree and global route
--------------------------------------

Up to the global route r36 ran the same inputs as r35 and gave the same
figures: 58,516 instances after placement, +0.18 / +9.21 ps after the
tree's repair, 931,321 um of global route without overflow and +0.36 /
+5.18 ps after its three repair rounds.

Detailed route
--------------

``spare_reserve`` put an obstruction pair on each of the 1,600 outputs of
the global route's database. On a trial on the placed database (1,634
outputs there; the difference was not examined) every pair came off again
with ``spare_release``, and the database then held no obstruction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Violations after each pass
     - Time
     - Peak memory
   * - ``7_droute_first`` (passes 0, 1)
     - 32,478; 10,891 (11,406 counted at the stage's end)
     - 2 h 20 min (r35: 53 min)
     - 30.2 GB
   * - ``7_droute`` (passes 0 to 9)
     - 10,244; 10,244; 10,244; 555; 101; 52; 34; 30; 30; 0
     - 63 min (r35: 24 min)
     - 26.9 GB

At the first stage's end 73 of its markers lay between an obstruction and a
spare tie-low net (``spare_low_*``, which ties the spare inputs on M2); the
second stage ended with none. No pin lacked an access point, so neither
stage restarted. Why the first stage took 2.6 times r35's time was not
examined; its marker counts are close to r35's (40,591; 11,065).

ECO stage
---------

On the routed layout's extraction the ECO stage read -17.86 ps of setup
(TNS -373.8 ps) and -12.09 ps of hold before its repair (r35: -15.57 /
-12.22 ps). Its setup repair stopped with RSZ-0074 and ran again without
rebuffering, as on r35. Legalization then moved 83 of the 143 new, resized
or moved cells, 0.83 um on average and 4.75 um at most; with the nets of
those cells estimated at their legal places, the report after the repair read
-82.19 ps of setup (TNS -3,225 ps) and +10.01 ps of hold, where r35's report,
which kept them at their places before legalization, read +0.61 ps and its
routed layout's extraction -46.29 ps. This points at legalization, not the
route, as the main cause of r35's loss, and is why the repair round and the
last fix now repair a second time after legalization. The estimate of the
moved cells' nets uses the ECO stage's wire scale (1.8 times the platform's
resistance, 1.6 times its capacitance), so -82.19 ps may overstate the
routed result; the extraction after the stage's route settles it.
91 cells were added and 342 nets routed again.

The stage's route ended with no violation and no restart (4,138; 711; 477;
then down to 77, 13, 11, 5, 5, 0, 0 markers). On its extraction setup read
-37.18 ps (TNS -0.961 ns) and hold +7.65 ps (r35: -46.29 ps, TNS -1.23 ns,
+7.71 ps). The routed result thus lies between the two estimates: the
estimate at the legal places overstated the loss by 45 ps, as the 1.8 / 1.6
wire scale on every moved cell's net would, and r35's estimate before
legalization understated it by 47 ps. The router cleanup had no marker to
work on.

The repair round (with its second repair after legalization) and the rest of
the chain (last fix, slew fix, spare pieces, fill, GDS) were running when
this record was written; r36 has not been signed off.
