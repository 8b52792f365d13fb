RTL freeze: last changes, outlines and the second pass
=======================================================

Runs: the bench, mutants and coverage at commit a849a89 and later, ``make
place`` of the final drop in the old outlines at a849a89, then ``make final``,
``make abstract`` and ``signoff run`` for both partitions in the base revision
in the new outlines (flow of commit 3e00d54), the final drop placed at every
level, and trial runs of the top's clock tree and global routing in a scratch
build on the earlier partition views. Detailed routing ran on eight threads,
every other stage on four.

RTL changes before the freeze
-----------------------------

Each change follows from a report of the first full pass or of the
cell-count record.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - Blend lerps in radix-4 digits, with the far value as start at a weight
       of 128 (commit a849a89)
     - the lerps were 37% of the resolve engine's cells
     - final drop placed 47,465 to 41,801 cells after the tree (cell-count
       record)
   * - Slice SRAM write mask driven by the write enable (a849a89)
     - the constant mask put a tie cell on each of the 64 mask pins of every
       bank
     - about 500 placed cells a slice
   * - Top ingress entries load while ``tile_tready`` is high, and the egress
       back entries on every input beat (519c8b7, 3e00d54)
     - their clock gates waited on ``tile_tvalid`` and ``pix_tready``; the
       top's clock tree missed setup on them by 343 and 164 ps
     - those paths leave the gates; placement then meets setup at the top
   * - Egress output register loads through an enable without a clock gate
       (519c8b7)
     - its gate waited on ``pix_tready`` (-204 ps)
     - as above
   * - Assertions that an entry loaded without a push is never a full one
       (af18346)
     - the two changes above are safe only while that entry is free
     - hold in every bench run

The bench passes all twelve runs at every level and revision, and the
four-state run passes at both revisions. The mutants at commit a849a89 with
the bench of 5c0fe3b: slice 29/30 and 18/20 (with its own bench), resolve
engine 27/30 and 19/20, top 28/30 and 17/20. Coverage: 100% of lines at the
partitions and 99.8% at the top, 95.1 to 99.3% of branches. A second draw of
the resolve engine's mutants (``--seed 2``) left a carry error in the alpha
lerp alive, which a new blend case in the ``edges`` run now catches (26/30).
One survivor of that draw is still a gap: the bank-1 window centre taking the
recentre column when a recentre and a claim fall in the same cycle. It needs
a mesh that forces the two together, which the bench does not build yet.

The RTL is frozen at commit af18346. From here on an RTL change needs a reason
from a report, a review or a failing test.

Outlines
--------

The outlines come from the final drop's placed cell area at commit a849a89,
sized so that the final drop sits at 56% of the core less the macros and their
halos. The slice was placed without the placer's timing-driven mode (below),
so its area is that of the flow as it now stands.

.. list-table::
   :header-rows: 1

   * - Partition
     - Final drop placed
     - Macros and halos
     - Core
     - Die
     - Placed utilization, final / base
   * - ``pool_slice``
     - 3,139 um2
     - 3,388 um2
     - 152.82 x 58.86 um (218 rows)
     - 155 x 61.02 um
     - 56.0% / 49.5%
   * - ``resolve_engine``
     - 5,860 um2
     - 2,096 um2
     - 152.82 x 82.08 um (304 rows)
     - 155 x 84.24 um
     - 56.1% / 54.2%

The slices shrink from 68.58 um to 61.02 um and the resolve engine from 102.87
um to 84.24 um. The base of the resolve engine sits 2 points above its plan of
about 52%: the final drop adds only 4% to its placed area, against 11% at the
slice. The utilization figures are the check script's, on the placed
databases of commit b0e976c.

Flow changes
------------

- The slice places without timing-driven buffering (``PLACE_TIMING_DRIVEN =
  0``). The placer's timing-driven mode left about 4,000 buffers in each slice,
  and the clock-tree stage reached the same slack without them. Placed cells
  per slice fell from 24,190 to 21,009 (base).
- Each SRAM gets a clock buffer of its own, fed from the net above its nearest
  leaf, instead of joining the leaf itself.
- Scan inputs that the RTL leaves unread get a port buffer beside their pin.
- Hold margin 15 ps in the partitions, since the slice lost 24 ps of fast-
  corner hold at its SRAM inputs between global and detailed routing.
- Partition views record their registers' mean clock arrival, which the top's
  clock script reads.

Partitions, base revision
-------------------------

