Top floorplan trials and the M4.W.3 markers
===========================================

Runs: six scratch builds of the top from the floorplan through global routing
(t0 to t5), each on a private copy of the flow taken at commit e12a1f7 with the
partition views of the flow of 6c5e5b8, four threads; a KLayout probe of the
routed top's GDS (flow of 6c5e5b8) at the DRC markers; and sign-off's DRC check
of that GDS again with the SRAMs given their kit LEF and Liberty.
No trial was routed in detail.

The M4.W.3 markers
------------------

All 2,318 markers lie inside the partitions, over SRAM footprints
(``u_resolve`` 1,086, ``u_slice_1`` 572, ``u_slice_3`` 260, ``u_slice_0`` 218,
``u_slice_2`` 182), and none on the top's own routing. At the first marker,
(47.0, 304.75) um, the only shape is the M4 pad of a partition's M5 strap via
stepping down to an SRAM's M4 supply bar::

   pool_slice/VIA_via4_5_216_96_2_1_250_58   M4 (46.864,304.704;47.08,304.8)
   M4.W.3 47.08 304.704 47.08 304.8

The SRAM cells carry no shapes in the GDS. At the partitions, sign-off takes
them as their LEF pins ("black boxes with no layout, taken as their LEF pins"),
so the 96 nm pad lands on the SRAM's 96 nm supply bar and leaves no edge. At
the top the SRAMs are known only by their models, so each pad stands alone. The
markers are not a fault of the top's routing or floorplan. Giving the three
SRAMs their kit LEF and Liberty in a scratch copy of the top's sign-off
configuration did not change them: sign-off's DRC check of the same GDS
(``--only drc``, 5,041 s) found the same 2,318 M4.W.3 markers, so sign-off does
not draw an SRAM's pins where the SRAM sits inside a partition's GDS. The
remaining ways to remove the cause are in the partition: via arrays between the
SRAMs' M4 bars and the M5 straps whose M4 pad is not an even multiple of the
minimum width, or the SRAMs' LEF pin shapes written into their empty cells when
the partition's GDS is merged. Neither has been tried.

Floorplan trials
----------------

Overflow is CUGR's total wire overflow; setup is the global-route stage's
summary (placement parasitics). t0 is the current floorplan.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Overflow
     - Setup after global routing
     - Hold buffers
   * - t0
     - west strip 44 um, north strip 12 um, die 200.1 x 389.3 um
     - 380
     - -63.3 ps
     - 2,991
   * - t1
     - west 14, north 36, units fenced by query, timing-driven placement
     - 169,253
     - -1,451 ps
     - 3,017
   * - t2
     - t1 without timing-driven placement
     - stopped in the clock tree (RSZ-0060 at 4,813 hold buffers)
     - placed -416 ps
     -
   * - t3
     - t1 with the placer's buffers removed
     - 12,435
     - -589 ps
     - 4,678
   * - t4
     - west 34, north 14, the allocator west beside ``u_slice_0`` and ``u_slice_1``
     - stopped in placement (DPL-0036, a crossbar flop inside ``u_resolve``)
     -
     -
   * - t5
     - t4 with one fence box per channel, die 190.1 x 391.2 um
     - 788
     - -524 ps
     - 3,974

What the trials showed: the placer's timing-driven buffers belong to no fence
and ended up to 370 um from their nets (t1). The pool allocator as a band in the
north strip crowded M4 at its table lookup to 1.23 of capacity and cost 300 ps
or more (t2, t3). A fence of two boxes is treated as their bounding box, which
put about 1,045 channel cells inside ``u_resolve`` (t4); one box per channel
left 8 (t5). In t5 the worst paths run from the north strip into the
allocator (``tile_entry[2]`` to ``u_allocator.g_map[5].map_units[36]``, -437
ps), and guide crowding is back on M3 and M4 beside ``u_slice_1`` (1.07).

Every reworked trial was worse than the current floorplan, so the floorplan is
unchanged and finding by finding stays open. The current floorplan with this
flow's clock-tree and routing scripts gave 380 overflow (t0), against 1,346 in
the routed top of 6c5e5b8. The next attempt keeps the pool allocator next to
the units it talks to (the command unit and the retire queue in one block)
rather than in the north strip.
