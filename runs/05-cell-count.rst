Where the cells go
==================

Runs: ``flow/synth.tcl``'s settings on the RTL of commit fbb2e05 (base
revision unless stated), once flat and once with the hierarchy kept for the
per-module counts (kept boundaries cost 6 to 9%, so shares are of the kept
sum). Placement and clock-tree trials used copies of the flow scripts on one
thread, and reproduce the flow's own placed counts (slice 23,807, resolve
engine 40,164). Nothing here was routed or signed off.

Cells by module
---------------

.. list-table:: Synthesized cells, largest contributors
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Share of level
     - Flops
   * - ``pool_slice``
     - ``bilinear_channel`` (of it ``booth_mac`` 8,952)
     - 8
     - 16,373
     - 86.2%
     - 760
   * - ``pool_slice``
     - ``quad_filter`` own logic
     - 2
     - 2,042
     - 10.7%
     - 604
   * - ``resolve_engine``
     - ``resolve_lerp``
     - 16
     - 15,896
     - 37.3%
     - 1,072
   * - ``resolve_engine``
     - ``resolve_axis_interpolator``
     - 4
     - 7,428
     - 17.4%
     - 1,836
   * - ``resolve_engine``
     - ``resolve_descriptor_window``
     - 2
     - 4,213
     - 9.9%
     - 574
   * - ``perentie_tbr``
     - ``tbr_pool_allocator``
     - 1
     - 8,291
     - 47.7%
     - 3,159
   * - ``perentie_tbr``
     - ``tbr_retire_unit``
     - 1
     - 2,013
     - 11.6%
     - 761

Flops: 1,503 a slice, 7,229 in the resolve engine, 5,578 at the top, 18,819
in the block. The placed slice is its synthesized netlist plus 5,522 buffers
from timing-driven global placement, 512 tie cells on the macros' write-mask
pins, 312 port buffers and about 260 repair cells.

The slice's filter is exact: two 13 x 9 row products and one 21 x 9 column
product per channel, already in radix 4, with five adders. No bit can be
dropped without breaking the specification's arithmetic. The resolve
engine's lerps are plain one-row-per-bit multipliers. The top's allocator
keeps its 128-entry resident table in flops.

Candidate changes, measured
---------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Measured
     - Open questions
   * - Radix-4 blend lerps in the resolve engine, reusing the slice's Booth
       cells; the far value starts the sum at weight 128
     - synthesis -5,337 (base); placed 40,164 to 34,417; after the tree
       47,465 to 41,801; bit-exact on 400,000 vectors a width, bench passes
       both revisions
     - mutants and routing not run
   * - Slice global placement without timing-driven buffering
     - with the next change, placed 23,807 to 19,517, after the tree
       27,305 to 23,155, setup -7.2 ps and FF hold -4.0 ps after the tree
     - routed timing not run; adds 1,017 cells at the resolve engine, so it
       is a per-level setting
   * - Slice SRAM write mask driven by the write enable, not tied
     - placed -522 a slice; about 70 more hold buffers
     - routing not run
   * - Adder architecture chosen by timing only
     - synthesis: slice -1,236, resolve -899, top +216
     - resolve netlist slack -22 to -91 ps; not placed

Together the first three bring the block from about 152,600 to about 129,700
placed cells. The remaining 22,000 or so cannot be reached with the
specification's exact arithmetic and two quad filters a slice: the plan's
18,000 cells a slice equals today's synthesized slice, and placement adds
about a third to it. One filter per lane would save about 35,000 cells, but
it contradicts the requirements, changes the partition ports and widens the
crossbar return from 192 to 512 wires.

The placed databases of commit 9adf413, with the first three changes in, hold
129,061 cells on the base, about 26,000 over 103,000. The design plan (Sizes
and margins, Cells per level) gives the corrected figures.
