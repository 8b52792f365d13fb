The top's base on the clean checkout, scan outputs gated, and a tree stage that does not repeat
==============================================================================================

Runs, all in the clean checkout of the release build (its own empty build
folder): ``signoff run --release`` at both partitions in both revisions; the
partitions' hand-off views (``make handoff-level``); the top's base placed and
routed on that checkout's partitions (flow of ece8ba6 with the stitcher of
c449186), its sign-off (recorded) and the own checks on its netlists; the slices
rebuilt from their clock trees and signed off again (recorded); the top's final
drop placed and routed with the scan-output gates of 3548730, its sign-off
(recorded) and the own checks on its netlists.

Partition releases and hand-off
-------------------------------

``signoff run --release`` on the four recorded partition runs (flow of
ece8ba6), each with its own output folder: **SIGNOFF PASS** at every one, 29
checks passed, not applicable: frozen (the configuration freezes nothing),
antenna (the kit has none), rebuilt (no committed view), levels and faults.
Figures equal the recorded ones (slice base setup +1.1 / hold +5.1 ps, final
+22.3 / +7.9 ps; resolve engine base +7.9 / +10.4 ps, final +0.5 / +9.8 ps).
The slices' release runs were made before the slices were rebuilt (below), so
they stand for the slice runs of ece8ba6, not for the slices now recorded.
``make handoff-level`` then wrote the four partitions' views under
``build/handoff/``.

The top's base on the clean checkout's partitions
-------------------------------------------------

Global placement again with the stitcher of c449186 gave a database identical
to the one before (no base chain needed a borrowed tail), so the run went on
from the stored global routing. Detailed routing: 7,614, 1,074, 617, 50, 6, 6
and 3 markers, 1 h 05 min on ten threads, 26.8 GB at its peak; the last 3 were
left to the repair stage. Repair rounds: 1, 17 slew and capacitance misses,
setup -25.3 ps, 26 detour repeaters and 9 buffers, then 92 shift-mode hold
buffers (shift hold -45.8 ps); 2, 28 misses, 15 repeaters; 3, ten threshold
swaps, setup -23.4 -> +6.8 ps; 4 to 7 and the swap stage, nothing left. Flow's
final report: setup +6.8 ps, hold +9.5 ps (SS) and +2.2 ps (FF), 27,275 cells.

Sign-off (recorded, b194c15): **SIGNOFF OPEN**, DRC alone open on its tool row
(version 1.6d, tried again): 2,318 M4.W.3 markers, all inside the 36 SRAM
footprints by ``make check-sram-markers``. Setup +6.8 ps
(``retire_eye`` into ``u_allocator.retire_slot[5]``), hold +3.1 ps at FF,
+9.5 ps at SS, shift mode +2.6 ps at FF (``scan_in[13]``), port skew 20.2 ps
(functional, SS) and 27.0 ps (shift), clock slew 27.1 ps, no slew pin over
(worst 288.4 ps of 320), IR drop 1.91% / 1.98%, power 302.0 mW.

Own checks on its netlists and the partitions' (``REVISION=base``): flat
timing setup +1.1 ps, hold +9.5 ps (SS) and +3.1 ps (FF); ``make checks``
passes but for the resolve engine's planned utilization (54.3% against 52%,
its pending row); 129,901 placed cells against the plan's 129,400; scan shift
through all 16 chains and the scan-port proofs pass. The four-state run fails,
53 of 54 checks clean (below).

These figures rest on the slices' trees as they were before the rebuild below.

The four-state miss, read again
-------------------------------

The base run showed the same miss as the final drop's: the top's ``scan_out``
unknown for 245 of 2,379 samples. A run with each unknown sample's bits printed
(a copy of the bench, not kept) put it on bit 13 alone, from 1,314 ns to
1,540 ns, in both revisions. Chain 13 ends on ``retire_hit``: the reset clears
it, but its next state compares the retire fields (held in the retire unit,
without reset) with the resident tags (without reset), so between the first
allocation and the first retire it follows unknown data. The earlier record put
the miss on chain 14's tail; the stitcher's change for that (c449186) did not
touch it.

