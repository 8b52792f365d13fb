Placement at every level
========================

Runs: ``make place LEVEL=pool_slice``, ``make place LEVEL=resolve_engine``
and ``make place LEVEL=perentie_tbr``, base revision, and ``make place
LEVEL=pool_slice REVISION=final``, four threads each. Timing is OpenSTA on the
placed database with estimated wire parasitics, ideal clocks (no tree yet),
scan flops and clock gates in, 5% derates, 25 ps setup and 8 ps hold
uncertainty. Hold is before any repair, since hold is repaired after the
clock tree.

The first top-level placement (commit e812f17, four lanes) failed by 4.1 ns:

::

   Startpoint: ring_rst_n (input port)
   Endpoint: ring_out_valid (output port clocked by ring_clk)
   setup_ss wns -4143.0 tns -4143.0

The top gated ``ring_out_valid``, ``tile_tready`` and ``pix_tvalid`` with the
raw reset pins, so each reset pin reached an output port through logic alone,
against a 5 ns (ring) or 415 ps output budget. The specification only asks
that these outputs fall on the first clock edge after the reset pin falls,
and the reset synchronizers assert at once, so the flops that drive the ports
already do that. We took the gating out; the bench's reset checks still pass.

Results at commit 79335ac (``BLEND_LANES`` = 2), base revision unless stated:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Placed cells
     - Utilization
     - SLVT
   * - ``pool_slice``
     - -3.2 / -30.1
     - -7.3 / -11.7
     - 23,910
     - 46.8%
     - 11.1%
   * - ``pool_slice`` final
     - -5.9 / -65.6
     - -9.5 / -11.0
     - 27,581
     - 53.1%
     - 11.1%
   * - ``resolve_engine``
     - -1.2 / -1.2
     - -8.8 / -9.0
     - 39,442
     - 46.3%
     - 3.4%
   * - ``perentie_tbr`` (own cells)
     - +4.6 / 0
     - +10.5 / +1.2
     - 17,220
     - 24.0%
     - 4.8%

Every level is within the placement target of -46 ps. The block places
4 x 23,910 + 39,442 + 17,220 = 152,302 cells (base) against the plan's
103,000.

Outlines come from the final drop's synthesized area plus 15%, at 56%, plus
the macros with 2 um halos: slice 155 x 68.58 um, resolve engine 155 x
102.87 um (sized at four lanes), top 174.10 x 438.21 um. They are taller than
the plan's first cut because the cells are. The resolve engine's outline was
set at four lanes, so at two it sits at 46.3%; the outlines are fixed at RTL
freeze from the placed area of the first full pass.

The slice's base utilization (46.8%) misses the planned 52% by more than the
check's four points, because the final drop adds 16% of synthesized cells
where the plan had 8%. It stays open in signoff/pending.

Not run: clock trees, hold repair, routing, GDS, IR drop. The crossbar muxes
are not fenced into the channels, so their place is the placer's.
