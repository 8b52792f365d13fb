Reset gates, scan tails that the reset sets, and a build from a clean checkout
==============================================================================

Runs: every partition of both revisions placed and routed from synthesis in a
clean checkout with an empty build folder, with the flow of commit 4163cb8
(reset pass and scan tails) and the swap stage of ece8ba6; sign-off of each
(recorded); scan shift through every chain of their routed netlists; the
four-state run on netlists after the clock tree; the top's final drop from
synthesis on those partitions, its sign-off (recorded) and the own checks
on its netlists.

The four-state run on routed netlists
-------------------------------------

Both revisions' routed netlists (the recorded tops of 69e319c and their
partitions) failed the four-state run, 25 of 54 checks clean, for two causes
read from its log:

* Synthesis folded the synchronous reset of some resolve-engine toggles into
  their next-state logic. The flop's D became, for example,
  ``OA21(QN, AND3(...), NAND2(QN, AO21(...)))``: while the reset holds, that
  is ``QN & !QN``, 0 in silicon and X in simulation, so the flop never leaves
  X (``bank_generation[1:0]`` of both eyes' descriptor windows and eye 0's
  ``claim_parity``). At 1.59 us the window's and the walker's clock gates got
  unknown enables, and every control output followed.
* Every chain ended on a data flop without reset, so every ``scan_out`` bit
  was unknown outside scan mode.