A one-off structural search on the base's mapped netlists (not part of the
flow) looked for registers known after reset whose next state and clock
enable read only such registers and ports: 16 of the slice's 16 candidates,
but 3 of the resolve engine's 7,285 flops (fewer than its four chains) and 18
of the top's 5,578, most in the ring node and the reset synchronizers. A tail
rule cannot then give every chain such an end.

Fix (c7d4973, moved in 3548730): the top gates each of its own scan outputs
(15:12) with ``scan_mode`` before global routing
(``flow/perentie_tbr_global_route.tcl``): an AND beside the port, the chain's
net renamed off the port's name, then legalization. Outside test mode these
outputs are low, as the RTL has them; in shift mode the data and polarity are
unchanged. The shift simulation's tracer passes such a gate when its other
input comes from the ``scan_mode`` port through buffers, and the scan-port
proof accepts a bit that the case analysis holds low, by one more SAT proof.
On the base's routed netlists with the four gates added by hand (a copy of the
netlist, not kept): shift simulation of all 16 chains passes, the scan-port
proofs pass, and the four-state run passes, 54 of 54 checks clean. The
partitions' ``scan_out`` are not gated; they stayed known in every four-state
run.

The clock-tree stage does not repeat
------------------------------------

The first form of the fix (c7d4973) also changed the scan reordering, which the
clock-tree stage's key reads. Both slices then ran their tree again, and their
global routing and detailed routing followed: the new tree databases differed
from the stored ones. Two runs of the slice final drop's tree stage from the
same placed database, in the same session settings at four threads, differ
too: detailed placement mirrored 7,315 cells in one and 7,314 in the other
(HPWL 125,735.6 against 125,735.3 um). The stage is not repeatable, so any
change to a script in its key rebuilds every partition from the tree on. The
reordering was put back byte for byte (3548730), so the resolve engine's
keys did not change; the slices' trees had already been rebuilt and their
stored databases overwritten, so both slices were routed again.

.. list-table::
   :header-rows: 1

   * - Slice
     - Global route setup (ps)
     - After routing (ps)
     - Swap stage
     - Sign-off setup / hold (ps)
     - Port skew (ps)
     - Clock slew (ps)
   * - base (was ece8ba6: +1.1 / +5.1)
     - -12.6
     - -4.0
     - two launching registers to SLVT (``u_mac.two[1]``, ``[2]``), -4.0 ->
       -2.0 -> 0.0
     - +0.03 / +4.6
     - 30.3
     - 39.4
   * - final (was +22.3 / +7.9)
     - +12.6
     - +21.1
     - none
     - +21.1 / +8.0
     - 24.3
     - 45.4

Both recorded again, **SIGNOFF PASS** (5cab3d9), with the same cell counts
(23,635 and 26,666) and IR drop (0.32%). The base's margin is now 0.03 ps.

The top's final drop with the gated scan outputs
------------------------------------------------

Placed and routed from synthesis on the rebuilt slices and the resolve engine
of ece8ba6, with the gates of 3548730 (global placement, and so the chains,
as in the stitcher of c449186: chain 14 took ``u_retire.read_pointer[2]``
from chain 13). Global routing: setup +18.9 ps, hold +23.0 ps (SS) and
+9.0 ps (FF), the four gates on ``scan_out[15:12]``. Detailed routing (CUGR, 1
wire overflow): 5,890, 1,083, 715, 66, 18, 16, 16, 10 and 10 markers in
1 h 08 min, 28.7 GB at its peak. Repair rounds: 1, 37 slew and capacitance
misses, setup -11.6 ps, hold -2.8 ps, 41 detour repeaters, 2 buffers and 180
hold buffers, then 102 shift-mode hold buffers (shift hold -38.7 ps); 2, 92
misses, 57 repeaters and 6 buffers; 3, eleven threshold swaps, setup -11.9
-> +3.0 ps; 4 to 7 and the swap stage, nothing left. Flow's final report:
setup +3.0 ps, hold +15.7 ps (SS) and +1.3 ps (FF), 27,511 cells.

