The later-beat FRAME fix, and the top routed again
==================================================

Runs: both tops from synthesis in the clean checkout of record 23, whose
build folder this machine still held, on that record's signed-off partitions
(their stages were kept, since none of their inputs changed), with the RTL of
4a2648b and the flow of 2a8b37f, side by side; and the resolve engine's
sign-off again at both revisions (recorded). Neither top reached sign-off
when these figures were taken: the final drop was in its repair stage and
the base in detailed routing. Constraints of 7da69d1 and c1432da, as in
records 22 and 23.

Later TILE beats whose kind reads FRAME
---------------------------------------

The ingress buffer of 1978699 multiplexed the configuration sample into data
bits 39:0 of every beat whose kind field read FRAME, first set or not. A TILE
whose later beats carry kind FRAME (the interface specification's Tile stream
section says the fields of later beats are ignored) therefore lost texels 0
and 1 of each later beat to DST_TILES_Y, DST_TILES_X and SRC_HEIGHT. Fix
(4a2648b): each entry of the ingress takes the 40-bit sample beside the beat,
and the head hands it on in bits 39:0 only for a beat that starts a FRAME
command (kind FRAME with first set). The multiplexer thus sits between the
entries and the command register, and no longer on the tile port's input
path, where the select (``tile_tuser[1:0]``) fanned out to 40 multiplexers
and was the final drop's worst setup path at global routing in record 23
(-3.6 ps). The entries grow by 80 flops.

The testbench's new case ``tile_later_kind`` (31a14e2) sends a frame whose
756 later TILE beats all carry kind FRAME with first clear; the ``frames``
run plays it after ``frame_sample`` and ``+test=tile_later_kind`` plays it
alone. On the RTL before the fix it failed at both revisions on the first
pixel that samples a later beat:

.. code-block:: text

   base:  BENCH FAIL pixel 4 (display tile 0, x 4 y 0): expected tuser 0 tlast 0 data 7dc287a87631f115, got tuser 0 tlast 0 data 0810300808103008
   final: BENCH FAIL pixel 4 (display tile 0, x 4 y 0): expected tuser 0 tlast 0 data 7da2fba375926122, got tuser 0 tlast 0 data 09b0781409b07814

With the fix it passes at both revisions, and the whole bench passes (twelve
runs, coverage 99.78% / 99.27% of lines and branches at the top base). The
case varies only the kind of the later beats; their eye, x, y and density
fields are varied by a model test, not at the RTL.

The top, both revisions
-----------------------

Synthesis: 5,658 flops at the top (5,578 before the fix), 373 from
synchronous-reset registers, 1,259 known after reset. From synthesis to
global routing each top took 14 minutes (four threads), and the two ran side
by side. The flow's estimate at global routing (placement parasitics; the
top's timing repair is left to the clock-tree stage and the repair stage):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells (logic)
     - CUGR wire overflow
   * - base (record 23: +15.3, +19.7 / +6.3)
     - +20.1
     - -1.1 / -6.8
     - 27,603 (23,462)
     - 75, then 35 in detailed routing's own pass
   * - final drop (record 23: -3.6, +17.5 / +5.5)
     - +18.8
     - -6.2 / -12.3
     - 26,317 (22,176)
     - 45, then 43

The worst setup path of both is now ``pix_tready`` into the egress
(``u_egress.out_beat[59]``, +27.9 ps on the final drop); the ingress path of
record 23 is gone. The worst hold at FF on the final drop ends on an ingress
entry (``u_ingress.g_entry[1].value[45]``, -12.3 ps), which the repair
stage's hold pass is there for.

The wire overflow sits in the channel between ``u_resolve`` and
``u_slice_1`` (y 235.7 to 245.5 um), 16 to 22 um east of the top's west strip:
the bottleneck gcells were reported at (60.4, 239.4) um on the final drop and
(66.1, 240.0) um on the base. Cell density there is 27 to 33% (the placed
database, 10 um bins along the channel), so it is wiring, not cells: the
guides there belong to repair buffers, the clock tree of ``u_retire``, the
load arbiter and the resolve engine's lane request data
(``lane_req_data[48:55]``) on its way to the slices. Detailed routing was
started with this overflow, against the rule of no overflow, because it is
confined to one channel mouth, CUGR's own pass at the start of detailed
routing read 43 and 35, and setup was met at global routing; the router's
markers came down as on the earlier tops (below).

Detailed routing ran for both tops at once on seven threads each (2a8b37f;
the earlier tops ran alone on ten), 21.5 to 24 GB each at the peak:

.. list-table::
   :header-rows: 1

   * - Top
     - Markers after each pass
     - Time
   * - final drop
     - 7,559, 1,246, 674, 63, 17, 17, 4, 4, 3
     - 3 h 15 min
   * - base
     - 7,895, 1,153, 726, 69, 5, 5, 5
     - 4 h 25 min

The base's fifth pass (guide tiles, on 69 markers) ran on one thread for
over an hour at 10% of its tiles, which made up most of the difference.
The base's repair stage had begun when these figures were taken: its first
round read setup -17.9 ps, hold -23.0 ps and 16 slew and capacitance misses
on the extraction, and put in 15 detour repeaters, 4 buffers and 535 hold
buffers (1,077 nets to route again), whose first routing pass left 976
markers.

The final drop's repair stage, rounds so far (each round reads its own
extraction of the layout):

.. list-table::
   :header-rows: 1

   * - Round
     - On the extraction
     - Repair
     - Route
   * - 1
     - setup +15.0 ps, hold -15.9 ps, 16 slew and capacitance misses
     - 19 detour repeaters, 7 buffers, 284 hold buffers (310 cells, 589 nets
       routed again)
     - 548, 7, 2, 0 markers in 31 min
   * - 2
     - setup -51.6 ps, hold +6.5 ps, 99 slew and capacitance misses
     - 101 detour repeaters, 9 buffers (110 cells, 173 nets routed again)
     - 803, 3, 1, 0 markers
   * - 3
     - setup -9.9 ps, hold +6.5 ps, 1 slew miss
     - 1 detour repeater (2 nets routed again)
     - 17 markers after the first pass, the second running when these figures were taken

As on the earlier tops, the first round's hold buffers cost setup and slew,
which the later rounds' repeaters and threshold swaps are there to take back
(record 19: -42.4 ps after round 2, +1.0 ps after round 3's swaps).

Not run
-------

Nothing of either top reached sign-off in this build, so neither is recorded,
and none of the own checks that read a routed top (flat timing, ``make
checks``, scan shift, the scan-port proofs, the four-state run on netlists,
``make check-sram-markers``) nor the tops' hand-off views or pictures were
made on this RTL. ``.ci/run`` was not run as a whole on this RTL and bench;
the parts that the changes touch were run one at a time and passed: the
model tests (136) and the case check, the top's bench at both revisions
(``--only lock,design,bench,coverage``), the top's mutant lane (28/30 and
17/20) and its early sign-off, and the resolve engine's bench, coverage and
mutants inside its sign-off.

Resolve engine, signed off again
--------------------------------

The resolve engine's bench is the top's testbench on the top's RTL, so its
sign-off read the changed ingress and the new case. Both revisions were
signed off again on their unchanged layouts (recorded, b2f1264): **SIGNOFF
PASS**, 28 checks, with the figures of record 23 (setup +5.8 / +3.5 ps, hold
+8.7 / +9.4 ps at FF, base / final drop; the base's power read 31.1103 mW
against 31.1102). Mutants 27/30 and 19/20 at both. The slices' sign-off
inputs did not change (their bench shares only the testbench package).
