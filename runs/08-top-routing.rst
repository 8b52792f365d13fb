First routed top and the partitions on the new grid
===================================================

Runs: ``make final`` and ``make abstract`` for both partitions in the base
revision with the wide M5 grid (flow of commit d5e757b, whose partition stages
are unchanged at 6c5e5b8), ``signoff run`` at both, trial runs of the top's
clock tree and global routing in scratch builds (first on the partition views
of 9adf413, the last ones at 6c5e5b8), then ``make final LEVEL=perentie_tbr``,
``signoff run`` at the top and ``make flat-timing``, all at commit 6c5e5b8 or
later with the same flow inputs. Detailed routing ran on six threads at the
slice, eight at the resolve engine and twelve at the top; every other stage on
four.

Partitions on the new grid
--------------------------

Both partitions were routed again with the wide M5 straps over the SRAMs. The
slice routed clean after four optimization passes, and the resolve engine
after five (16,873 violations after its initial route). Static IR drop now
passes at both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, old grid (3e00d54)
     - Slice, new grid
     - Resolve engine, old grid
     - Resolve engine, new grid
   * - IR drop VDD / VSS
     - 0.94%
     - 0.318% / 0.313%
     - 1.09% / 1.14%
     - 0.263% / 0.207%
   * - Setup WNS at SS
     - -48.9 ps (37 endpoints)
     - -27.5 ps (10)
     - -28.5 ps (55)
     - -19.7 ps (46)
   * - Hold WNS, worst corner
     - +1.9 ps
     - -17.5 ps at FF (108)
     - -6.1 ps at FF
     - -23.8 ps at SS (39)
   * - Port skew
     - 59.9 ps
     - passes
     - 48.0 ps
     - 52.2 ps (70 registers)
   * - Clock slew at TT
     - 76.4 ps (18 pins)
     - 75.1 ps (24 pins)
     - passes
     - passes

Both runs end SIGNOFF OPEN with their figures recorded. The hold misses are
on input ports (``req_data`` at the slice, ``ret_valid`` at the resolve
engine) against a zero minimum input delay at the mean clock arrival. One
cause was found at the top and is shared by the partitions: the clock-tree
stage reads the constraints before the tree exists, so ``at_mean_arrival``
picks its reference register on the placed database, and the stage's repairs
time the ports against a register chosen at random. The top's clock script
now reads its port constraints again once the tree is built. The partitions'
stage does not yet.

The top's clock tree
--------------------

The tree builder gives the top's 162 clock gates one tree and its free
registers (632) another. Its own balancing overshot in the first pass, and
without it the gated registers spread over about 300 ps at SS, because a
gate's subtree is two to five levels deep:

::

   q0.05 621.9  u_allocator.g_result[0].half_index_q[2]
   q0.50 690.3  u_allocator.g_entry[95].density[1]
   q0.95 823.5  held_data[91]
   max   914.2  held_x[1]  (below u_command.u_cmd_gate, five levels)

Hold repair then stopped on paths between early and late branches
(``[WARNING RSZ-0064] Unable to repair all hold checks within margin``, 25
buffers, -80 ps left). The clock script now hangs a chain of delay buffers
ahead of every gate and the free registers' root, and sizes each chain from
the delay that one buffer gave in the pass before, until every branch median
sits within half a buffer of the latest (five passes, 16 ps). A chain behind
the clock port then moves the whole top tree when the partitions' registers
come later than the top's, and one chain ahead of each partition's trunk
buffer brings its registers level with the top's median. The builder's roots
now hang on their own net behind that chain, which took the clock port's
load from three far buffers to two.

On the placement of 9adf413 (scratch builds):

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Setup WNS / TNS at SS
     - Hold buffers
     - Hold after repair
     - Cells
   * - First pass (builder's delay buffers removed)
     - -68.7 / -12,254 ps
     - 5,079
     - met
     - 27,089
   * - Partition chains, ports re-read
     - +0.1 ps
     - 25 (repair stopped)
     - -80.1 ps at FF
     - 25,598
   * - Every gate balanced
     - -67.9 / -1,279 ps (77 endpoints)
     - 2,410
     - met
     - 25,482

Global routing and the west strip
---------------------------------

The global-route stage stopped with ``[ERROR GRT-0232] Routing congestion too
high`` inside ``repair_design``: on routing estimates its changed nets go to
the stock router's incremental pass, which cannot route the top. With CUGR
the stage now repairs on placement estimates, and its report reads them too.
The detailed-routing stage routes globally again with CUGR before it starts.

A map of the global route's guides against each layer's tracks put the
crowding on M3 and M4 in the west strip beside ``u_slice_1`` (x 10 to 30 um,
y 220 to 310 um, up to 0.9 of the raw tracks), where the nets between the
strip and the channels turn. Spreading the top's cells (``PLACE_DENSITY``
0.30 against 0.45) emptied no hot spot and made everything longer. A wider
west strip did better:

.. list-table::
   :header-rows: 1

   * - Trial, partition views of 9adf413
     - CUGR overflow
     - Setup after the tree
     - Hold buffers
   * - West strip 36 um, density 0.45
     - 464
     - -67.9 ps
     - 2,410
   * - West strip 36 um, density 0.30
     - 1,753
     - -228.3 ps
     - 3,465
   * - West strip 44 um, density 0.45
     - 262
     - +0.3 ps
     - 808