Sign-off (recorded, 1c852ec): **SIGNOFF FAIL** on one electrical item,
``port_buffers``: ``scan_out[15:12]`` meet logic with no buffer between,
since the new AND gates drove the ports. DRC stands on its tool row (2,332
M4.W.3 markers, all inside the SRAM footprints). Every other check passes:
setup +3.0 ps (``retire_y[2]`` into an allocator entry's clock-gate enable),
hold +2.3 ps at FF (functional and shift), +15.7 ps at SS, port skew 21.8 ps
(functional, SS) and 25.5 ps (shift), clock slew 24.4 ps, no slew pin over
(worst 314.4 ps of 320), IR drop 1.91% / 1.98%, power 303.1 mW. Fix
(ece83b8): each gate drives a BUFx4 of its own beside the port; on the base's
routed netlists with gates and buffers added by hand (a copy, not kept) the
shift simulation, the scan-port proofs and the four-state run pass. The top's
final drop was then routed again from global routing with it (below).

Own checks on its netlists and the partitions' (``REVISION=final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run (``tb/fourstate/run.py final --netlist final``)
     - **FOURSTATE PASS**, 54 of 54 checks clean, 256 pixels (was 53 of 54)
   * - Scan shift (``make scan-sim SCAN_NETLIST=final``)
     - 16 chains pass, 19,190 scan flops; chains 12 to 15 of 1,807 (inverting),
       1,806, 1,808 (not inverting) and 153 (inverting)
   * - Scan-port proofs (``make scan-exceptions``)
     - proved at every level; ``scan_out[15:12]`` held low in functional mode
   * - Flat timing (``make flat-timing``)
     - setup +3.0 ps at SS, hold +15.7 ps at SS and +2.3 ps at FF
   * - ``make checks CHECK_STAGE=final``
     - pass: 143,986 placed cells against the plan's 143,100, SLVT 17.5%,
       channels 9.74 um, utilization 55.9% / 56.0%, round trip 8
   * - ``make check-sram-markers REVISION=final``
     - pass, 2,332 markers inside the 36 footprints

The final drop with the port buffers
------------------------------------

From the same tree database, with the flow of ece83b8: four gates and four
port buffers before global routing. Detailed routing (CUGR, 1 wire
overflow): 5,844, 1,114, 666, 44, 17, 15, 15, 10 and 10 markers in 58 min,
26.9 GB at its peak. Repair rounds: 1, 37 misses, setup -20.0 ps, hold
-2.7 ps, 41 repeaters, 1 buffer and 159 hold buffers, then 104 shift-mode
hold buffers (-37.9 ps); 2, 87 misses, 49 repeaters and 3 buffers; 3,
fourteen threshold swaps, setup -20.2 -> +2.6 ps; 4 to 7 and the swap stage,
nothing left. Flow's final report: setup +2.6 ps, hold +17.5 ps (SS) and
+2.1 ps (FF), 27,484 cells.

Sign-off: the first run failed only because the pending row for
``port_buffers`` had nothing left under it (sign-off wants such a row
removed); with the row removed (02856e9), recorded (7b605b5): **SIGNOFF
OPEN**, DRC alone open on its tool row (2,332 M4.W.3 markers, all inside the
SRAM footprints by ``make check-sram-markers``). Setup +2.6 ps (the same
allocator clock-gate enable), hold +3.1 ps at FF (functional and shift),
+17.5 ps at SS, shift +11.3 ps at SS, port skew 21.0 ps (functional, SS) and
24.7 ps (shift), clock slew 24.3 ps, no slew pin over (worst 303.1 ps of 320),
IR drop 1.91% / 1.98%, power 303.1 mW, ``port_buffers`` passes.

Own checks on its netlists (``REVISION=final``): four-state run **PASS**, 54
of 54; scan shift through all 16 chains (the same lengths and polarities);
scan-port proofs; flat timing setup +2.6 ps, hold +17.5 ps (SS) and +3.1 ps
(FF); ``make checks`` (143,986 placed cells) pass.

Not run
-------

The top's base with the gates and port buffers (its run of record is the one
above, without them, on the slices before their rebuild); the four-state run
on a base routed with the gates; ``make handoff-level`` and ``signoff run
--release`` at the tops.