Fix (4163cb8): ``flow/reset_xlock.py`` runs after Yosys on the mapped
netlist. It simulates it in three values with the reset ports held
(``RESET_HOLD`` in each level's settings) until nothing changes, takes each
flop from a synchronous-reset register that is still unknown, and tries to
prove, by case splits on a three-valued evaluation of its D cone, that one of
the cone's inputs that is known during reset forces D to the reset value
whatever the other inputs are. Where that holds it gates D with that input,
which changes no function. It also lists the flops that are known once the
reset has settled; the stitcher ends each chain on the last of them in chain
order (a register with a synchronous reset on an active-low input first) and
the reordering after the tree keeps it last. The pass's own test
(``tests/flow/reset_xlock_test.sh``, in ``ci-flow``) gates a folded toggle,
leaves a flop with no reset and a flop forced to the other value, and stops on
an instance that it cannot read.

What the pass did on this build (``build/LEVEL-REV/1_synth_reset.log``):

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - From sync-reset registers
     - Gated
     - Known after reset
   * - ``pool_slice`` base / final
     - 1,503 / 1,551
     - 19 / 19
     - 0 / 0
     - 16 / 16
   * - ``resolve_engine`` base
     - 7,285
     - 676
     - 4 (``bank_generation[1:0]`` of eye 0, ``[0]`` of eye 1, ``claim_parity``)
     - 787
   * - ``resolve_engine`` final
     - 7,412
     - 705
     - 5 (both eyes' ``bank_generation[1:0]``, ``claim_parity``)
     - 751

The flops that stay unknown (234 base, 262 final in the resolve engine) are
data registers whose "reset" is a data condition that Yosys took as a
synchronous reset (``$_SDFF_PP0_`` clears of the lookup's selects, the delay
line's stage information); none of them has an input that is known during
reset. The slice's synthesized netlist is byte for byte what it was.

Four-state run on the final drop's netlists after the clock tree (the slice
and the resolve engine from this flow, the top still the recorded one): the
case ran to its end, 256 pixels, 53 of 54 checks clean; the one left is the
top's own ``scan_out``, on chains that the recorded top does not end on reset
flops (was 25 of 54, no pixel).

The slice base's filter path
----------------------------

With the chains' new tails, the slice base's scan reordering and its hold
buffers moved, and sign-off found setup -0.9 ps at SS, one endpoint: the
filter path from ``g_eye[1]``'s channel 0 row product
(``u_mac.two[2]``) into channel 2's ``column_step[19]``, the class of the
earlier partition setup finding. Every gate on it was SLVT already, so the
swap stage had nothing to swap (0 cells); the launching registers were LVT,
the flavour that the flow gives registers. The swap stage now swaps a failing
path's launching register one flavour faster where the paths from it keep the
hold margin plus 15 ps, round by round, and takes the swaps back whole if
hold then misses (ece8ba6). On that database: ``u_mac.two[2]`` and then
``u_mac.two[1]`` to SLVT, -0.90 -> -0.72 -> +1.05 ps, hold unchanged.

Partitions from the clean checkout (recorded)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Port skew (ps)
     - Clock slew (ps)
     - IR drop VDD / VSS
     - Cells (flow)
   * - ``pool_slice`` base
     - SIGNOFF PASS
     - +1.1
     - +5.1
     - 30.7
     - 40.2
     - 0.32% / 0.31%
     - 23,635
   * - ``pool_slice`` final
     - SIGNOFF PASS
     - +22.3
     - +7.9
     - 24.6
     - 44.0
     - 0.30% / 0.32%
     - 26,666
   * - ``resolve_engine`` base
     - SIGNOFF PASS
     - +7.9
     - +10.4
     - 17.6
     - 31.9
     - 0.26% / 0.21%
     - 40,611
   * - ``resolve_engine`` final
     - SIGNOFF PASS
     - +0.5
     - +9.8
     - 37.2
     - 33.2
     - 0.26% / 0.21%
     - 42,689

The resolve engine's final drop reads +6.5 ps in the flow's own final report
and +0.5 ps at sign-off; sign-off's worst path starts at the ``ret_valid[0]``
input with the port's driving cell from the constraints.

During this build two resolve-engine detailed routes (17 GB each) and two
sign-off runs together ran the machine out of memory, and the kernel stopped
the resolve base's detailed routing; it was routed again alone from its global
routing, with the same keys.

Scan shift through every chain of the routed partitions passes
(``make scan-sim SCAN_NETLIST=final``, partition levels): slice chains of 752
and 751 flops (base) and 776 and 775 (final); resolve-engine chains of 1,822
and three of 1,821 (base) and four of 1,853 (final).

The top's final drop on these partitions
----------------------------------------

Synthesis: the reset pass found no stuck flop at the top (5,578 flops, 373
from synchronous-reset registers, 1,179 known after reset). The chains end on
``u_retire.head_done``, ``retire_hit``, ``u_allocator.g_entry[31].valid`` and,
on the ring, ``ring_out_valid``; chain 14 held no register reset by
``rst_n`` and took ``g_entry[31].valid``, which is known after reset without
a reset of its own.

Global routing (CUGR): 2 overflow, setup +18.9 ps. Detailed routing: 7,882,
1,072, 811, 54, 22, 21, 21, 6, 6 markers in 1 h 28 min, 27.3 GB at its peak.
Repair rounds: 1, setup -8.7 ps, hold -2.3 ps, 37 detour repeaters, 2 buffers
for 3 slew misses, 161 hold buffers and 110 shift-mode hold buffers (shift
hold -39.6 ps), routed to 0 markers; 2, setup -11.9 ps, 82 detour repeaters
and 5 buffers for 25 slew misses; 3, one slew miss, 3 repeaters; 4, eleven
threshold swaps, setup -11.9 -> +2.7 ps; 5 to 7 and the swap stage, nothing
left. Flow's final report: setup +2.7 ps, hold +18.7 ps (SS) and +9.6 ps (FF),
27,516 cells.

Sign-off (recorded): **SIGNOFF OPEN**, DRC alone open on its tool row, tried
again with version 1.6d: 2,332 M4.W.3 markers, all inside the 36 SRAM
footprints by ``make check-sram-markers REVISION=final``. Setup +2.7 ps
(``retire_eye`` into the allocator), hold +5.6 ps at FF, +18.7 ps at SS,
shift mode +8.6 ps, port skew 27.2 ps (was 44.2 ps), clock slew 24.4 ps, no
slew pin over (worst 299.2 ps of 320), IR drop 1.91% / 1.98%, power
303.2 mW.

Own checks on its netlists and the partitions' (``REVISION=final``): flat
timing setup +2.7 ps, hold +18.7 ps (SS) and +8.0 ps (FF); ``make checks``
(143,987 placed cells, SLVT 17.5%, channels 9.74 um, round trip 8) passes;
scan shift through all 16 chains passes; the scan-port proofs pass. The
four-state run on the routed netlists ran the case to its end (256 pixels)
with 53 of 54 checks clean: the top's ``scan_out`` was unknown for 245 of
2,379 samples from 1,314 ns, on chain 14's tail. The stitcher now ends every
chain on a register reset by ``rst_n`` and lets a chain without one take the
nearest from a chain with two or more (c449186; on this top's global
placement, chain 14 takes ``u_retire.read_pointer[2]`` from chain 13,
118.3 um from its last flop). This top has not been routed again with it.

Not run
-------

The top's base on these partitions (started after the final drop's sign-off;
not finished at this record), and with it the base's own checks; the final
drop's top with the stitcher of c449186; ``signoff run --release`` on these
runs.
