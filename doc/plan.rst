Perentie-TBR design plan
========================

Perentie-TBR holds the headset's foveated tile pool and resolves it onto both
3,240 x 3,240 panels. The render back-end writes finished 16 x 16 source tiles
into the pool over a 128-bit stream, each tile at full, half or quarter
density. The resolve engine walks the display, warps every pixel through a
per-eye mesh, samples up to four tiles and blends them, and one pixel per eye
leaves on every beat of a 64-bit stream. The block runs on ``clk`` at 1.08 GHz
(0.925 ns), apart from a small register ring on ``ring_clk``.

What the block shows at its ports and registers, and the exact arithmetic, are
fixed in the Perentie-TBR interface specification. Where this plan and the
specification differ, the specification holds.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 20 24

   * - Level
     - Module
     - Instances
     - Placed cells, base (requirements' estimate)
     - Macros
   * - pool slice
     - ``pool_slice``
     - ``u_slice_0`` to ``u_slice_3``
     - 19,600 each (18,000)
     - 8 x ``fakeregfile_128x64`` (1R1W)
   * - resolve engine
     - ``resolve_engine``
     - ``u_resolve``
     - 34,500 with 2 lanes (21,000 with 4)
     - 2 x ``fakeram_256x64``, 2 x ``fakeram7_64x28`` (single port)
   * - top
     - ``perentie_tbr``
     -
     - 16,500 of its own (10,000)
     - none

Both partitions are hardened once, and the slice abstract is placed four
times. ``BLEND_LANES`` in ``perentie_pkg`` is the sizing parameter (planned 4,
accepted 2 to 4), and it is 2. The cell figures are derived in Sizes and
margins, where the final drop's figures are also given. ``SLICE_LATENCY`` in the
same package sets the round trip. The revision package picks the base or the
final drop, and ``make REVISION=base`` or ``REVISION=final`` builds either one
from the same checkout.

Data flow
---------

Slices by tile parity
~~~~~~~~~~~~~~~~~~~~~

Tile ``(tx, ty)`` lives in slice ``2 (ty & 1) + (tx & 1)``, so the four tiles of
any 2 x 2 neighbourhood sit in four different slices. Each slice has one filter
unit per eye. The samples of one pixel therefore never compete for a slice, and
the crossbar needs no arbitration. For example, a pixel whose footprint covers
tiles (5, 8), (6, 8), (5, 9) and (6, 9) reads slices 1, 0, 3 and 2.

Banks by texel parity
~~~~~~~~~~~~~~~~~~~~~

Inside a slice each eye owns four macros, one per texel parity
``(x & 1, y & 1)``. A 64-bit word holds two RGBA8 texels of the same parity on
one row, ``x`` and ``x + 2``. A 2 x 2 footprint then reads exactly one word
from each of the eye's four banks in one cycle, and a stream beat of four
texels on one row writes one word into each of the two banks of its row parity.
Every write is a whole word, so the macros' write mask is tied high.

The pool and its units
~~~~~~~~~~~~~~~~~~~~~~

A bank has 128 words, and the allocator hands them out in units of 2 words, 64
units per slice and eye. A tile takes 16 units at full density, 4 at half and 1
at quarter, always as the lowest free aligned block. Each eye also has 64
descriptor entries, one per ``(tx mod 8, ty mod 8)``, so 16 of them belong to
each slice. A descriptor is published to the resolve engine only after the
tile's last texel has reached its macro, and a RETIRE frees the block and the
entry once the walker has finished the named display tile.

The top holds the units that see the whole stream.

* The ingress is an input register and skid buffer in the north strip, so
  ``tile_tready`` comes from a flop.
* The pool allocator keeps a free map of 64 units per slice and eye, an
  occupancy bit per descriptor entry, and the eight-entry retire queue with
  the frame tag of each RETIRE.
* The write distribution is a pipelined 128-bit bus shared by the four slices,
  each with its own ``wr_valid``. Beside it runs the 64-bit load path into the
  resolve engine for mesh words, descriptor publish and clear, and frame
  starts.
* The gather crossbar, the ring node with the register file, the reset
  synchronizers and the scan ports complete the top.
* The pixel egress is a six-entry queue in the south strip. Its ready to the
  resolve engine is high while at most three entries are full, which covers
  the three beats in flight through the resolve engine's registered ports and
  its restart. A one-cycle stall on ``pix_tready`` then costs one beat.

A pool slice contains the write swizzle, which steers each beat to its two
banks, and two quad filter units, one per eye. A filter unit takes a request
(slot, density, ``x0``, ``y0``, ``fx``, ``fy``), clamps the footprint into the
tile, forms the four bank addresses, reads the words, selects one texel of
each, widens it (base) or linearizes it (final) to 12 bits a channel, and
filters bilinearly. It returns valid and 48 bits.

The walker
~~~~~~~~~~

The resolve engine visits display tiles in raster order, both eyes in
lockstep, and the 256 pixels of each in raster order. For each display tile it
reads the four mesh corners per eye and interpolates every pixel's source
position. It then finds the pixel's home tile and its x, y and diagonal
neighbours with their weights, looks up their descriptors, and issues one
request per tile whose weight is not zero.

The descriptor macro is single-ported, so each eye keeps the descriptors of a
3 x 3 tile window in flops. The window for the next display tile is read while
the current one runs. A publish writes the macro and any window entry it
matches, so a walker that is waiting on a tile sees it arrive. The 64 valid
bits per eye are flops, cleared by the core reset and by each retire. The mesh
macro holds two vertex rows per eye (row ``v`` in buffer ``v & 1``), which is
204 of its 256 words. The walker tracks which vertices of each buffer are
loaded, for which row and frame. It waits while a descriptor is not valid and
tagged with the tile it needs, or while a mesh corner is missing.

Lanes
~~~~~

Each eye has ``BLEND_LANES`` request lanes. A pixel's tiles take lanes from 0
upwards in the order home, x neighbour, y neighbour, diagonal. A lane is not
tied to a position in the neighbourhood, because each request carries the
slice number of its own tile.

The diagonal's weight is the product of the two neighbour ramps, so a pixel
samples one, two or four tiles and never three. With two or three lanes, a
pixel at a four-tile corner takes two cycles, and three lanes are no faster
than two. The eyes stay in lockstep, so a pixel takes two cycles when either
eye needs it.

Blend
~~~~~

The weights travel down a delay line of the same length as the round trip and
meet the returned samples in a four-input blend per eye. The four weights of a
pixel sum to exactly 65536, and each slice gives the weight of a tap outside
its tile to the nearest tap inside. A flat image therefore stays flat across
every seam. For example, take a white image where a full-density tile meets a
half-density tile at source x = 16. At x = 16.5, away from horizontal tile
edges, the half-density tile is home with 192/256 of the weight and the
full-density tile gets 64/256. Both samples
are white, and the pixel is 1023 in every channel. The formatter rounds each
channel to 10 bits (base) or applies the panel encoding curve (final), and the
egress queue drives the ``pix_`` ports.

Pipeline and round trip
-----------------------

The request register in the resolve engine is cycle 0, and the filtered sample
must be at the blend by cycle 12. The crossbar channels take no pipeline stage,
so each crossing is one flop-to-flop cycle through the top.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Where
     - What
   * - 0
     - resolve
     - Request register, drives the partition port.
   * - 1
     - slice
     - Input register, reached through the top's request mux.
   * - 2
     - slice
     - Bank addresses at the macro, which clocks them in.
   * - 3
     - slice
     - Read data and texel select registered.
   * - 4
     - slice
     - Linearize (a plain register in the base revision).
   * - 5 to 6
     - slice
     - Weight multiply in two stages.
   * - 7
     - slice
     - Sum and output register, drives the partition port.
   * - 8
     - resolve
     - Input register, reached through the top's return mux. Blend.

The round trip is 8 cycles (``SLICE_LATENCY`` = 7 plus the return crossing),
which leaves 4 for timing fixes. ``SLICE_LATENCY`` sets the slice pipeline, the
top's delay of each lane's slice number and the resolve engine's weight delay
line together, and an assertion in the resolve engine holds the round trip at
12 cycles or fewer. Both revisions use the same value. The channels never take
a stage, so any spare cycle that is spent goes into the slice pipeline. A
multiplier never shares a stage with a macro read.

The resolve engine issues only against credits for every sample and pixel in
flight, so a stall on ``pix_tready`` stops the walker and never drops a sample.

Partitions and port groups
--------------------------

Every partition port is registered inside the partition, and partition resets
arrive synchronous to ``clk``. With ``BLEND_LANES`` = 4 the groups are:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Group
     - ``pool_slice``
     - ``resolve_engine``
     - Connects to
   * - ``req_``
     - 74 in
     - 312 out
     - Lanes to slices through the request muxes.
   * - ``ret_``
     - 98 out
     - 392 in
     - Slices to lanes through the return muxes.
   * - ``wr_``
     - 138 in
     -
     - Write distribution from the north strip.
   * - ``load_``
     -
     - 84 in
     - Mesh words, descriptor publish and clear, frame start.
   * - ``cfg_``, ``stat_``
     -
     - 40 in, 4 out
     - Register file in the west strip.
   * - ``pix_``
     -
     - 67 out, 1 in
     - Egress queue in the south strip.
   * - clock, reset, scan
     - 7
     - 11
     - West strip.
   * - total
     - 317
     - 911
     -

Floorplan
---------

Every partition sits in one column, so the crossbar runs vertically. The top
routes over a partition only on M7, which is vertical, and in a single column no
crossbar signal has to cross a partition sideways. All four slices share one
abstract, so a slice's pin for eye ``e``, bit ``b`` sits at the same x in every
copy. The resolve engine's lane pins for that bit sit beside it, and each bit of
the crossbar is a short vertical column of four wires and a 4:1 mux.

From north to south, with 10 um channels between partitions:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size
     - Contents
   * - north strip
     - 12 um
     - Tile stream pins, ingress, allocator, head of the write bus.
   * - ``u_slice_0`` (R0)
     - 155 x 61.02 um
     - Pins on its south edge.
   * - ``u_slice_1`` (R0)
     - 155 x 61.02 um
     - Pins face the resolve engine.
   * - ``u_resolve`` (R0)
     - 155 x 84.24 um
     - Lane pins on the north and south edges.
   * - ``u_slice_2`` (MX)
     - 155 x 61.02 um
     - Pins face the resolve engine.
   * - ``u_slice_3`` (MX)
     - 155 x 61.02 um
     - Pins on its north edge.
   * - south strip
     - 10 um
     - Pixel egress and pixel stream pins.
   * - west strip
     - 44 um wide, full height
     - Clock, reset, scan and ring pins, the clock trunk, and most of the
       top's own logic, where the placer puts it.

The partition outlines were fixed at the RTL freeze from the final drop's
placement at 56% (a goal of the locked limits), and the strips from the top's
own placement: the die is 200.124 x 389.34 um. Five reworked floorplans that
moved the top's units next to the channels they feed routed worse at global
route than this one (record "Top floorplan trials and the M4.W.3 markers"). The tile stream enters on the north edge, the
pixel stream leaves on the south edge, and the ring, clocks, resets and scan
are on the west edge.

The crossbar muxes sit in the two channels that border the resolve engine.
Lanes 0 and 1 of both eyes have their pins on the resolve engine's north edge,
and lanes 2 and 3 on its south edge (with two lanes, one on each edge). The
return mux of a lane sits in the channel beside its pins and takes the four
slices' returns. The request muxes of ``u_slice_0`` and ``u_slice_1`` sit in the
north channel and those of ``u_slice_2`` and ``u_slice_3`` in the south channel.
Data from the far slices and lanes reaches them on M7, over the near slice and
over the resolve engine. The write bus and the load path run down the column on
M7 from the north strip, the ``pix_`` group runs on M7 over the southern slices
to the south strip, and ``cfg_`` and ``stat_`` come along the north channel from
the west strip. The resolve engine's ``load_`` pins are on its north edge,
``pix_`` on its south edge, and clock, reset, scan, ``cfg_`` and ``stat_`` on
its west edge.

Inside a slice the eight macros form one row along the edge away from the pins.
Their LEF pins are all on the left edge, so they stand in facing pairs, MY then
R0, and the filter logic and the hold buffers sit between the two macros of each
pair and below the row. With 2 um halos the two macros of a pair stand 18.5 um
apart, which leaves 14.5 um between their halos, and the backs of neighbouring
pairs are 4 um apart. In ``u_slice_0`` and ``u_slice_1`` the row runs along the
north edge. The MX copies carry it along the south edge, with their pins facing
north. Inside the resolve engine the mesh macros sit at the west end (MY) and the
east end (R0), so that both face inward, and the descriptor macros sit beside
them.

Clocking
--------

The ``clk`` trunk is a binary tree of ``BUFx16f`` buffers 4 um west of the
partitions, every buffer midway between its two children, with its end leaves
at the lowest and highest gaps that hold registers, where the pixel and tile
port registers are. Each region of the top (the west strip, the north and
south strips and each channel) hangs on the nearest trunk leaf: its free
registers get one driver, each group of at most 12 neighbouring clock gates
another, and a clock gate whose registers lie in several regions has a copy in
each. The tree builder runs only below those drivers and gates; regions and
gates are then brought level by short chains of delay buffers. Each
partition's ``clk`` pin gets a chain of its own, so that the partition's mean
register arrival (written with its timing views) comes level with the top's
registers. A flat timing run across all levels is the check.

In scan mode the test clock mux gives the ring node ``clk``. Its ``clk`` input
sits on the top's root net, ahead of the top tree, so it gets a chain of delay
buffers of its own, sized with ``scan_mode`` held at 1 until the ring node's
registers come level with the top's (on the placed top, 10 buffers took them
from 258.8 to 591.7 ps against the top registers' 582.5 ps). In functional
mode the mux passes ``ring_clk`` and the chain carries no clock.

Each partition builds its own tree from its ``clk`` pin, in this order:

* the tree builder, with leaf clusters of at most 12 sinks within 20 um, and
  the SRAMs' clock pins taken off (see below);
* a register that the builder leaves on a net between tree levels, beside
  that level's buffers, moves to the nearest leaf below that net (otherwise it
  is clocked one leaf stage, about 60 ps at SS, before its neighbours);
