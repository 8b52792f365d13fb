Top clock: trunk, regions and clock-gate copies
===============================================

Runs: the top's clock-tree stage (``flow/cts.tcl`` with the top's hook) on the
placed top of the flow of commit 6c5e5b8, in scratch builds, first with the
hook of that commit (run 1) and last with the hook of commit 021ca94 (run 6).
The figures are the flow's own estimates (placement parasitics, clock wires at
M5, one corner a session). Nothing here has been routed or judged by sign-off
yet; the sign-off figures in the first column are those of the routed top of
6c5e5b8.

Cause
-----

Sign-off read 464 ps of clock slew at TT on 297 pins, among them the command
unit's write-data registers. No clock net was left out of the tree. The
builder moves a clock gate to the middle of its registers, and for
``u_command.u_write_gate``, whose registers lie in the channels above and below
``u_slice_1``, that middle is inside the partition: the gate moved from
(41.9, 230.0) to (102.2, 307.8) um, its branch buffers landed in the channel
above, and the leaf wires ran 50 to 70 um back to the channel below. The
builder's own log shows it for the retire entries::

   Original sink region: [(35791, 239079), (130075, 322239)]
   Average sink wire length 105.52 um

Of the 297 pins, 224 are retire entries, 34 ``held_data`` and 9 ``wr_data``.
The same stretch of the tree made the port registers late: the ingress
registers at the north edge came up to 115 ps after the mean at SS.

Fix
---

Every net that the builder sees now lies in one region: the west strip (in one
band a trunk leaf) or one gap between partitions (north strip, channels, south
strip). A clock gate whose registers lie in several regions gets a copy in each
further region, with the same clock, enable and test enable, placed among its
own registers (305 copies). The regions hang on a binary trunk of ``BUFx16f``
buffers 4 um west of the partitions, every buffer midway between its two
children, with its end leaves at the lowest and highest gaps that hold
registers, where the pixel and tile port registers are. Each region's free
registers get one driver on the nearest leaf, and each group of at most 12
neighbouring clock gates another. The builder runs below those drivers and
below every gate (``-clk_nets``). The gate-by-gate balancing and the partition
chains stay. The tree's cells are set ``dont_touch``, because setup repair had
swapped trunk buffers to SLVT and unbalanced the two arms.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, routed top of 6c5e5b8
     - Run 1, hook of 6c5e5b8
     - Run 6, hook of 021ca94
   * - Clock slew at TT, worst
     - 464 ps
     - 161.6 ps
     - 25.1 ps
   * - Clock pins over 45 / 60 ps
     - 297 over 60
     - 504 / 397
     - 0 / 0
   * - Port registers about their mean, SS / TT / FF
     - 114.6 / 93.7 / 78.7 ps
     - 61.5 / 44.1 / 29.9 ps
     - 28.8 / 19.7 / 14.2 ps
   * - Top register insertion at SS, median (5% to 95%)
     - not read
     - 651 ps (505 to 679)
     - 583 ps (567 to 602)
   * - Last buffer common to all port registers, SS
     - not read
     - ``clkdelay_root`` at 110 ps
     - ``clkbuf_trunk`` at 173 ps
   * - Unshared delay after it, mean, SS
     - not read
     - 540 ps
     - 403 ps
   * - Hold buffers inserted in the stage
     - 1,012 (its stage log)
     - 2,991
     - 2,115
   * - Setup WNS after the stage, SS
     - -71.7 ps (its stage log)
     - -61.8 ps
     - +0.8 ps

Open
----

Slew, port skew and pulse width still need a routed top and sign-off; pulse
width has not been estimated. The unshared depth is still 12 to 13 cells, and
short delay chains (mostly two or three ``BUFx4``) still pad most branches up
to the latest one (``u_command.u_write_gate`` at 582 ps); splitting that gate's
tree or choosing a lower target would shorten them, and neither was tried. The
305 gate copies load the enable nets; equivalence and the scan proofs have not
yet run on a netlist with them. The hold buffers (2,115) have not been
analysed by path.