The top now has a 44 um west strip (die 200.1 x 389.3 um). Routing signals on
M8 took the overflow to 22 in another trial, but the requirements keep the
top's signals to M7, so it was not taken.

On the partition views of this pass the same top left 1,346 of overflow in
the global-route stage and 1,650 in the detailed-routing stage's own run. The
new partition views block M1 to M6 up to 60.899 um of the slice's 61.02 um
height (59.963 um on the old grid), so each channel that borders a slice's
north edge lost about 0.94 um of its 9.7 um on every layer below M7. The
first congested cell is on M4 at the mouth of the channel between
``u_slice_0`` and ``u_slice_1``.

The routed top
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold SS / FF
     - Other
   * - Clock tree
     - -71.7 / -2,288 ps
     - +7.4 / +8.0 ps
     - 1,012 hold buffers, 25,834 cells; partition pins within 19 ps of
       their targets
   * - Global route (placement estimates)
     - -74.0 / -2,832 ps
     - +0.4 / -0.7 ps
     - CUGR overflow 1,346
   * - Detailed route and extraction (flow report)
     - -186.2 / -3,523 ps
     - -77.5 / -86.0 ps
     - 3 violations left after 64 passes

Detailed routing took about 100 minutes on twelve threads (8,167 violations
after the initial route, then 1,060, 597, and 3 from the 41st pass on), with a
peak of 27 GB. The three markers are M6 spacing where top wires pass the west
edges of ``u_resolve`` and ``u_slice_1``.

Sign-off at the top (``signoff run``, base) passes LVS, equivalence,
crossings, grid, bench, gate-level runs, coverage, mutants and power.
Routing (3 M6 markers), DRC (2,318 markers of M4.W.3 near the mouth of the
channel between ``u_slice_0`` and ``u_slice_1``), slack, clocks, electrical
limits, the shift mode's ring port budgets and IR drop (7.98% on VDD and
10.43% on VSS, worst inside ``u_slice_3``) miss, and each stands in
signoff/pending with its figure. The recorded run ends SIGNOFF FAIL on IR
drop alone, whose pending row was written while it ran; the rest is open.

Two items of the first run were the configuration's: the IR drop's bump sites
had been set for an older, taller die (``power.sources ... lies on no wire of
VDD``) and are now placed on this die's M9 straps, and the two reserved
``tile_tuser`` bits are listed as unread inputs, as the interface
specification (tile stream, command fields) says they are ignored.

The setup misses are inside the top's own logic (the command unit's mesh word
into the load data registers, ingress read pointer into the command decode),
and setup fell by 112 ps between the placement estimates and extraction, so
these paths are longer in the routed layout than the estimates showed. Nothing repairs
timing after the clock-tree stage at the top in this pass.

Flat timing
-----------

``make flat-timing REVISION=base`` read every level's routed netlist and
extracted parasitics:

::

   setup ss wns -265.8 ps tns -5583.6 ps
   hold ss wns -77.5 ps tns -387.1 ps
   hold ff wns -86.0 ps tns -1139.2 ps

It also reported 1,393 unannotated drivers at each corner. Read one by one,
1,383 of them are the tree builder's dummy loads (``clkload*``), which drive
nothing, and two are the unread ``tile_tuser`` bits. The script now counts
only unannotated drivers that have loads, and must find none: both corners
read ``Found 0 unannotated drivers with loads, 1393 without``. The same script
with the resolve engine's parasitics left out read ``Found 46579 unannotated
drivers with loads, 1624 without`` at SS, which fails it.

Own checks on the routed netlists
---------------------------------

``make scan-sim SCAN_NETLIST=final`` shifts through all 22 chains of the
routed netlists and passes (18,871 scan flops, every one on a chain).
``make checks CHECK_STAGE=final`` passes the channels (9.74 um widest), the
SLVT share (block 18.5%) and the round trip (8 cycles). On the routed
databases the slice's utilization reads 54.7% and the resolve engine's 64.0%
against the plan's 52%, and the block has 158,171 cells (4 x 22,726 + 45,567
+ 21,700). The plan and the pending rows give these figures for placement
(49.5%, 54.2% and 129,061 cells), and the routed figures add the clock trees
and the hold and repair buffers. The proof behind the scan-port exceptions
first stopped on the routed top, because it named each partition after its
netlist's file (``final``) and so kept the partitions as cells; it now takes
the module's name from the netlist, and ``make scan-exceptions
SCAN_NETLIST=final`` proves every level on the routed netlists (31, 83 and 72
s for the slice, the resolve engine and the top).

Not run or not closed
---------------------

- The top misses setup, hold, clock slew, port skew, electrical limits, the
  shift mode's ring budgets, routing, DRC and IR drop (7.98% and 10.43%
  against 2.1%) as listed in signoff/pending.
  No timing ECO was run.
- The partitions' clock-tree stage still times its ports against a register
  chosen before the tree.
- The final drop: placed at every level, not routed.
- Utilization on the routed databases (54.7% and 64.0%) against a plan that
  is stated for placement; no check target holds the routed figure.
