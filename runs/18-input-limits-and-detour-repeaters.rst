Partition input limits, detour repeaters and the top's base placed and routed again
====================================================================================

Runs: the top's base from synthesis on this record's partition views (slice
base of bce9cc7, build of the previous record; resolve engine base of
075a48e), with the flow of commits 5a7d3bf to 238a797 (ten threads in detailed
routing and repair); the repair stage
of the same flow on the previous record's routed top final drop (routed with
the flow of 091377f); functional-pass trials of the repair stage on that
final drop's first repair round; release runs of both partitions in both
revisions. Sign-off is ``signoff run`` on each level's files, recorded with
``--record`` unless it says ``--release``. Path figures are the flow's own
unless they name sign-off.

Flat timing: slow inputs that the views could not see
-----------------------------------------------------

**Diagnosis.** The previous record's flat timing of the final drop missed
setup by 214.3 ps at SS from ``u_command.wr_data[78]`` into ``u_slice_3``'s
``write_data[78]``, while the top's own sign-off passed the same path. Read
again with slews and loads (``sta`` on the routed netlists and parasitics of
every level): one ``INVx5`` drives ``u_command.wr_data[78]`` to all four
slices, 87.7 fF of wire, and the slices' input hold buffers (``hold4081``,
``BUFx2``) see 1,554.9 ps of slew at their pins; the wire takes 520.5 ps and
the buffer 228.8 ps. The partitions' views (``write_timing_model``) give each
input's setup and hold constraint as a single value, taken at a sharp edge,
and carry no transition limit, so neither the top's timing nor sign-off's
electrical check read the slew at a partition pin.

