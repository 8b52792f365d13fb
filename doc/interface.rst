Perentie-TBR interface specification
====================================

Perentie-TBR keeps a pool of rendered 16 x 16 source tiles for both eyes and
resolves them onto the display grid. Tiles, warp-mesh vertices and retire
commands arrive on one 128-bit AXI4-Stream. One pixel per eye leaves on every
beat of a 64-bit AXI4-Stream. Configuration and status are reached over an
8-bit register ring on its own clock.

This document gives everything that can be seen at the block's ports and
registers, and the partition ports used at integration. Numbers are decimal
unless written in hexadecimal (``0x``). Fixed-point values are given as
integers with their unit, for example "1/256 pixel".

Top-level ports
---------------

All stream ports are synchronous to ``clk``. Ring ports are synchronous to
``ring_clk``. Outputs are driven from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.08 GHz (period 0.925 ns). Also the scan shift clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous assertion.
   * - ``tile_tvalid``
     - in
     - 1
     - Tile stream beat valid.
   * - ``tile_tready``
     - out
     - 1
     - Tile stream ready.
   * - ``tile_tdata``
     - in
     - 128
     - Beat payload, see `Tile stream`_.
   * - ``tile_tuser``
     - in
     - 24
     - Command fields, see `Tile stream`_.
   * - ``tile_tlast``
     - in
     - 1
     - Last beat of a command.
   * - ``pix_tvalid``
     - out
     - 1
     - Pixel beat valid.
   * - ``pix_tready``
     - in
     - 1
     - Pixel stream ready.
   * - ``pix_tdata``
     - out
     - 64
     - Left eye in bits 31:0, right eye in bits 63:32, see `Pixel stream`_.
   * - ``pix_tuser``
     - out
     - 1
     - Start of frame, set on the first beat of each frame.
   * - ``pix_tlast``
     - out
     - 1
     - Set on the last beat of each display tile.
   * - ``ring_in_data``
     - in
     - 8
     - Ring byte from the previous node.
   * - ``ring_in_valid``
     - in
     - 1
     - Ring byte valid.
   * - ``ring_out_data``
     - out
     - 8
     - Ring byte to the next node.
   * - ``ring_out_valid``
     - out
     - 1
     - Ring byte valid.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Held low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be low while ``scan_mode`` is low: it opens
       every clock gate, and the stream stalls or a frame hangs.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Clocks and resets
-----------------

``clk`` runs the whole block except the ring node, which runs on ``ring_clk``.
While ``scan_mode`` is high the ring node is clocked from ``clk`` through a test
clock mux, so scan shift needs only ``clk``.

``clk`` must run while ``rst_n`` is low, and ``ring_clk`` while
``ring_rst_n`` is low. ``ring_clk`` may stop between accesses, since the core
does not depend on it. Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The released core reset reaches the partitions
as a synchronous reset. While ``scan_mode`` is high both synchronizers are
bypassed and the reset pins act directly.

Core reset (``rst_n`` low) alone:

* ``tile_tready`` and ``pix_tvalid`` fall on the first rising edge of
  ``clk`` after ``rst_n`` falls. A tile beat transferred on that edge is
  discarded, and a pixel beat transferred on it is valid. ``tile_tready``
  stays low for the two cycles of the synchronizer after release, so the
  first beat can be transferred on the fourth rising edge after ``rst_n``
  rises. No beat is accepted while the logic behind the port is in reset.
* Every pool slot, descriptor entry, retire-queue entry and mesh row is
  emptied. The walker returns to idle and the frame counters to zero.
* ``pix_tvalid`` is low during reset. Pixels in flight are discarded.
* The status register's error bits are cleared.
* The configuration registers return to their reset values, so they must
  be written again before the next FRAME. A FRAME taken earlier uses the
  reset values.
* After release the ingress discards every beat until the first beat of a
  FRAME command. Discarded beats are not checked and raise no error. The render back-end is not reset with the core, so the
  block resumes at the next frame boundary.
* A ring access to a core register while the core reset is seen in the ring
  domain is answered by the ring node with status NOT_READY. An access is
  answered NOT_READY if the ring domain sees the core reset between the
  arrival of its fourth byte and the departure of its response header. An access
  answered OK was carried out once, and a core reset after it clears what it
  wrote. The core acts only on a request that rises after its reset has
  ended.