* below a clock gate the builder draws a small H-tree and ignores the cluster
  limits, so a leaf whose sinks span more than 50 um (half perimeter) is split
  in two, again until every part is within the span, and a leaf buffer that
  stands more than 25 um from its sinks' centre moves there (the builder's
  dummy loads count as sinks); a net between tree levels whose loads span more
  than 100 um is split the same way, so that no leaf buffer sits at the slow
  end of a long trunk net;
* the registers' groups (the free registers, and those behind each clock gate)
  are moved to within half a step of the mean clock arrival of all registers,
  a step being one delay buffer (about 35 ps at SS): the free group takes off
  or adds one of the builder's delay buffers ahead of its tree, and an early
  gated group gets a buffer ahead of its gate. The builder's own balancing had
  left groups up to 120 ps apart, and the port budgets are set against the
  mean;
* after each legalization (here and in the global-routing stage's repair) a
  clock gate more than 5 um from its subtree's root buffer moves beside it:
  the balance measures each group with its root beside the gate, and a root
  pushed 20 um away by later legalization put an ``ICGx1``'s group about
  40 ps late in the slice;
* the port constraints are read again against the built tree, and the scan
  chains are reordered leaf by leaf;
* useful skew: a leaf whose registers capture with negative slack while the
  paths they launch have slack to spare is clocked up to three buffers later.
  Port registers keep their clock;
* setup repair to a 20 ps margin, then hold repair to 15 ps.

The partitions' constraints drive every input, the clock pin too, with a
``BUFx8`` (the top drives the clock pins with a ``BUFx12``), and take the
earliest input 20 ps after the mean arrival, from flat timing at FF of the
routed top. Their views give each data input a 160 ps transition limit,
since the views' constraints are single values at a sharp edge: without it a
top net reached four slices' input hold buffers with 1.55 ns of slew, passed
at the top and failed flat timing by 214 ps. After routing, the repair stage first changes the threshold
flavour of cells on failing paths (RVT, LVT and SLVT share one layout, so the
wires stay). For slew or capacitance misses, a hold miss beyond 5 ps, or a
marker the router left, it repairs on the extracted layout: a net whose
route to a load over the slew limit runs more than 1.5 times the straight
distance (and over 60 um), the mark of a net taken round a partition, first
gets a ``BUFx6f`` repeater at the placeable point nearest the middle of its
route; then slew and
capacitance to a 10% margin, hold on the functional constraints where it
misses (beyond 5 ps at a partition, any miss at the top), then, in a second
session, hold on the scan shift mode's where it misses; hold is repaired to the
level's hold margin (15 ps at a partition, 10 ps at the top). It legalizes the changed cells
with every other cell locked, and routes only the nets on changed cells
again; the other wires stay as routed. It runs seven such rounds, since a
round sizes the buffers it adds on their pin loads alone and routes them
incrementally, and the incremental router takes nets round a partition when
M7 over it is full: on the top's base the first round's 183 hold buffers left
24 slew misses for the second, and the third round's 57 hold buffers on the
egress paths 172 for the fourth. At the top the incremental route takes the
whole of M7 (its adjustment is 0, against 0.25 on the other layers), which
took the sixth round's misses from 12 pins to 2. Setup is not
repaired there; a last stage swaps thresholds on the repaired layout's own
extraction (no routing) where setup or hold still miss.

In the resolve engine each blend lane's 48 return registers are placed before
global placement in the two rows along their return port's edge, at the x of
their ``ret_data`` pin: ``ret_valid`` arrives three quarters into the cycle and
fans out to all 48.

``ring_clk`` reaches only the ring node, through the test clock mux
(``perentie_clock_mux``), which selects ``clk`` while ``scan_mode`` is high. Scan
shift therefore runs at 100 MHz on the core clock pin alone. The ring node and
the core register file talk through a four-phase request and acknowledge
handshake on two-stage synchronizers, and the core reset is synchronized into
``ring_clk``. These crossings are bounded by maximum delays, never cut.

Clock gates are the kit's integrated gate behind ``perentie_clock_gate``. The
synchronized reset forces every gate's enable high, so that gated flops see the
edges that reset them, and the test enable opens the gates during shift.

The SRAMs' clock pins are taken off the tree builder's macro tree, which would
otherwise clock them well ahead of the registers. Once the tree is built, each
SRAM gets a buffer of its own, fed from the net that feeds the leaf buffer
nearest to the SRAM's clock pin, so that it is clocked with the registers
around it. Every macro input has 50 ps of hold, which the hold repair meets
with buffers on the address and data paths.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Grid
     - Fed at
   * - partitions
     - Rails on M1 and M2, straps on M5 (0.216 um, 2.16 um pitch) and M6. M5
       straps cross the macros' M4 supply pins.
     - Supply pins on the M6 straps, a ``VSS``/``VDD`` pair every 4.32 um.
   * - top
     - Its own cells in the strips and channels get the same rails and
       straps. M7 straps (0.544 um, a pair every 10.8 um, 12% of the M7
       tracks) cross the partitions' M6 pins with a via array at every
       crossing, and one pair straddles the partitions' centre line. M8 and
       M9 are 2.0 um wide at pitches of 6.0 um and 6.25 um a rail.
     - 28 bump sites a rail on a 50 um pitch in four columns, ``VSS``
       mirrored from ``VDD`` about the die's middle (``flow/bump_sites.py``).
       A 16 um pad feeds the two M9 straps under it.

The static IR-drop limit of 2.5% per rail is split into 0.4% inside each
partition and 2.1% for the top, since the drops add. The bump pitch is an
assumption that the integration notes hand to the SoC. Power for the drop
assumes 1.6 mW for each 1R1W macro and 0.9 mW for each single-port macro.

Scan
----

There are 16 chains, each on its own ``scan_in`` and ``scan_out`` pin: two in each
slice, four in the resolve engine, three in the top's core logic and one in the
ring node. The flow swaps flops for scan flops after the floorplan and stitches
the chains by location after global placement, and the RTL carries the scan
ports with ``scan_out`` tied low. ASAP7's scan flop has only an inverted output,
so a chain may invert. It also has no asynchronous reset, so every flop uses a
synchronous reset except the reset synchronizers, which stay off the chains. No
chain crosses from one functional clock domain to the other, and none ends on a
synchronizer's first stage. The ring chain shifts on ``clk`` through the test
clock mux.

Each chain ends on a flop that the reset sets: after synthesis,
``flow/reset_xlock.py`` simulates the mapped netlist in three values with the
reset held until it settles and lists the flops that are then known; the
stitcher moves the last such flop of each chain (a register with a synchronous
reset on ``rst_n``) to its end, a chain without one takes the nearest from a
chain with two or more, and the reordering after the clock tree keeps it there.
Such a flop is known from reset on, but its next state may read registers
without reset: the top's chain 13 ends on ``retire_hit``, which compares the
retire fields with the resident tags, and the four-state run read it unknown
between the first allocation and the first retire. A one-off structural
search on the base's mapped netlists (not part of the flow), for registers
known after reset whose next state and clock enable read only such registers
and ports, found 3 of the resolve engine's 7,285 flops, fewer than its four
chains, and 18 of the top's 5,578, most of them in the ring node and the reset
synchronizers. So the top, which has ``scan_mode``, gates its own four scan outputs with it
before global routing (``flow/perentie_tbr_global_route.tcl``), which holds
them low outside test mode as the RTL does, and leaves the shifted data and
polarity unchanged.

The same pass keeps the synchronous resets visible to a four-state simulation.
Mapping may fold a toggle's synchronous reset into its next-state logic as
``(QN | A) & !(QN & E)``: 0 in silicon while the reset holds, but unknown in
simulation while ``QN`` is unknown, so the flop never leaves X. Where a flop
from a synchronous-reset register is still unknown once the reset has settled,
the pass proves, by case splits on a three-valued evaluation of the flop's data
cone, that a reset input at its held value forces the data input to the reset
value whatever the cone's other inputs are, and then puts a gate with that
input in front of the data pin. The gate changes no function, so equivalence
holds. On the final drop it gates five resolve-engine flops (both eyes'
``bank_generation[1:0]`` and eye 0's ``claim_parity``), on the base four (eye
1's ``bank_generation[1]`` is not stuck there), and none in the slices or the
top's final drop.

Sizes and margins
-----------------

All figures here are first-cut estimates unless they are counted from a port
list or read from a LEF, or measured in a run named beside them. The table at
the end lists the estimates that measured figures replace.

Cells per level
~~~~~~~~~~~~~~~

A cell count here is the number of standard cells in a level's database,
without taps, fill and decap. The plan's figure for each level is its count at
detailed placement, before the clock tree, and the project's target check holds
every level within 10% of it at both revisions.

The requirements estimate the block at about 103,000 placed cells on the base
revision: 18,000 a slice, 21,000 for the resolve engine with four lanes and
10,000 of the top's own. Our first cut added 8% for the final drop, which gave
111,200. The frozen RTL comes out well above both, so the figures below are
derived from it rather than from the estimate.

A level's placed count is its synthesized count plus what the flow adds up to
placement. The scan stage swaps flops for scan flops in place and adds no cell.
Placement puts a buffer on every port and repairs slew, capacitance and long
wires. At the resolve engine and the top the placer's timing-driven mode also
replaces about 2,200 and 1,300 of the synthesized buffers with its own, so those
two levels grow by little. The slice places without that mode, and its repair
adds about 1,300 buffers.

.. list-table:: Placed cells per level
   :header-rows: 1
   :widths: 18 18 20 24 20

   * - Level
     - Requirements' estimate
     - Synthesized, base / final
     - Added up to placement, base / final
     - Plan, placed, base / final
   * - slice (each)
     - 18,000
     - 17,924 / 20,922
     - 1,630 / 1,723 (9.1% / 8.2%)
     - 19,600 / 22,600
   * - resolve engine
     - 21,000 (four lanes)
     - 34,367 / 35,962
     - 136 / 303 (0.4% / 0.8%)
     - 34,500 / 36,300
   * - top (own cells)
     - 10,000
     - 16,061 / 16,087
     - 401 / 325 (2.5% / 2.0%)
     - 16,500 / 16,400
   * - block
     - 103,000 / 111,200
     - 122,124 / 135,737
     -
     - 129,400 / 143,100

The synthesized counts are ``make cells`` on the frozen RTL (commit af18346)
with ``BLEND_LANES`` = 2. The growth is measured on the placed databases of the
flow of commit 6c5e5b8 (base) and of commit 9adf413 (final drop), which hold
129,181 and 143,257 cells. The plan's figures are those counts rounded to the
hundred. The placement of commit 9adf413 gave 129,061 on the base. The
partition grid that came after it moved the slice by 40 cells, and the top's
floorplan of 6c5e5b8 moved the top by 39.

The synthesized counts follow from the units that the cell-count record
("Where the cells go") measured with the hierarchy kept, which costs 6 to 9%:

* A slice spends 86% of its cells on its eight filter channels, about 2,050
  each, because each channel has two 13 x 9 row products and a 21 x 9 column
  product that are exact to the bit. The two filter units' own logic takes
  about 1,020 each. The synthesized slice is therefore already the
  requirements' 18,000, and the placed count can only be above it. The final
  drop adds 2,998 synthesized cells to the slice (17% rather than 8%), nearly
  all of them in its 24 texel decoders of about 113 cells each (first-synthesis
  record).
* The resolve engine holds 16 blend lerps at two lanes (about 990 cells each
  before the radix-4 rework took 5,337 out of them), four axis interpolators of
  about 1,860 and two descriptor windows of about 2,110, with 7,229 flops in
  all. Two lanes synthesize to 34,367, well above the 21,000 estimated for four.
* The top's own count is led by the pool allocator (8,291, with its 128-entry
  resident table in flops) and the retire unit (2,013).

``BLEND_LANES`` was set to 2, its floor, after the first synthesis, and
placement confirmed it. Two lanes give 0.911 on the workload run.

After placement, the clock-tree stage adds the tree and the hold buffers, and
the clock-tree, global-routing and repair stages repair setup, slew and
capacitance again. We measured that growth on the routed databases that
sign-off judged: the slices of the flows of bce9cc7 (base) and d6fbe87 (final
drop), the resolve engine of 075a48e (both revisions, the final drop with the
repair stage of 543a197), and the top of 69e319c with seven repair rounds
(238a797), base and final drop. Cells added after placement are sorted by
name, and a few placed buffers are removed by repair. The growth is given for
information only and is not held by the check.

.. list-table:: Growth after placement
   :header-rows: 1
   :widths: 16 12 12 12 12 12 10 14

   * - Level, revision
     - Placed
     - Clock tree
     - Hold buffers
     - Other repair
     - Routed
     - Growth
     - Routed, other revision
   * - slice (each), base
     - 19,554
     - 299
     - 2,168
     - 418
     - 22,392
     - 14.5%
     - 25,254 final (+11.4%)
   * - resolve engine, base
     - 34,627
     - 1,611
     - 2,724
     - 297
     - 39,258
     - 13.4%
     - 40,768 final (+12.9%)
   * - top (own cells), base
     - 17,145
     - 3,308
     - 2,428
     - 673
     - 23,468
     - 36.9%
     - 23,393 final (+36.6%)
   * - block, base
     - 129,988
     -
     -
     -
     - 152,294
     - 17.2%
     - 165,177 final (+14.8%, from 143,897 placed)

The first cut expected about five hold buffers on each SRAM input, 3,200 a
slice and 1,100 at the resolve engine. The slice needs fewer, and the resolve
engine about two and a half times as many. The top's tree also carries the
delay buffers that balance its clock gates against its registers.

The plan's figures stand about 26,000 cells (26%) above the requirements'
estimate on the base and about 32,000 (29%) above it on the final drop. This
difference will not go away under the present requirements. ``BLEND_LANES`` is
already at its floor, the filter arithmetic is fixed to the bit by the
interface specification, and the requirements ask for two quad filter units in
every slice. Of the savings that the cell-count record measured, the ones that
keep the function and the timing (radix-4 blend lerps, no timing-driven
buffering in the slice, the SRAM write mask driven by the write enable) are in
the frozen RTL and flow already. Choosing adder architectures by timing alone
would save about 5,600 synthesized cells more, but it left the resolve
engine's netlist 22 to 91 ps short, and about 20,000 would remain. The rest can
be removed only by a change to the requirements, for example one filter unit
per lane. The cell-count record puts that at about 35,000 cells saved, but it
changes the partition ports and widens the crossbar return from 192 to 512
wires. Until the requirements change, the estimate stays beside the plan's
figures here and in the README.

Macro areas
~~~~~~~~~~~

From the LEF sizes in the ASAP7 platform:

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 20 20

   * - Macro
     - Size (um)
     - Area (um2)
     - Per partition
     - Block
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.9
     - 8 = 2,247 um2
     - 32 = 8,989 um2
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.2
     - 2 = 1,404 um2
     - 1,404 um2
   * - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 87.8
     - 2 = 176 um2
     - 176 um2

The macros take 10,569 um2, 19% of the first-cut die. The flow keeps a 2 um
halo round each macro, except on a side that touches the core edge, and a
1.08 um margin inside each outline. A slice's macros and halos then cover
3,378 um2 and the resolve engine's 2,020 um2.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area over the core less the macros and their
halos. With the macros counted, an 8% growth in cells would move it by only two
points, and 56% on the final drop and about 52% on the base could not both
hold. The first cut below read the level estimates as 12,900 synthesized cells
a slice and 17,300 at the resolve engine (base), or 14,400 and 18,200 with the
final drop. Cell area is about 0.12 um2 a synthesized cell, grown by 15%, plus
about 0.07 um2 a hold buffer (``HB1xp67`` is 0.058 um2 and ``BUFx2`` 0.073 um2),
with five hold buffers on each driven SRAM input (640 at a slice and 220 at the
resolve engine).

The column width comes from the crossbar pins rather than from area. Each eye
has 86 crossbar bits at a slice (request valid, 36 request bits, return valid,
48 return bits), and each bit takes three 0.288 um pin slots, the slice's pin in
the middle and the resolve engine's lane pins either side. Two eyes need
148.6 um, which sets the 155 um column. The slices' ``wr_`` pins use the free
side slots.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Slice
     - Resolve engine
   * - cell area, base / final
     - 2,000 / 2,216 um2
     - 2,465 / 2,585 um2
   * - free area for 56% on the final drop
     - 3,957 um2
     - 4,616 um2
   * - plus macros and halos
     - 7,335 um2 of core
     - 6,636 um2 of core
   * - core height at 152.8 um
     - 48.0 um
     - 43.4 um, but the mesh macros and one halo need 44 um
   * - outline
     - 155 x 50.2 um
     - 155 x 46.2 um
   * - utilization there, base / final
     - 51% / 56%
     - 52% / 55%
   * - utilization in the first-cut outline, base / final
     - 46% / 50% (155 x 53)
     - 49% / 52% (155 x 48)

The first-cut outlines therefore hold the estimates with 11% (slice) and 8%
(resolve engine) more cell area to spare at 56%, and we use them for the first
full pass. At RTL freeze the outlines are set from the placed area of that pass,
so that the final drop sits at 56%. If the estimates hold, the die then shrinks
from 322 to about 309 um in height.

Note that the first-cut outlines came from reading the level estimates as
synthesized counts and from the macros' area without halos. Read that way, a
slice places (18,000 x 1.15 + 3,200) x 0.12 = 2,868 um2 of cells and the resolve
engine 3,030 um2, which is 65% and 61% in the first-cut outlines. The first
synthesis count settles this, and ``BLEND_LANES`` and the outlines
follow from it.

Utilization is measured on the placed database, after detailed placement and
before the clock tree. The tree, the hold buffers and the repair after it add
11 to 15% to a partition's cells (Cells per level), so a routed figure mostly
shows how much hold repair a partition needed. The routed figures are given
beside the placed ones for information only.

.. list-table:: Utilization in the outlines fixed at RTL freeze
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Partition
     - Outline
     - Final drop, placed
     - Final drop, routed
     - Base, placed
     - Base, routed
   * - ``pool_slice``
     - 155 x 61.02 um
     - 56.0%
     - 60.2%
     - 49.6%
     - 54.2%
   * - ``resolve_engine``
     - 155 x 84.24 um
     - 56.0%
     - 61.2%
     - 54.3%
     - 59.5%

The figures are the utilization check's (standard-cell area over the core less
the macros and their halos) on the placed and routed databases that sign-off
judged: the slice of the flows of d6fbe87 (final drop) and bce9cc7 (base), and
the resolve engine of 075a48e in both revisions.