**Fix (commit c054214).** Every data input of a view carries a transition
limit of 160 ps (``flow/abstract.tcl``). At 160 ps a ``BUFx2`` at SS with
1.4 fF takes 37 ps more than at 10 ps (66.7 against 29.7 ps in the kit's
table), inside the quarter period that a partition keeps for its inputs. The
top's repair and sign-off's electrical check now hold the top's nets to it.
Global placement of the top's base found 355 slew violations and inserted
1,034 buffers (174 and 557 on the previous record's run without the limit).

Nets round a partition
----------------------

**Diagnosis.** The previous record's final drop kept 5 pins over the slew
limit, worst 533.4 ps at ``_15034_/A1``. Its wires, read from the routed
database: the net from the repair buffer ``wire6562`` at (110.8, 237.1) um in
the channel above ``u_resolve`` to its two loads at (110.1, 148.0) um below it
runs 133.9 um on M2 and 89.5 um on M3, round the partition through the west
strip, where the straight way over the partition (M7) is 89 um. The repair's
buffering puts its buffers on a Steiner tree of the pins, here across the
partition, so the buffer lands at its near end and the net behind it takes
the detour. On the routed database before that round, the partition output
``slice_ret_data[131]`` itself went the same way (92.7 um of M3 down the
strip, 68.5 um of M4 and 69.5 um of M6 along the channel).

**Fix (commits 57441e4, 5a7d3bf, 390c2ba).** The repair stage's functional
pass reads each slew-violating net's routed wire as a graph
(``flow/eco_repeat.tcl``). Where the routed path to the load is more than 1.5
times the straight distance and over 60 um, or longer than 120 um, it puts
``BUFx6f`` repeaters along that path, at most 80 um of route apart, each at
the last point before that span where a cell can stand (on a row, outside the
partitions, on the path or within 2 um of it), and moves each load to the last
repeater before it. The first version put one repeater at the placeable point
nearest the middle; on the base's second round that left a flop driving
140 um of a 217 um detour round ``u_slice_0`` (the middle lay beside the
partition), so the chain replaced it. The stage also has a third round now.

On the final drop's first round (functional pass alone, with the new views),
the chain placed 47 repeaters on 14 nets, among them the net above (two
repeaters in the west strip beside ``u_resolve``).

The top's base
--------------

Placed and routed from synthesis on this record's partition views. Global
routing (CUGR): 5 overflow, setup +18.1 ps, hold -6.0 ps (SS) and -7.7 ps
(FF) on one endpoint each. Detailed routing: 7,671, 1,022, 658, 33, 7, 6, 6,
0 markers in 1 h 57 min on ten threads, 26.9 GB at its peak.

Repair stage:

.. list-table::
   :header-rows: 1

   * - Round
     - On the extraction
     - Repair
     - Route
   * - 1
     - setup +3.4 ps, hold -6.7 ps, 7 slew misses (worst 367.2 ps), ``scan_out[15]`` sharing its net
     - port buffer, 4 repeaters, 2 buffers, 183 hold buffers (190 cells, 378 nets); shift-mode hold -46.5 ps, 94 cells, 183 nets
     - 235, 7, 2, 0 markers
   * - 2
     - setup +3.5 ps, hold +8.4 ps, 24 slew misses (worst 577.0 ps), on nets that round 1 added or routed again
     - 7 repeaters (one a net, the first version), 3 buffers, 6 hold buffers (16 cells, 29 nets)
     - 30, 0 markers
   * - 3
     - setup +3.5 ps, hold +1.1 ps, 4 slew misses (354 ps at the egress entries' ``value[36]``)
     - 4 repeaters on 2 nets, 1 hold buffer (5 cells, 8 nets)
     - 0 markers

The third round's first run found the 4 misses and placed no repeater: their
loads' names hold brackets, which the database keeps escaped (fixed in
390c2ba; a name found neither way now stops the stage). The swap stage had
nothing to swap. Final: setup +3.5 ps, hold +16.7 ps (SS) and +0.9 ps (FF),
27,387 cells, no slew or capacitance miss in the flow's report.

Sign-off of that layout (recorded): setup +3.5 ps, hold +6.3 ps at FF (from
``u_resolve``'s ``pix_data[39]`` into the egress), +26.8 ps at SS, shift mode
+17.0 ps, port skew 26.5 ps, clock slew 28.4 ps, IR drop 1.91% / 1.99%;
electrical passes (the partition pins' worst 99.2 ps against 160), macros
pass (the two pending rows had to go), DRC open on its tool row; levels
failed on a release run of the slice that had failed (below).

Hold between the views and flat timing
--------------------------------------

Flat timing of the same netlists: setup +3.5 ps (the base's flat setup was
-83.4 ps before the input limits), hold +19.4 ps at SS, -1.8 ps at FF
(TNS -14.3 ps), from ``u_resolve``'s ``pix_data[39]`` into the egress. On the
same path sign-off read +6.3 ps: the capture clock agrees to 0.1 ps, and the
resolve engine's view gives its clock-to-output arc 8.4 ps (3.5%) later than
flat timing's path through the netlist. The top's constraints now give the
partitions' data arcs an early derate of 0.90 where they are views (commit
69e319c; in flat timing they are netlists and the derate is not set), and the
top's repair takes any hold miss (``REROUTE_HOLD_PS = 0``).

The third round again with the derate: hold -1.2 ps on the extraction, 57
hold buffers on the egress paths, 4 repeaters. Sign-off then read 172 slew
pins (worst 556.9 ps at the egress entries): the incremental router had taken
the hold buffers' nets round ``u_slice_2``. Flat timing of that layout passes
(setup +3.5 ps, hold +20.2 ps at SS, +6.8 ps at FF). A fourth round: 116
repeaters on 62 nets, 9 buffers, 6 hold buffers; 929 markers to 0; 5 slew
pins left (``u_slice_3``'s ``wr_data[26]`` at 218.4 ps against 160, and the
egress entries' ``value[20]``), both on nets routed round ``u_slice_2``. A
fifth round: 2 repeaters, 16 hold buffers.

Sign-off of the fifth round (recorded): setup +3.5 ps, slack passes in
every mode and corner (36 items; hold +4.2 ps at FF, +26.8 ps at SS, shift
mode +17.5 ps), LVS, equivalence, macros, levels, crossings, grid, clocks,
constraints, bench, coverage, mutants and gate-level runs pass; SIGNOFF FAIL
on 12 slew pins at SS (worst 504.4 ps at the egress entries' ``value[46]`` D
pins) and on IR drop at VSS, 2.16% against 2.1% (VDD 2.08%), with the DRC
tool row open (2,400 M4.W.3 markers, all inside the SRAM footprints by
``make check-sram-markers``). The IR figures rose from 1.91% / 1.99% on the
same grid because the top's IR check takes the slices' power from their own
sign-off runs, which since the bench change come from the slice bench's
seeded random runs: 71.2 mW a slice against 65.5 mW from the top's
workload. The fifth round's 16 hold
buffers were again routed round ``u_slice_2``, whose M7 the picture shows
nearly full (``runs/layout_top.png``). Flat timing of the fifth round's
netlists passes: setup +3.5 ps, hold +21.6 ps at SS and +6.8 ps at FF.
The fourth round's netlists pass ``make scan-sim`` (18,871 scan flops at
the top), ``make scan-exceptions`` and ``make checks`` (channels, SLVT,
129,988 placed cells, round trip).

A trial of a sixth round, with the incremental route given the whole of M7
(``ECO_TOP_LAYER_ADJUSTMENT = 0`` against 0.25 elsewhere), ran on a copy of
the fifth round's database: 14 repeaters, 2 hold buffers; on its own
extraction 2 pins stayed over the slew limit, by 0.5 ps (320.5 ps at the
egress entries' ``value[11]``), hold +10.0 ps and setup +3.5 ps in the flow's
timing. The setting went into the top's flow (commit 238a797) with a sixth
and a seventh round, and the fifth round's layout went through them: the
sixth as in the trial, the seventh 1 repeater on the last net; the flow's
final report then has no slew or capacitance miss (setup +3.5 ps, hold
+16.7 ps at SS and +0.9 ps at FF, 27,609 cells).

Sign-off of the seventh round (recorded, with the pending rows of the fifth
round's electrical and IR misses removed): **SIGNOFF OPEN**, DRC alone open
on its tool row (2,400 M4.W.3 markers, all inside the SRAM footprints by
``make check-sram-markers``). Setup +3.5 ps at SS; hold +4.9 ps at FF,
+26.8 ps at SS, shift mode +17.5 ps; port skew 26.5 ps; clock slew 28.4 ps;
no slew pin over (the partition pins' worst 113.7 ps against 160); IR drop
1.91% / 1.99% (the slices' power from their runs with the top's bench);
LVS, equivalence, macros, levels, crossings, grid, clocks, constraints,
bench, coverage, mutants, gate-level runs, power and routing pass. Flat
timing of the same netlists passes: setup +3.5 ps, hold +21.6 ps at SS and
+6.8 ps at FF.

Tried and taken back
--------------------

At a release, sign-off counts only the design's own bench for mutants. The
slice's design description named the top's bench (through ``u_slice_0``), and
the release runs of the slice failed on control mutants, 13 of 20 caught
against 14: six of the survivors leave a sample in the filter pipeline across
a reset, which the top's reset and crossbar mask. A check of the slices'
return protocol at their ports inside the block (commit 24fed88) caught two
more of them, but sign-off's design check does not allow a bench to reach
inside the design (``bench/inside``, 12 places), and it was taken back
(282f296). The slice's design description then named the slice's own bench
(``tb/pool_slice_tb.sv``, commit 4ca22e4): with it alone, sign-off's draw catches 18 of 20
control mutants and 29 of 30 overall, coverage and the gate-level runs pass.
Both slice revisions then passed sign-off (recorded, 28 checks) and
``signoff run --release`` (29 checks); the resolve engine's release runs pass
in both revisions with its design bench unchanged. Release runs are not
recorded (sign-off compares a release with the record).

That change was taken back too (commit c7316b0). With the slice's own bench
as its design bench, the slice's power came from that bench's seeded random
runs, 71.2 mW against 65.5 mW from the top's workload run, and the top's IR
check, which takes each slice's power from its own sign-off run, read 2.16%
at VSS against 2.1% on the fifth round's layout (1.91% / 1.99% on the same
grid with the workload's power). The top's bench is the slice's design bench
again, the slice's bench an extra one, and both slice revisions pass
sign-off again (recorded; 65.5 mW at the base); their release runs miss the
control mutant bar, 13 of 20 against 14 (not run again).
