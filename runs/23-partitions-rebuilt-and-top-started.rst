Partitions rebuilt from an empty build folder, and the top started
==================================================================

Runs: a clean checkout of 896985e with an empty build folder, on a machine
without earlier results: every partition of both revisions placed and routed
from synthesis (``make final abstract``, four runs side by side), sign-off of
each (recorded), ``make handoff-level``, ``make check-floorplan`` and the
partitions' part of ``make scan-sim SCAN_NETLIST=final`` on each, and the
layout pictures of both partitions' base revision. Then both tops
from synthesis to global routing on those partitions, and the final drop's
detailed routing, which had not finished when these figures were taken.
Nothing of the tops is recorded. RTL of 1978699, constraints of 7da69d1 and
c1432da, flow otherwise of 05fb460, as in record 22.

Partitions
----------

Sign-off of the four partitions (recorded), each **SIGNOFF PASS**, 28 checks
passed:

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup (ps)
     - Hold SS / FF (ps)
     - Shift setup, shift hold (FF)
     - Port skew, clock slew (ps)
     - IR drop VDD / VSS
   * - ``pool_slice`` base (record 22: +7.1, +30.5 / +10.5)
     - +0.5
     - +26.8 / +4.1
     - +2.29 ns, +4.1 ps
     - 30.7, 37.7
     - 0.32% / 0.31%
   * - ``pool_slice`` final (record 22: +20.2, +34.5 / +8.0)
     - +20.5
     - +33.9 / +7.7
     - +2.29 ns, +7.7 ps
     - 24.9, 44.7
     - 0.30% / 0.32%
   * - ``resolve_engine`` base (as record 22)
     - +5.8
     - +13.6 / +8.7
     - +2.15 ns (scan_en), +8.7 ps
     - 21.2, 46.2
     - 0.26% / 0.21%
   * - ``resolve_engine`` final (as record 22)
     - +3.5
     - +17.7 / +9.4
     - +2.23 ns (scan_en), +9.4 ps
     - 24.2, 30.0
     - 0.26% / 0.21%

The resolve engine's two builds repeated record 22's exactly (the same
sign-off figures, and the same layout picture byte for byte). The slices'
clock trees came out different from record 22's, as the clock-tree stage does
not repeat at a fixed thread count, and their figures moved from there on.
The slice base's worst setup path is the filter's multiply-accumulate,
``g_row[0].u_mac.two[1]`` to channel 3 (+0.5 ps); its worst hold at FF is a
write address into an SRAM, ``g_bank[0].u_bank.write_address[3]`` to
``g_bank[2].u_bank.u_macro/waddr_in[3]`` (+4.1 ps). Placed utilization is as
before (``make check-floorplan``: slice 49.6% and 55.9%, resolve 54.3% and
56.1%, base and final). The views' mean clock arrivals at SS are 307.9 and
311.8 ps for the slice (was 310.3 and 311.3), and 344.1 and 346.1 ps for the
resolve engine (unchanged); the integration notes give them.
``make handoff-level`` made all four partitions' views (67 each). Scan shift
through every chain of the four routed netlists passes (``make scan-sim
SCAN_NETLIST=final``, the partitions' part: slice chains 752 / 751 base and
776 / 775 final, resolve engine 1,822 and 3 x 1,821 base and 4 x 1,853
final, with the integration notes' polarities).

The resolve engine's detailed routing took 2 h 16 min (base) and 2 h 29 min
(final) with four partition runs on the machine (eight router threads each),
and its first repair round 39 and 33 minutes, where pins had no access point
(DRT-1231: three on the base, two scan enables and a data pin, and two scan
enables on the final drop) and their nets were routed again.

Top, to global routing
----------------------

Both tops ran from synthesis to global routing on these partitions (the
flow's estimate, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - base
     - +15.3
     - +19.7 / +6.3
     - 27,309
   * - final drop
     - -3.6 (TNS -6.8)
     - +17.5 / +5.5
     - 27,325

The final drop's worst path at global routing is an input of the top's own:
``tile_tuser[0]`` (415 ps of input delay after the clock's 628.2 ps port
latency) through a hold buffer, the input buffer and a 41-load buffer into
the ingress buffer's entry data (``u_ingress.g_entry[1].value[23]``), the
FRAME-sample multiplexing that 1978699 added. At global routing on the
earlier partitions the same top had +20.9 ps.

CUGR ended with 29 wire overflows on the final drop and 79 on the base
(``Total wire overflow``; bottleneck reported at gcell (3, 17, 439) on the
final drop), where the earlier tops had 1. The final drop's detailed routing
was started by a waiting script as soon as global routing ended, before the
overflow was read; the congestion has not been looked at. The final drop's detailed
routing started at once (ten threads); its first pass ended with 8,151
markers after about 40 minutes (the earlier tops' first passes: 5,844 and
5,890), and the second pass was running when these figures were taken. The repair stage's
threshold swaps and the swap stage after it are the flow's means against a
miss of this size once routed.

Not run on this RTL: the top's detailed routing to its end, its repair and
sign-off (both revisions), and so flat timing, ``make checks``, the scan-port
proofs, the four-state run on netlists and ``check-sram-markers``; the tops'
hand-off views.