The outlines were fixed from the final drop's placement so that it sits at
56%, and 56% on the final drop stays the target. The base then lands at 56%
divided by the partition's own growth into the final drop. That growth is 13%
of placed cell area at the slice, where the linearization sits, and only 3.5%
at the resolve engine, which gains just the formatter's encoders. The slice's
base therefore sits at 49.6% and the resolve engine's at 54.3%, 2 points above
the requirements' "about 52%". An outline that put the resolve engine's base at
52% would leave its final drop near 54%, below the 56% that the final revision
must hold, so we keep the outline.

Crossbar wires and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the partition ports with ``BLEND_LANES`` = 4, the crossbar carries
704 signals at the resolve engine (312 request, 392 return) and 688 at the four
slices. The write path is 137 shared wires plus one ``wr_valid`` per slice.

A 10 um channel holds about 208 M4 tracks and 156 M6 tracks, far fewer than the
crossbar's 704 signals, so the crossbar cannot run along a channel. In the
column it crosses the channels instead, and runs over the partitions on M7,
whose 0.064 um pitch gives 2,421 tracks across the 155 um column. The widest
cross-section is over the resolve engine:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Over
     - Wires on M7
     - Count
   * - ``u_slice_0``
     - write bus to three slices, load path
     - 224
   * - ``u_slice_1``
     - ``u_slice_0``'s requests and returns, write bus, load path
     - 395
   * - ``u_resolve``
     - returns of all four slices, requests of the far lanes, write bus
     - 843
   * - ``u_slice_2``
     - ``u_slice_3``'s requests and returns, write bus, ``pix_``
     - 378
   * - ``u_slice_3``
     - ``pix_``
     - 68