Ring reset (``ring_rst_n`` low) alone:

* The ring node drops any packet it is receiving or forwarding and drives
  ``ring_out_valid`` low until two ``ring_clk`` cycles after release. It
  ignores ``ring_in`` on the first two ``ring_clk`` edges after release and
  samples it from the third. ``ring_in_valid`` must be low on the second edge
  after release, or the node forwards the bytes that follow without framing
  them.
* An access in progress to a core register is abandoned. If the core has
  already carried out a write, the write stands. No response is sent.
* The core domain carries on. Tile and pixel traffic are not affected.

Tile stream
-----------

A beat is transferred when ``tile_tvalid`` and ``tile_tready`` are both high.
While ``tile_tvalid`` is low, ``tile_tdata``, ``tile_tuser`` and ``tile_tlast``
may take any value, unknown included. Every check and wait below acts on a
beat behind a two-entry input buffer, so the port takes a beat that waits or
raises an error and up to two beats behind it. Every beat carries its command
in ``tile_tuser``:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 TILE, 1 MESH, 2 RETIRE, 3 FRAME.
   * - 2
     - ``first``
     - Set on the first beat of a command and on no other beat.
   * - 3
     - ``eye``
     - 0 left, 1 right. Ignored by RETIRE and FRAME.
   * - 11:4
     - ``x``
     - TILE: tile column ``tx``. MESH: vertex column. RETIRE: display tile
       column.
   * - 19:12
     - ``y``
     - TILE: tile row ``ty``. MESH: vertex row. RETIRE: display tile row.
   * - 21:20
     - ``density``
     - TILE only: 0 full, 1 half, 2 quarter. 3 is a framing error.
   * - 23:22
     - reserved
     - Send as zero, ignored.

All beats of one command carry the same fields apart from ``first``. The
fields of later beats are ignored.
``tile_tlast`` must be set on the last beat of each command and on no other.

Texel format
~~~~~~~~~~~~

A texel is RGBA8 in 32 bits: R in bits 7:0, G in 15:8, B in 23:16 and A in
31:24, sRGB encoded in R, G and B. A tile covers 16 x 16 source pixels. At
density ``k`` (0 full, 1 half, 2 quarter) a texel covers ``s = 2^k`` source
pixels on each side and the tile holds ``W x W`` texels with ``W = 16 >> k``.
Texel ``(i, j)`` of tile ``(tx, ty)`` has its centre at source pixel
``(16 tx + s (i + 0.5), 16 ty + s (j + 0.5))``.

TILE
~~~~

A TILE sends the tile's texels in raster order, four texels a beat, so it has
``W * W / 4`` beats: 64 at full density, 16 at half and 4 at quarter. Beat
``b`` carries row ``j = b / (W/4)`` and texels ``i = 4 (b mod (W/4)) + n`` for
``n`` = 0 to 3, with texel ``n`` in ``tile_tdata[32n+31:32n]``.

The tile goes to slice ``2 (ty & 1) + (tx & 1)`` and to descriptor entry
``8 (ty mod 8) + (tx mod 8)`` of its eye. The allocator takes the lowest free
aligned block of the tile's size (16 units at full, 4 at half and 1 at
quarter density) from the slice's 64 units for that eye. The first beat waits
until both the descriptor entry and such a block are free. Later beats of the
tile do not wait for allocation.

The descriptor (density, slot, tag ``(tx, ty)``) is published to the resolve
engine only after the tile's last texel has been written into its macro. From
then on the walker may sample the tile. A TILE for an entry that holds a
tile, whether the same tile or another, waits until that tile is retired.

MESH
~~~~

A MESH is one beat of four vertices of one eye's warp mesh: vertex row ``y``
and vertex columns ``x`` to ``x + 3``, where ``x`` is a multiple of 4. Vertex
``x + n`` is in ``tile_tdata[32n+31:32n]``: source x in bits 15:0 and source
y in bits 31:16, each unsigned in 1/16 pixel. The mesh has one vertex for
each display tile corner, ``DST_TILES_X + 1`` columns by ``DST_TILES_Y + 1``
rows. Vertices past the last column are ignored, and a MESH word whose first
vertex lies past the last column is not loaded. A beat wholly past the last
column need not be sent. If it is sent, it goes with the other beats of its
row.