``pool_slice`` (flow of commit 3e00d54), sign-off on the routed layout:

::

   SIGNOFF FAIL pool_slice-base (not signed off): 23 passed; failed: electrical, record;
     open: ir, slack, clocks
   fail setup/func/SS: -0.048914 ns, g_eye[1].u_filter.g_channel[0].u_channel.g_row[0].u_mac.one[2]
     to g_eye[1].u_filter.g_channel[3].u_channel.column_step[20]; 37 of 4170 endpoints miss
   fail port_skew/func/SS/clk: 0.059942 ns (at most 0.04625); 1 of 315 port registers over
   fail slew/func/TT: 76.4 ps (at most 60), g_bank[7].u_bank.read_address[6]$_DFF_P_/CLK; 18 of 1503
   fail drop/VDD: 0.93729 % (at most 0.4)

The two failures are bookkeeping: the electrical item now passes, so its
pending row had to go, and the recorded figures (area, wire length) moved with
the new outline and must be recorded again. Hold is met at both corners
(+1.9 ps), DRC, LVS, antenna, grid, equivalence, crossings, gate-level runs,
coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - ``pool_slice``, base
     - first pass (0cb84bc)
     - this pass (3e00d54)
   * - setup WNS at SS
     - -66.3 ps
     - -48.9 ps (37 endpoints)
   * - hold WNS
     - -6.9 ps
     - +1.9 ps
   * - clock slew at TT
     - 226 ps
     - 76.4 ps (18 pins)
   * - port skew
     - 53 ps
     - 59.9 ps (1 register)
   * - placed cells / routed cells
     - 24,190 / 27,592
     - 21,009 / 24,357
   * - IR drop
     - 0.91%
     - 0.94%

The setup miss is inside the filter: a radix-4 digit of one channel's row
product fans out across channels, and without timing-driven placement the
wire to the far channel costs about 50 ps. Setup read -8.8 ps after the tree
and -58.4 ps at global route, so the repair at global route did not recover
it.

A power grid for the partitions that meets the IR limit was worked out in a
separate run of the slice (same RTL, flow of b0e976c plus the grid):
M5 straps of 0.216 um every 2.16 um in the core and over each SRAM, placed so
that a VSS and VDD pair straddles the middle of the macro, and M6 every 4.32
um. Sign-off read 0.324% on VDD and 0.316% on VSS there, with clean DRC and no
routing overflow. The cause of the old drop: sign-off draws each slice SRAM's
7.55 mW (its Liberty power plus the specification's 1.6 mW) from the middle of
its M4 supply bars, and one 0.12 um M5 strap crossed each SRAM. The grid takes
23% of the slice's M5 tracks instead of 7%. The grid joined the flow after
this pass, so the routed figures above are still from the old grid. The slice
places with it as before (check script 49.6%, setup -13.1 ps at placement,
early sign-off passes), but neither partition has been routed with it in the
main flow, and at the resolve engine's 64.6% routed utilization the extra M5
cost is a risk.

``resolve_engine`` (flow of commit 3e00d54), sign-off on the routed layout:

::

   SIGNOFF FAIL resolve_engine-base (not signed off): 23 passed; failed: electrical, record;
     open: ir, slack, clocks
   fail setup/func/SS: -0.028509 ns, ret_valid[3] to g_blend[1].u_blend.g_return[1].sample[35]$_DFFE_PP_/D;
     55 of 14936 endpoints miss
   fail hold/func/FF: -0.006109 ns, cfg_dst_tiles_y[4] to u_walker.display_tiles_y[4]$_DFF_P_/D; 33 miss
   fail port_skew/func/SS/clk: 0.047996 ns (at most 0.04625); 38 of 551 port registers over
   fail drop/VDD: 1.0894 % (at most 0.4), at g_eye[0].u_window.u_ram.u_ram

Detailed routing took 70 minutes at 64.6% routed utilization and ended with
no violation (12,754 in the first optimization pass). Clock slew now passes.

.. list-table::
   :header-rows: 1

   * - ``resolve_engine``, base
     - first pass (0cb84bc)
     - this pass (3e00d54)
   * - setup WNS at SS
     - -5.4 ps
     - -28.5 ps (55 endpoints)
   * - hold WNS SS / FF
     - -33.5 / -13.4 ps
     - -4.6 / -6.1 ps
   * - clock slew at TT
     - 69 ps
     - within 60 ps
   * - port skew
     - 68 ps
     - 48.0 ps (38 registers)
   * - placed cells / routed cells
     - 40,225 / 48,185
     - 35,849 / 46,244
   * - IR drop
     - 1.20%
     - 1.14%

The clock-tree stage added 9,700 cells to the resolve engine (tree, hold and
setup repair), and its setup went from -1.1 ps at placement to -52.4 ps after
the tree, which global routing's repair brought back to -31.1 ps. The worst
paths are again the return port into the sample registers' load enables,
against 75% of the period at the port.

The top
-------

Trial runs of the top's clock tree and global routing, in a scratch build on
the earlier partition views, found three causes for the first pass's result.

The tree builder puts the top's 160 clock gates on one tree and its 566 free
registers on another, and balances the two with chains of delay buffers. It
overshot: the free registers came out 300 ps after the gated ones, through
eight delay buffers, and 4,986 endpoints needed hold repair. Without its
delay buffers the middle 90% of the top's registers spread over 220 ps, and
the hold misses at FF fell to 2,596 endpoints, of which 1,712 were scan shift
paths between flops of different clock gates. The top's clock script now
removes those delay buffers, and its chains keep each clock gate's flops
together (``SCAN_ORDER = clock_gate``). A second attempt, chains of delay
buffers that bring every gate's flops to the 90th percentile, left more hold
misses (4,436) and was dropped.

The partitions' own insertion delay (376.5 ps at the slice) is most of the
top's, so their clock pins cannot hang below the top's tree. They now hang on
a trunk of their own from the clock port, with one buffer beside each pin.

The stock global router left the overflow on M3 and M5 over the partitions
and did not remove it in 30 extra iterations:

::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M3        905302   299938     33.13%           117843
   M5        662349   122839     18.55%            45351
   M7        428795    11067      2.58%              360

M7, the only layer that the partition views leave free over them, carried
2.6%. Removing the top's M7 straps changed nothing (163,001 against
163,578), nor did clearing the partition views' obstructions change the
router's resource table. The CUGR router, on the same placement, left a
total wire overflow of 310 in three seconds, and the top now routes with it
(``GLOBAL_ROUTER = cugr``). Its incremental mode falls back to the stock
router, and a second CUGR run in one session stopped with ``[ERROR GRT-0076]
Net u_allocator.g_entry\[0\].gated_clk does not have route guides``, so the
top is legalized after repair and routed globally again at the start of
detailed routing.