The 843 wires use 35% of the M7 tracks, which leaves room for the via stacks of
the power grid. Each border channel holds 344 one-hot 4:1 muxes (two lanes of
two eyes at 49 return bits, two slices of two eyes at 37 request bits) at about
0.3 um2 each, which is about 100 um2 of the channel's 1,550 um2. The 112 flops
that delay the lanes' slice numbers sit beside the return muxes. The channel
width is therefore set by pin access and via stacks rather than by cells, and
10 um holds 37 cell rows. The longest crossbar wire is about 125 um of M7, about
11 ps of distributed RC with the platform's M7 values (12.5 ohm/um,
0.147 fF/um).

Pool capacity
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 28 28

   * - Density
     - Words per bank
     - Units
     - Tiles per slice and eye
     - Tiles per eye (4 slices)
   * - full
     - 32
     - 16
     - 4
     - 16
   * - half
     - 8
     - 4
     - 16
     - 64
   * - quarter
     - 2
     - 1
     - 16 (64 units, but 16 entries)
     - 64

A source row has 203 tiles and the pool holds 16 full-density tiles per eye, so
a tile lives only for the display row that fetched it. The back-end sends it
again for each display row that samples it and retires it within that row.

Stream load and pixel rate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The panels need 3,240 x 3,240 pixels at 90 Hz, which is 0.875 of the 1.08 GHz
clock. The walker emits whole display tiles, 3,248 x 3,248 pixels, so the pixel
port needs 0.879 beats a cycle. The target on the testbench's foveated frame is
at least 0.9.