The resolve engine keeps two vertex rows per eye, row ``v`` in buffer
``v & 1``, so a beat of row ``v`` overwrites row ``v - 2``. The beats of one
vertex row must come in column order, from column 0, after the FRAME of their
frame. The ingress holds a beat until the vertices it overwrites are no
longer needed:

* a beat of row ``v >= 2`` and columns ``x`` to ``x + 3`` waits until the
  walker has finished display tile ``(min(x + 3, DST_TILES_X - 1), v - 2)``
  of the beat's frame;
* a beat of row 0 or 1 waits until the walker has started the beat's frame.

A beat must come in the group that rule 1 of `A well-formed stream`_ gives
it. An earlier beat waits on a display tile whose TILEs are behind it, and
the stream deadlocks. The walker tracks which vertices of each buffer are
loaded, for which row and frame, and waits until the four corners of a
display tile are present, so a late beat never gives a wrong pixel, but it
can deadlock the stream when a TILE ahead of it waits for a block that is
freed after a display tile that needs its vertices. A good place for the beat of columns ``x`` to ``x + 3`` is
with the display tile that follows ``(min(x + 3, DST_TILES_X - 1), v - 2)``
in walker order. Rows 0 and 1 belong to the group of display tile 0, ahead of
its RETIREs or behind at most eight RETIRE beats. From row 2 on, the latest
legal place is before the TILEs of the first display tile that needs the
beat's vertices. A later beat can leave the ingress waiting on allocation
while the walker waits on the vertex, which raises the deadlock error.

For each eye, the first beat of a vertex row must have ``x = 0`` and every
later beat of that row the next ``x``. A beat out of this order raises the
framing error, and so does a row sent again from column 0. A row past ``DST_TILES_Y`` gives undefined pixels.

RETIRE
~~~~~~

A RETIRE is one beat. ``x`` and ``y`` name a display tile. Its payload names
up to four tiles, tile ``n`` in ``tile_tdata[32n+31:32n]``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 7:0
     - Tile column ``tx``.
   * - 15:8
     - Tile row ``ty``.
   * - 16
     - Eye.
   * - 30:17
     - Reserved, zero.
   * - 31
     - Tile field valid.

RETIREs are carried out in stream order. Each named tile is freed once the
walker has finished that display tile of the same frame, with all its samples returned. Freeing clears the descriptor's
valid bit first. The block and the descriptor entry return to the allocator
only once the clear has reached the resolve engine's valid bits, so a request
issued on the old descriptor reads the pool before any write into the reused
block.

A RETIRE carries the sequence number of the most recent FRAME (FRAMEs
accepted since reset, modulo 4). The head of the retire queue is compared with
the walker's count of started frames, modulo 4. A difference of 0 frees it
once the walker has finished its display tile, 1 or 2 frees it at once, and 3
(the next frame) holds it. The retire queue holds eight RETIREs and stalls
the stream when full. A named tile is resident from the acceptance of its
TILE's first beat until it is freed. The head of the queue waits while a
tile it names is resident but not yet published. A named tile that is not
resident is ignored.

A RETIRE whose display tile lies outside the frame (``x >= DST_TILES_X`` or
``y >= DST_TILES_Y``) raises the retire error.

FRAME
~~~~~

A FRAME is one beat, with its payload ignored. It starts a frame: it must
precede all the frame's MESH, TILE and RETIRE commands. The walker starts the
frame once it has finished the previous one, after its last done. The stream may run at most one
frame ahead of the walker: a FRAME beat waits while an earlier FRAME has not
yet been started by the walker. A FRAME beat also waits until every RETIRE
ahead of it has been carried out, so the walker never starts a frame while a
descriptor of the previous frame is still valid.

The configuration registers are sampled when the FRAME beat is transferred
at the port. The ingress checks and the walker both use that sample for the
whole frame, so writes made after the transfer take effect at the next frame,
even while the FRAME still waits in the ingress.

A well-formed stream
~~~~~~~~~~~~~~~~~~~~

The back-end owes the block a stream with these properties. On such a stream
the block never deadlocks, every sample reads the tile it names, and no
texel is overwritten before its last use.

1. FRAME first, then the frame's commands grouped by display tile in the
   walker's order. For display tile ``p`` the group holds, in this order,
   the TILEs first
   sampled at ``p``, the MESH beats whose overwritten vertices ``p - 1`` was
   the last to use, and the RETIREs of the tiles last sampled at ``p``.
