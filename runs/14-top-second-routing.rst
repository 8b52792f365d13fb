Top: second routing with this pass's partitions (not finished)
=============================================================

Run: ``make final LEVEL=perentie_tbr REVISION=base ROUTE_THREADS=10`` with the
flow of commit f55e025, with the partition views of the slice base (flow of commit 07003f0)
and the resolve engine base (clock tree of commit 2eee08f, repair stage of
commit f55e025), the grid of commit 83691e6 and the clock script of commit
021ca94. Four threads a stage, ten in detailed routing. The run was still in
detailed routing when this record was written, so there is no routed
database, repair stage or sign-off of it yet, and every figure below is the
flow's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Routed top of 6c5e5b8
   * - placement
     - 20,576 cells (16,435 logic), setup +2.8 ps, hold at FF -99.0 ps before repair
     - 
   * - clock tree (placement parasitics)
     - setup +12.7 ps, hold +23.0 / +8.2 ps at SS / FF, 2,084 hold buffers,
       305 clock-gate copies, trunk of 4 levels at x 40.0 um with 8 leaves
     - 
   * - global route (CUGR)
     - total wire overflow 14 (339 nets); setup +12.5 ps, hold +9.3 ps at FF
     - overflow 1,346
   * - detailed routing, violations after each pass
     - 5,423, 1,008, 692, 26, 2, then 1 (one M6 metal spacing marker) from the
       fifth pass on, with the router's guide-tile passes taking about six
       minutes each on one thread; peak memory 28.0 GB
     - 3 M6 markers left after 100 minutes

The router's lines::

   Start 0th optimization iteration.
       Completing 100% with 5423 violations.
   Start 1st optimization iteration.
       Completing 100% with 1008 violations.
   Start 2nd optimization iteration.
       Completing 100% with 692 violations.
   Start 3rd optimization iteration.
       Completing 100% with 26 violations.
   Viol/Layer          M6
   Metal Spacing        1

Not yet known: where the last M6 marker lies (the earlier top's three lay where
top wires pass the partitions' west edges at x 43.98 um), the routed setup and
hold, the repair stage at the top, the clock and port figures on the routed
top, IR drop with the new grid routed, and flat timing.