In a full-density fovea a display tile straddles two source tile rows, so each
step to the right brings one new tile column, two tiles per eye. That is
2 eyes x 2 tiles x 64 beats = 256 beats for 256 pixels, which fills the stream.
Each display tile also needs about one RETIRE beat (four tiles a beat) and half a
MESH beat (51 beats per eye per vertex row). The fovea therefore runs at
256 / 257.5 = 0.994 at best. At a row turn the first tiles of the new row share
descriptor entries with the last tiles of the old one, and a poor order of that
group in the stream costs up to about 256 cycles a row, which gives 0.989. We
carry 0.98 for the fovea. Where a display pixel covers more than one source
pixel, the load grows in proportion and the rate falls with it. Half and quarter
density load the stream by only 0.25 and 0.06.

With four lanes the frame therefore runs at 0.98 or better before output
stalls. The workload run holds ``pix_tready`` low one cycle in 20, and with the
six-entry egress queue each such cycle costs one beat, so that run is
capped at 0.95. Where both limits act, it should show about 0.93 to 0.95.

With two lanes, pixels at a four-tile corner take two cycles. At a display to
source scale of one, that is (s/16)\ :sup:`2` of the pixels per eye, with ``s``
the texel size in source pixels, and up to about twice that when the eyes'
corners do not coincide:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Density
     - Corner pixels per eye
     - Rate with two lanes
   * - full
     - 0.4%
     - 0.99 to 1.0
   * - half
     - 1.6%
     - 0.97 to 0.98
   * - quarter
     - 6.3%
     - 0.89 to 0.94

