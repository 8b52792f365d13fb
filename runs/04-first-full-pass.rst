First full pass: clock trees, routing, GDS and sign-off
======================================================

Runs: ``make final`` for ``pool_slice`` and ``resolve_engine`` (base revision)
at commits 97835e5 to ca902f4, then ``make abstract`` for each and ``make
final LEVEL=perentie_tbr``, followed by ``signoff run`` at each level with
``-j 6``. Detailed routing ran on eight threads, every other stage on four.
The partitions' clock-tree stage was run by hand with the same script and
settings (``openroad flow/cts.tcl`` with the settings of ``flow/common.mk`` and
the level's file), because the run under make stopped in the report after
the database was complete with ``invalid command name "_parasitics"``, which
we have not explained. The later stages ran under make from that database.

Clock gates at the partition ports
----------------------------------

The first clock trees showed the worst setup paths ending on clock-gate
enables driven straight from ports:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: g_eye[1].u_filter.u_gate_address.u_gate (clock gating-check)
   -225.8   slack (VIOLATED)                    pool_slice, SS

   Startpoint: ret_valid[3] (input port clocked by clk)
   Endpoint: g_blend[1].u_blend.g_return[1].u_sample_gate.u_gate
   -110.9   slack (VIOLATED)                    resolve_engine, SS

A port arrives at 75% of the period after the mean clock arrival, and an ICG
needs its enable about 70 to 80 ps ahead of its own clock pin, which sits high
in the tree. The slice now registers ``rst_n`` at its port, as the resolve
engine already did, and the registers loaded straight from a port (slice write
port and request, resolve return samples) take a load enable instead of a
gate (commit 97835e5). The bench passes unchanged at every level.

The tree builder first hung the slice's SRAM clock pins on a leaf behind a
clock gate, because the script that looks for the nearest leaf walked through
gates. It now walks through buffers only. This run was discarded.

Results
-------

Slack is from sign-off's own run on the extracted routed layout (5% OCV,
SS/TT/FF). Cells are placed standard cells without fill and taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS (ps)
     - Hold WNS SS / FF (ps)
     - Placed cells
     - Clock latency / skew (ps)
     - IR drop
     - DRC / router markers
   * - ``pool_slice``
     - -66.3
     - -6.9 / -2.1
     - 27,592
     - 332 / 65
     - 0.91%
     - 0 / 0
   * - ``resolve_engine``
     - -5.4
     - -33.5 / -13.4
     - 48,185
     - 366 / 137
     - 1.20%
     - 0 / 0

The slice's setup miss is ``wr_valid``: it arrives at 75% of the period and
selects the load enables of 138 write-port registers. Those registers are
only read when ``write_valid`` follows them, so they can load on every edge
(the same holds for the slice's request register). The resolve engine's return
samples must hold their last value, so they keep the enable, and their hold
misses come from a zero minimum input delay against registers clocked after
the mean arrival.

The clock slew misses (226 ps at TT on the slice's write-port registers) come
from the SRAM clock pins: each is joined after the tree to the nearest free
leaf, and the leaf's buffer is not resized for the extra load. The next pass
gives each SRAM pin its own buffer on that leaf. The IR misses sit at the
SRAMs, under a grid that ends on M6 with straps sized for logic.

Clock-tree hold repair took 2,821 buffers at the slice and 416 at the resolve
engine, where repair stopped short of the margin (RSZ-0064) because the
setup side of the same paths had no room.

The top
-------

With the partitions on the tree builder's macro tree, the builder met their
insertion delay by delaying the top's registers through a chain of 37 buffers
(1.5 ns of latency, run on the placed partition views). The top now hangs its
partitions on the clock port's net and builds its own tree below. Its clock
tree stage (commit f5ea8ee, routed partition views) ends at:

::

   setup_ss wns -310.6 tns -7458.3
   hold_ss wns 6.8 tns 0.0
   hold_ff wns 4.9 tns 0.0
   latency 284.32 (min) 721.67 (max), skew 437.35

Hold repair took 9,374 buffers, more than half of the top's 17,114 placed
cells, and needed the bound on hold buffers raised to half the cells
(RSZ-0060 at a fifth). The worst setup path is ``tile_tvalid`` into the ingress
buffer's clock-gate enables, the same port-to-gate pattern as in the
partitions. Global routing then ran all 30 of its extra iterations without
removing the overflow, dropped the clock nets' non-default rule and started
another 30. The crossbar channels carry the hold buffers of a tree that is
437 ps out of balance. The top has no routed database, GDS, sign-off run or
flat timing in this pass.

RTL changes after the pass
--------------------------

These follow from the runs above and are in the commit after this record;
the routed figures above are from the RTL before them.

- The slice's write-port and request registers load on every edge. Their
  contents are used only with the valid bit that follows them, and the load
  enable was the slice's worst path.
- The resolve engine's window centre registers are reset. The four-state run
  now passes at both revisions.
- The resolve engine's two assertions are armed only after a reset has been
  seen, through a 32-bit pattern that a random start can't match.
- The bench passes at every level and revision, and the slice's and resolve
  engine's mutants pass both bars on the new RTL.

At commit 605abaf the slice's clock-tree stage, run under make this time
without the report error, ends at setup -7.1 ps at SS (from -54.9 ps) and hold
+3.3 / +0.3 ps at SS / FF, with 27,305 cells. It has not been routed yet.

What was not run or not closed
------------------------------

- Flat timing, the scan shift simulation on the routed netlists and the
  own target checks on the routed databases were not run in this pass; the
  target checks ran on the placed databases (run table).
- At the RTL of this pass, the four-state run failed on the resolve engine's
  window: its centre registers had no reset, and the first publish compared
  against them, so 36 clock gates latched an unknown enable.
- At the RTL of this pass, the resolve engine's two assertions fired at the
  first edge from a random start (sign-off's gate-level run of the slice,
  seed 2), before the bench's reset had acted.
- The final drop was placed at every level in the same outlines, not routed.