2. A tile is sent once for each display row that samples it and retired
   within that row. Every sending of a tile within a frame carries the same
   density and texels, since at a row turn the walker may still read the
   earlier sending.
3. At every display tile, the tiles that are live there (first sampled at or
   before it, last sampled at or after it) fit the pool whatever the order
   in which the walker's frees and the ingress's allocations interleave, and
   no two of them share a descriptor entry. At most four live tiles of one
   eye in one slice always fit.
4. Every tile that a pixel samples with non-zero weight is sent. Tiles that
   the weights exclude need not be.
5. Texels of the last tile column or row that lie past ``SRC_WIDTH`` or
   ``SRC_HEIGHT`` are sent as copies of the nearest texel inside the image.
   At half and quarter density the outermost pixels take part of their
   weight from them.

Stream errors
~~~~~~~~~~~~~

Each error sets its sticky bit in STATUS and holds ``tile_tready`` low until
``rst_n``. A beat raises its error when it reaches the command stage, after
every beat ahead of it has been carried out. That beat and the up to two beats
transferred behind it are discarded.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Error
     - Raised when
   * - retire
     - A RETIRE names a display tile outside the frame.
   * - framing
     - ``tile_tlast`` is set before the last beat of a TILE or missing on
       its last beat, is missing on a one-beat command, ``first`` is missing
       on a command's first beat or set on a later beat, a TILE has density 3, or a MESH beat is out
       of column order.
   * - deadlock
     - The ingress has waited on allocation, a full retire queue, a FRAME or
       a MESH beat's vertices, and the walker has waited on a descriptor that
       is not yet present, or on a vertex of the next display tile once no
       pixel of the current one is left to issue, both continuously for more
       than 1,024 cycles. The STATUS bit is set one or two cycles after both
       waits pass 1,024 cycles. A wait
       that output back-pressure explains (pixels held for ``pix_tready``)
       does not count.

Resolve arithmetic
------------------

The walker visits display tiles in raster order, ``DST_TILES_X`` columns by
``DST_TILES_Y`` rows, and the 256 pixels of each display tile in raster order.
Both eyes move in lockstep. Everything below is per eye and exact: the
reference model and the RTL agree bit for bit.

Source position
~~~~~~~~~~~~~~~

Pixel ``(i, j)`` of display tile ``(c, r)`` uses the corner vertices
``V00 = (c, r)``, ``V10 = (c + 1, r)``, ``V01 = (c, r + 1)`` and
``V11 = (c + 1, r + 1)``, in 1/16 pixel. With ``a = 2i + 1`` and
``b = 2j + 1``, the source x in 1/256 pixel is

``sx = (V00.x (32-a)(32-b) + V10.x a (32-b) + V01.x (32-a) b + V11.x a b) >> 6``

and ``sy`` likewise. Both are then clamped to the centres of the outermost
source pixels, ``sx`` to ``[128, 256 SRC_WIDTH - 128]`` and ``sy`` to
``[128, 256 SRC_HEIGHT - 128]``.

Tiles and weights
~~~~~~~~~~~~~~~~~

The source has ``NTX = (SRC_WIDTH + 15) >> 4`` tile columns and ``NTY``
rows likewise. The home tile is ``hx = sx >> 12``, ``hy = sy >> 12``, with
density ``kh`` taken from its descriptor. With ``ox = sx & 4095``:

* if ``ox < 2048`` the x neighbour is column ``hx - 1`` at distance
  ``dx = ox``, otherwise column ``hx + 1`` at ``dx = 4096 - ox``;
* ``wx = 128 - (dx >> kh)`` if that is positive and the neighbour column lies
  in ``[0, NTX)``, otherwise 0.

``wy`` follows from ``sy`` in the same way. The up to four tiles and their
weights, in 1/65536, are:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Order
     - Tile
     - Weight
   * - 0
     - home
     - ``(256 - wx)(256 - wy)``
   * - 1
     - x neighbour
     - ``wx (256 - wy)``
   * - 2
     - y neighbour
     - ``(256 - wx) wy``
   * - 3
     - diagonal
     - ``wx wy``

The weights sum to exactly 65536. A tile whose weight is zero is neither
looked up nor sampled. For two tiles of the same density this is exactly
bilinear filtering across their edge. For mixed densities the blend is
continuous across the edge and each side's ramp follows its own texel size.
The descriptors of every tile with non-zero weight must be valid and tagged
with that tile before the pixel's requests are issued, otherwise the walker
waits.