A frame that is mostly quarter density can therefore miss 0.9 with two lanes
even before output stalls, so we keep four lanes unless the workload run shows
0.9 with two.

Every rate in this section is derived at a display to source scale of one.
The pixel rate off that scale is not specified.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Budget
   * - period
     - 925 ps in ``func``, 10 ns in ``shift``, ``ring_clk`` 10 ns
   * - uncertainty
     - 25 ps setup, 8 ps hold
   * - OCV
     - 5% early and late on cells and nets, about 45 ps on a full-cycle
       path, plus 5% of the clock insertion that is not common to launch and
       capture
   * - crossbar cycle
     - 231 ps source partition, 463 ps top, 231 ps sink partition
   * - partition port delays
     - 694 ps in and out (75% of the period); ``scan_en``, which has no
       register, 5 ns in shift (half the period: the SoC's 2 ns and the
       top's distribution)
   * - tile stream
     - 415 ps in and ``tile_tready`` out, leaving 510 ps inside
   * - pixel stream
     - 370 ps out and ``pix_tready`` in, leaving 555 ps inside
   * - ring
     - 5 ns in and out of a 10 ns ``ring_clk`` period
   * - scan
     - 2 ns in and out of the 10 ns shift period

Each level carries the uncertainty and the derates in its own constraints. The
top's 463 ps on a crossing covers the skew between two partitions, the M7 wire,
a repeater at each end and the two gate levels of the mux. At ASAP7's SS corner a
stage holds 12 to 15 simple levels, about 65 ps each, so four or five levels
leave the top roughly 140 to 200 ps for skew and margin.

IR drop
~~~~~~~

The limit is 2.5% per rail, 17.5 mV of the typical corner's 0.7 V. A partition
fed at its M6 straps drops about 0.2% on ASAP7, so 0.4% (2.8 mV) leaves it twice
that. The top carries the whole block's current down from M9. The macros alone
take 54.8 mW (32 x 1.6 mW plus 4 x 0.9 mW), 78 mA at 0.7 V, or 0.98 W/mm2 over
the 0.056 mm2 first-cut die, and the logic adds its share from the workload
run. The sign-off command's notes for ASAP7 report, at 1.6 W/mm2 with each
rail's bumps 50 um apart, 2.7% of drop with one source point a bump and 1.3%
with source points over a 16 um pad on the straps. Our macros alone reach
1 W/mm2 before any logic, so the top gets the larger share, 2.1% (14.7 mV), and
its sources are modelled as pads from the first grid run.

Estimates and measured figures
------------------------------

The first-cut column holds the estimates above. The measured column is filled
from the runs, and the figures that rest on the abstract SRAM models stay marked
as estimates. Cell counts and utilization are from the placed databases of the
flow of commit 6c5e5b8 (base) and of commit 9adf413 (final drop), and the hold
buffers from the routed base of 6c5e5b8.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - First cut
     - Measured
   * - placed cells, slice (base / final)
     - 18,000 / 19,800
     - 19,554 / 22,645
   * - placed cells, resolve engine (base / final)
     - 21,000 / 22,000
     - 34,503 / 36,265 with 2 lanes
   * - placed cells, top
     - 10,000
     - 16,462 / 16,412
   * - placed cells, block (base / final)
     - 103,000 / 111,200
     - 129,181 / 143,257
   * - growth from synthesis to placement
     - 15%
     - slice 9.1%, resolve engine 0.4%, top 2.5% (base), then 16% to 32%
       through the tree and routing
   * - hold buffers, slice / resolve engine
     - 3,200 / 1,100
     - 2,376 / 9,073
   * - SRAM clock offset ``d``
     - from analysis
     -
   * - outline, slice / resolve engine
     - 155 x 53 / 155 x 48 um
     -
   * - utilization in the first-cut outlines, slice / resolve engine
     - 50% / 52% on the final drop
     -
   * - outline at RTL freeze, slice / resolve engine
     - 155 x 50.2 / 155 x 46.2 um
     - 155 x 61.02 / 155 x 84.24 um
   * - utilization at freeze, slice (base / final)
     - 51% / 56%
     - 49.6% / 56.0%
   * - utilization at freeze, resolve engine (base / final)
     - 52% / 55%
     - 54.2% / 56.1%
   * - partition clock insertion delay
     - not estimated
     -
   * - M7 use over the resolve engine
     - 35%
     -
   * - fovea pixel rate
     - 0.98
     -
   * - workload pixel rate
     - 0.93 to 0.95
     -
   * - IR drop, partition / top
     - about 0.2% / 1.3% to 2.7%
     -
   * - macro power
     - 54.8 mW (assumed)
     -
   * - block power on the workload
     - not estimated
     -
