Top power grid and bump sites
=============================

Runs: sign-off's IR check of the routed top of the flow of commit 6c5e5b8
(recorded in the first routed top's record), the drop analysis that sign-off
writes (``ir/VDD.tcl`` and ``ir/VSS.tcl``) run again with single layers made
ideal, and ``signoff run signoff/perentie_tbr.toml --only ir`` on a scratch
configuration whose database is that routed top with the new grid of commit
83691e6 put in place of the old one (old supply wiring removed, then
``flow/pdn.tcl``). The new grid has not been routed with the top's signals yet.

Where the drop was
------------------

The old run failed with 7.98% on VDD and 10.43% on VSS (limit 2.1%), worst
at (121.5, 41.0) um in ``u_slice_3``. The current map shows how the check
draws a partition's current: each partition is one load, tied to one point on
each of its M6 supply pins, on the partition's vertical centre line
(x = 121.506 um). All five partitions share that line. For ``u_slice_3`` that
is 14 points a rail and 93.6 mA. Along each M6 pin, 7.2 mA came from the M7
strap 1.87 um east of the line and 1.8 mA from the one 8.9 um west of it.
Every crossing of the M6 pins with the top's M7 straps had its via array
(1,638 on VDD). VSS was worse because its M7 straps lay farther from the line
and it had 35 source points against VDD's 48.

Making one layer ideal at a time, VDD's worst node moved as follows (the
columns do not add up, since the current finds other paths):

.. list-table::
   :header-rows: 1

   * - Made ideal
     - Old grid (55.8 mV)
     - New grid (13.4 mV)
   * - M9 and V8
     - -26.6 mV
     - -5.7 mV
   * - M8 and V7
     - -28.6 mV
     - -5.1 mV
   * - M7 and V6
     - -14.6 mV
     - -8.2 mV
   * - M6 pin run to the centre line
     - -42.6 mV
     - -9.3 mV

With M7 and everything above made ideal only 5.2 mV is left, so the way the
check draws the partitions' current is one that a grid can meet.

Fix
---

The M7 pattern (0.544 um straps, a pair every 10.8 um, 12% of the M7 tracks as
before) is shifted so that one VSS/VDD pair straddles the partitions' centre
line, each strap about 0.4 um from it. ``flow/pdn.tcl`` finds that line from
the placed partitions and stops if they are not in one column. M8 and M9 are
2.0 um wide (M8 at a 6.0 um pitch a rail, M9 at 6.25 um, again with a pair on
the centre line). Each rail gets 28 bump sites on a 50 um pitch in four
columns, VSS mirrored from VDD about the die's middle, and a 16 um pad is fed at
points every 2 um along the two M9 straps under it (``flow/bump_sites.py``
writes the lists). The integration notes state the sites.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Old grid (sign-off, routed top of 6c5e5b8)
     - 7.98%
     - 10.43%
   * - Straddling M7 pair only (drop script)
     - 6.93%
     - not run
   * - and M8 at 8.64 um, M9 at 6.0 um (drop script)
     - 2.22%
     - 2.46%
   * - Grid of 83691e6 (sign-off, scratch)
     - 1.91%
     - 1.99%

Sign-off's lines from the scratch run::

   Worstcase IR drop: 1.34e-02 V
   Percentage drop  : 1.91 %
   Worstcase IR drop: 1.39e-02 V
   Percentage drop  : 1.99 %

Not checked
-----------

The margin is 5 to 9%. The grid has not yet been routed with the top's signals,
so DRC and LVS have not run on it; the M9 straps at a 6.25 um pitch are off the
0.08 um track grid, which only the DRC run will judge. The straddling pairs
follow the check's model of a partition's current. A real partition draws
current over its whole area, for which the grid is an ordinary mesh.