Samples
~~~~~~~

For a tile ``(Tx, Ty)`` at density ``k``, the texel coordinate is
``u = ((sx - 4096 Tx) >>> k) - 128`` in 1/256 texel, with ``>>>`` an
arithmetic shift. The request carries ``x0 = u >>> 8`` (six-bit two's
complement) and ``fx = u & 255``, and ``y0``, ``fy`` likewise.

The slice clamps the footprint into the tile, giving the weight of a tap
outside the tile to the nearest tap inside it:

* if ``x0 < 0``: ``xa = 0``, ``ex = 0``;
* if ``x0 >= W - 1``: ``xa = W - 2``, ``ex = 256``;
* otherwise ``xa = x0``, ``ex = fx``.

``ya`` and ``ey`` follow alike. With taps ``t00 = T(xa, ya)``,
``t10 = T(xa+1, ya)``, ``t01 = T(xa, ya+1)``, ``t11 = T(xa+1, ya+1)``, each of
the four channels is

``v = (t00 (256-ex)(256-ey) + t10 ex (256-ey) + t01 (256-ex) ey + t11 ex ey + 32768) >> 16``

on 12-bit channel values. The base revision widens each 8-bit channel as
``c12 = (c8 << 4) | (c8 >> 4)``. The final revision widens alpha the same way
and linearizes R, G and B on the approved curve (`Transfer curves`_).

Blend and format
~~~~~~~~~~~~~~~~

Each channel of the pixel is ``(sum over tiles of v * weight + 32768) >> 16``,
which stays within 12 bits. The formatter gives 10 bits a channel. The base
revision takes ``min(1023, (v + 2) >> 2)``. The final revision applies the
panel encoding curve. Alpha is rounded to 10 bits as in the base revision in
both revisions, and its top two bits are sent.

Transfer curves
~~~~~~~~~~~~~~~

The final revision's decode curve has eight segments of 32 codes:
``lin(c) = min(4095, D[i] + (((D[i+1] - D[i]) (c & 31)) >> 5))`` with
``i = c >> 5`` and knots

``D = 0, 64, 224, 480, 864, 1408, 2176, 3072, 4128``.

Each segment rises by 32 times a slope of 2, 5, 8, 12, 17, 24, 28 and 33 codes
of output per input code, each the sum or difference of two powers of two, so
the decode needs no multiplier. The knots lie within 32 of the sRGB transfer
function at every segment end, and code 255 decodes to exactly 4095.

Its panel encoding curve has nine segments. For ``v < 16`` it takes segment
0 with ``m = v``. Otherwise, with ``p`` the position of the leading one of
``v`` (4 to 11), it takes segment ``e = p - 3`` and ``m = (v >> (p - 4)) & 15``.
Then ``out = min(1023, E[e] + (((E[e+1] - E[e]) m) >> 4))`` with knots

``E = 0, 82, 113, 155, 212, 290, 398, 545, 747, 1042``.

Lanes
~~~~~

Each eye has ``BLEND_LANES`` request lanes (2 to 4). The tiles of a pixel with
non-zero weight take lanes 0 upwards in the order of the weight table. When a
pixel has more tiles than lanes, the rest go out in a second cycle and the
pixel takes two cycles. The eyes stay in lockstep, so a pixel takes two cycles
when either eye needs it. The samples of a pixel return 8 cycles after issue
(the round trip, at most 12).

Pixel stream
------------

A beat is transferred when ``pix_tvalid`` and ``pix_tready`` are both high.
Each eye's 32 bits hold R in bits 9:0, G in 19:10, B in 29:20 and alpha's top
two bits in 31:30. Beats come in walker order: display tiles in raster order,
pixels within each in raster order. ``pix_tuser`` marks pixel (0, 0) of
display tile (0, 0) and ``pix_tlast`` pixel (15, 15) of every display tile.
Every display tile gives all 256 pixels, including those that lie past the
panel's edge.

``pix_tready`` may be low for any number of cycles. No pixel is lost or
repeated. The egress queue has six entries and asks the resolve engine for
more only while at most three are full, which covers the two beats in flight
through the registered partition ports. In steady flow each cycle of low
``pix_tready`` then costs one beat and no more. The resolve engine issues
only against credits for the samples and pixels in flight, so a stall stops
the walker without dropping a sample.