On the partitions of this pass (commit 9adf413), the top's clock-tree stage
ends at:

::

   setup_ss wns -68.7 tns -12253.9
   hold_ss wns 8.6 tns 0.0
   hold_ff wns 7.9 tns 0.0
   cells 27089 logic 22948 area 3932

with 5,079 hold buffers (9,374 in the first pass). The worst setup paths are
inside the allocator's result search and from its error flags into the entry
gates' enables. The trunk brings the partitions' clock pins to 267 to 319 ps
against targets of 128 to 174 ps, so their registers sit 100 to 145 ps after
the top's median; a trunk that matches them is still to be built. Global
routing then left 572 of overflow. Its hold repair legalized the whole top on
every pass and had not finished after 30 minutes, so in this pass the top's
global-routing stage repairs slew and capacitance only
(``GLOBAL_ROUTE_REPAIR = 0``), and its timing repair is the clock-tree
stage's.

Detailed routing of the top (CUGR global route again, then the detailed
router on ten threads) took 30 minutes for the initial route, which ended
with 7,092 violations. The optimization passes brought them to 830 and then
527 after about 80 minutes, and the router was in its third pass when this
pass was closed. The top has no routed database, GDS, sign-off run or
flat timing yet. The flat timing script was run once on the partitions' routed
netlists without the top's, and failed as it must (``cannot read file
build/perentie_tbr-base/final.v``, no parasitic annotation report, no hold
figure).

The ECO stage
-------------

A scripted timing ECO on the routed slice (repair on extracted parasitics,
legalization, wires removed from every net of a changed cell, incremental
global route, detailed route) found no setup miss and repaired hold on 844
endpoints, but detailed routing then stopped with ``[ERROR DRT-0206]
checkConnectivity error`` on nets whose wires had been removed. It is not in
the flow; the final stage still reads the detailed route.

Not run or not closed
---------------------

- The top: global routing, GDS, sign-off and flat timing.
- The final drop: placed at every level, not routed.
- The partition grid that meets IR: one run of the slice only.
- The scan shift simulation and the own target checks on the routed
  netlists of this pass.
