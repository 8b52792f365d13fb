First synthesis and the lane count
==================================

Run: ``make synth-all`` at commit e812f17 (``BLEND_LANES`` = 4), then
``make synth LEVEL=resolve_engine`` at the lane change. Yosys 0.69, flat per
partition, timing-driven ABC at the SS corner.

The first synthesis came out far above the plan's estimates at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan, placed
     - Synthesized, 4 lanes
     - Placed, 4 lanes
     - Synthesized, 2 lanes
   * - ``pool_slice`` (each of 4)
     - 18,000
     - 18,005
     - 23,910
     - 18,005
   * - ``resolve_engine``
     - 21,000
     - 45,999
     - 46,587
     - 39,223
   * - ``perentie_tbr`` (own cells)
     - 10,000
     - 16,868
     - 18,532
     - see the placement record
   * - Block
     - 103,000
     - 134,887
     - about 160,700
     - about 152,000 (estimate)

The plan sets ``BLEND_LANES`` within 2 to 4 to bring the block nearest
103,000 placed cells, so we set it to 2. Two lanes remove about 6,800
synthesized cells from the resolve engine and shrink the gather crossbar. A
pixel samples one, two or four tiles, never three, so three lanes would cost
cells and gain nothing over two. With two lanes a pixel at a four-tile corner
takes two cycles. The workload run gives a pixel rate of 0.911 with two lanes
(0.950 with four), against the goal of 0.9.

Where the cells are:

* Each slice spends about 2,100 cells on each of its eight filter channels (two
  13 x 9 row products and one 21 x 9 column product, exact to the last bit,
  with their pipeline registers). This is the slice's bulk and does not
  depend on the lane count.
* The resolve engine's exact four-input blend is about 20,000 cells at four
  lanes (24 lerps), the four axis interpolators about 7,400, the output queue
  about 3,100.
* The top's resident table (128 entries of tag, slot and density in flops)
  is about 3,900 cells and the crossbar about 3,100 at four lanes.

The block is about 48% over its planned size even at two lanes. This stays
open: the area rework of the filter and blend datapaths goes with the RTL
changes before freeze.

The final drop first added 46% to a slice, because the decode curve's general
multiply cost 350 to 450 cells for each of the 24 decoders. We re-cut the
approved curve so that each segment's slope is a sum or difference of two
powers of two (knots within 32 of the sRGB curve). The decoder fell to about
113 cells (ABC, area-mapped) and the final slice to 20,929 synthesized cells,
16% over the base rather than the plan's 8%.

Synthesized cells at two lanes (``make synth-all``, commit 79335ac):

.. list-table::
   :header-rows: 1

   * - Level
     - Base
     - Final drop
   * - ``pool_slice`` (each)
     - 18,005
     - 20,929
   * - ``resolve_engine``
     - 39,223
     - 41,006
   * - ``perentie_tbr`` (own cells)
     - 15,897
     - 15,894
   * - Block
     - 127,140
     - 140,616 (+10.6%)