Register ring
-------------

The ring is a daisy chain of nodes, one byte a ``ring_clk`` cycle. A packet
is four consecutive valid bytes:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Meaning
   * - 0
     - Header: bits 7:6 type (1 read, 2 write, 3 response, 0 reserved), bits
       5:0 hop count for requests or status for responses.
   * - 1
     - Register address.
   * - 2
     - Data, bits 15:8.
   * - 3
     - Data, bits 7:0.

The node delays every byte by exactly 8 ``ring_clk`` cycles from
``ring_in`` to ``ring_out``. A request with a non-zero hop count leaves with
the count reduced by one. A request with hop count 0 is for this node: it
leaves as a response in the same place, with the address, the read data (or,
for a write, bytes 2 and 3 as they arrived, read-only registers and masked
bits included) and a status. Responses and reserved packets pass
unchanged. Bytes that do not belong to a packet (a packet cut short by
``ring_in_valid`` falling) are forwarded unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The access was carried out.
   * - 1
     - NOT_READY
     - The core was in reset. Nothing was done.
   * - 2
     - BUSY
     - A previous access to this node was still completing. Nothing was done.
   * - 3
     - NO_REGISTER
     - The address names no register. Nothing was done.

Core registers are reached through a four-phase request and acknowledge
handshake between the ring node and the core. An access to one node should
wait for its response before the next access to the same node is sent. NO_REGISTER is
answered first, then NOT_READY, then BUSY. When the status is not OK, bytes 2
and 3 leave as they arrived. An access that the core has not acknowledged
when its header leaves is answered NOT_READY. At the rated clocks a request
whose header arrives up to six ``ring_clk`` cycles after the previous access's
header is answered BUSY, and one that arrives seven or more cycles after it is
served. Requests answered BUSY or NO_REGISTER do not count as the previous
access. A write to a read-only register is answered OK and changes nothing.
NO_REGISTER is decided from the address alone, also during a core reset.

The node gives the core two ``ring_clk`` cycles from its request to
acknowledge, and the core takes up to three ``clk`` cycles, so ``clk`` must run
at 160 MHz or faster while the ring is used. With a slower ``clk`` an access
can be carried out and still be answered NOT_READY.

Registers
~~~~~~~~~

Registers are 16 bits, in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - see text
     - Bits 15:8 0x7B, bits 7:4 ``BLEND_LANES``, bits 3:0 revision (0 base,
       1 final).
   * - 0x01
     - STATUS
     - RO
     - 0
     - Bit 0 retire error, bit 1 framing error, bit 2 deadlock error (sticky
       until ``rst_n``). Bit 4 walker busy in a frame. Bit 5 ingress
       waiting for a FRAME after reset.
   * - 0x02
     - SRC_WIDTH
     - RW
     - 3240
     - Source image width in pixels, bits 11:0 (16 to 3264).
   * - 0x03
     - SRC_HEIGHT
     - RW
     - 3240
     - Source image height in pixels, bits 11:0 (16 to 3264).
   * - 0x04
     - DST_TILES_X
     - RW
     - 203
     - Display tiles across, bits 7:0 (1 to 203).
   * - 0x05
     - DST_TILES_Y
     - RW
     - 203
     - Display tiles down, bits 7:0 (1 to 203).
   * - 0x06
     - FRAME_COUNT
     - RO
     - 0
     - Frames completed by the walker, modulo 65536. A frame counts once its
       last display tile is finished, which is before its last pixel leaves
       the block.
   * - 0x07
     - SCRATCH
     - RW
     - 0
     - Read and write, no effect.

Unused bits of a register read as zero and ignore writes. Values outside
the stated ranges give undefined pixels but raise no error.

Scan
----

Every flip-flop is on a scan chain except the reset synchronizers. There are
16 chains, each between one ``scan_in`` and the ``scan_out`` of the same
index. Chains shift on the rising edge of ``clk`` while ``scan_mode`` and
``scan_en`` are high. Scan flip-flops have an inverting output, so a chain
may invert: the chain map in the integration notes gives each chain's length
and polarity. Outside test mode (``scan_mode`` low) the top's own chains'
``scan_out[15:12]`` are held low. The partitions' chains (``scan_out[11:0]``)
end on a flip-flop that the reset sets and carry its inverted or true state;
that flip-flop's next state can depend on registers without reset, so its value
is not meant to be read in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Where
   * - 1:0
     - ``u_slice_0``
   * - 3:2
     - ``u_slice_1``
   * - 5:4
     - ``u_slice_2``
   * - 7:6
     - ``u_slice_3``
   * - 11:8
     - ``u_resolve``
   * - 14:12
     - Top core logic
   * - 15
     - Ring node (on ``clk`` through the test clock mux)

Partition ports
---------------

Every partition port is registered inside the partition. Partition resets
are synchronous to ``clk`` and registered at the port like every other input,
so a partition acts on ``rst_n`` one cycle after its port. ``L`` stands for ``BLEND_LANES``. A request
carries 36 bits: slot in bits 5:0, density in 7:6, ``x0`` in 13:8, ``y0`` in
19:14, ``fx`` in 27:20 and ``fy`` in 35:28. A return carries R in bits
11:0, G in 23:12, B in 35:24 and A in 47:36.

``pool_slice``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronous reset.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains.
   * - ``req_valid``
     - in
     - 2
     - Request valid, one bit per eye.
   * - ``req_data``
     - in
     - 72
     - Request of eye ``e`` in bits ``36e+35:36e``.
   * - ``ret_valid``
     - out
     - 2
     - Sample valid, 7 cycles after the request at the slice's port
       (``SLICE_LATENCY``).
   * - ``ret_data``
     - out
     - 96
     - Sample of eye ``e`` in bits ``48e+47:48e``.
   * - ``wr_valid``
     - in
     - 1
     - Write beat for this slice.
   * - ``wr_eye``
     - in
     - 1
     - Eye of the beat.
   * - ``wr_row``
     - in
     - 1
     - Row parity ``j & 1`` of the beat's texels.
   * - ``wr_addr``
     - in
     - 7
     - Word address: ``2 slot + (j >> 1)(W >> 2) + (i >> 2)``.
   * - ``wr_data``
     - in
     - 128
     - Four texels, as in the TILE beat.

``resolve_engine``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronous reset.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains.
   * - ``req_valid``
     - out
     - 2L
     - Lane ``l`` of eye ``e`` at index ``e L + l``.
   * - ``req_slice``
     - out
     - 4L
     - Target slice of each lane, two bits each.
   * - ``req_data``
     - out
     - 72L
     - Request of each lane, 36 bits each.
   * - ``ret_valid``
     - in
     - 2L
     - Returned sample valid, per lane.
   * - ``ret_data``
     - in
     - 96L
     - Returned sample, 48 bits each.
   * - ``load_valid``
     - in
     - 1
     - Load command valid.
   * - ``load_kind``
     - in
     - 2
     - 0 publish descriptor, 1 mesh word, 2 clear descriptor, 3 frame.
   * - ``load_eye``
     - in
     - 1
     - Eye of the load.
   * - ``load_addr``
     - in
     - 16
     - Publish and clear: entry in bits 5:0. Mesh: vertex column (even) in
       bits 7:0 and vertex row in bits 15:8.
   * - ``load_data``
     - in
     - 64
     - Publish: slot 5:0, density 7:6, ``tx`` 15:8, ``ty`` 23:16. Mesh: two
       vertices, the even column in bits 31:0.
   * - ``cfg_src_width``, ``cfg_src_height``
     - in
     - 12
     - Source size in pixels.
   * - ``cfg_dst_tiles_x``, ``cfg_dst_tiles_y``
     - in
     - 8
     - Display size in tiles.
   * - ``stat_done``
     - out
     - 1
     - Pulse: a display tile is finished with all its samples returned.
   * - ``stat_frame_start``
     - out
     - 1
     - Pulse: the walker has started a frame.
   * - ``stat_waiting``
     - out
     - 1
     - The walker waits for a descriptor, or for a vertex with no pixel left
       in its issue stages.
   * - ``stat_busy``
     - out
     - 1
     - The walker is inside a frame.
   * - ``pix_valid``
     - out
     - 1
     - Pixel valid.
   * - ``pix_data``
     - out
     - 64
     - Pixel, as on ``pix_tdata``.
   * - ``pix_sof``, ``pix_last``
     - out
     - 1
     - As ``pix_tuser`` and ``pix_tlast``.
   * - ``pix_ready``
     - in
     - 1
     - High while at most three of the six egress entries are full.
