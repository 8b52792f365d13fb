The top's final drop on the current views, and the slice's recorded workload
===========================================================================

Runs: the top's final drop placed and routed from synthesis on the final-drop
partitions' current views (slice final of d6fbe87, resolve engine final routed
with the clock stage of 075a48e and the repair stage of 543a197), with the
flow of commit 69e319c and its seven repair rounds (238a797), ten threads in
detailed routing and repair; sign-off of that layout (recorded); flat timing,
``make checks``, ``make scan-sim``, ``make scan-exceptions`` and
``make check-sram-markers`` on its netlists; ``make handoff-level`` for it;
sign-off (recorded) and ``signoff run --release`` of both slice revisions with
the slice's own bench as its design bench.

The top's final drop
--------------------

Global routing (CUGR): 1 overflow, setup +20.6 ps, hold -2.2 ps (SS) and
-7.5 ps (FF). Detailed routing: 8,177, 1,122, 794, 90, 9, 6, 6, 4, 4 markers in
1 h 27 min, 29.5 GB at its peak. The repair stage's rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - On the extraction
     - Repair
     - Route
   * - 1
     - setup -19.4 ps (``retire_x[1]`` into ``u_allocator.retire_slot[3]``), hold -9.5 ps, 5 slew misses (``u_slice_1``'s ``wr_data[26]`` at 284.2 ps against 160)
     - 5 repeaters on 3 nets, 2 buffers, 239 hold buffers; shift-mode hold -30.4 ps, 96 hold buffers
     - 500, 19, 9, 0 markers
   * - 2
     - setup -42.4 ps, hold +9.8 ps, 22 slew misses (worst 554.1 ps at the egress entries' ``value[39]``)
     - 20 repeaters, 3 buffers, 2 hold buffers
     - 269, 0 markers
   * - 3
     - setup -42.4 ps, no slew or capacitance miss
     - 8 threshold swaps in five rounds: setup +1.0 ps
     - nothing to route
   * - 4 to 7
     - setup +1.0 ps, hold +10.0 ps, no slew or capacitance miss
     - nothing
     - nothing

The second round's setup miss is the first round's hold repair: on the
functional path from ``tile_tvalid`` into ``tile_tready`` three hold buffers
(``hold8446`` to ``hold8448``, 97.7 ps at SS) sat on a path that had 53.5 ps
of setup before the round. On the first round's extraction every endpoint
behind them had at least 54.1 ps of hold at FF, so they were more than that
path needed. The third round's functional pass, with nothing else to repair,
swapped the thresholds of 8 cells on the three failing paths in five
passes and took setup from -42.4 to +1.0 ps without new routing; the swap
stage after the seventh round had nothing left to do. The flow's final
report: setup +3.1 ps, hold +23.8 ps (SS) and +7.7 ps (FF), 27,534 cells, no
slew or capacitance miss.

Sign-off of that layout (recorded): **SIGNOFF OPEN**, DRC alone open on its
tool row (2,280 M4.W.3 markers, all inside the SRAM footprints by
``make check-sram-markers REVISION=final``; the same markers moved 1 mm east
fail it).

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded final drop (flow of 091377f, earlier views)
     - This run
   * - Setup at SS
     - +1.0 ps
     - +1.7 ps (``tile_tvalid`` into ``tile_tready``)
   * - Hold at FF / SS
     - +10.3 / +3.0 ps (shift mode)
     - +5.3 ps (``u_resolve``'s ``pix_data[12]`` into the egress) / +23.8 ps; shift mode +16.1 ps at SS
   * - Slew pins over the limit
     - 5 (worst 533.4 ps)
     - 0 (worst 317.7 ps against 320)
   * - Port skew at SS
     - 30.2 ps
     - 44.2 ps (``u_egress.out_beat[35]`` 44.2 ps early, against 46.25)
   * - Clock slew at TT
     - not noted
     - 27.0 ps
   * - IR drop VDD / VSS
     - 1.91% / 1.99%
     - 1.91% / 1.99%
   * - Power at TT
     - 302.8 mW
     - 302.9 mW

LVS, equivalence, macros, levels, crossings, grid, clocks, constraints,
bench, coverage, mutants, gate-level runs, power and routing pass. The port
skew passes with 2 ps to spare, against 26.5 ps on the base: the egress's
output registers sit on a leaf that the final drop's placement left early.

Flat timing of the same netlists passes: setup +3.1 ps at SS, hold +23.8 ps
at SS and +3.7 ps at FF. On the final drop's layout of 091377f it had missed
setup by 214.3 ps, the slew class that the views' input limits closed on the
base. ``make checks`` (channels 9.74 um, SLVT 17.3% of the block, 143,897
placed cells against the plan's 143,100, round trip 8 cycles), scan shift
through every chain (19,190 scan flops at the top) and the scan-port proofs
pass on these netlists. ``make handoff-level`` wrote the top's 67 views from
this run, whose manifest says SIGNOFF OPEN.

The slice's own bench as its design bench
-----------------------------------------

At a release sign-off counts only the design's bench for mutants. Through
the top's bench the slice caught 13 of 20 control mutants (bar 14). The seven
survivors were read in the RTL and in diagnostic runs that watched the slice's
ports inside the top. None of them changes the top's ports. The core reset
reaches the partitions for at least two edges, and the second clears a
pipeline valid bit that has lost its own reset. The gather crossbar takes a
slice's ``ret_valid`` only with the lane's own delayed request, so a valid
stuck high is dropped (36,185 stray valids in one workload run, with the
returns unchanged). Tiles are written in raster order, so an odd-row bank
also enabled on even rows is rewritten before the tile is published. The two
clock gates' reset terms change only power. No test through the top's ports
was found, and none was added.

The slice's own bench had been its design bench once before, and was taken
back because its power then came from seeded random runs (71.2 mW against
65.5 mW from the top's workload), on which the top's IR check failed
(previous record). Its bench now has a workload run that replays the inputs
of ``u_slice_0`` in the top's workload run, edge for edge
(``tests/slice_workload/``, recorded by ``make slice-workload`` from the
top-level testbench), and checks every return with its own scoreboard.

.. list-table::
   :header-rows: 1

   * - Slice, design bench
     - Control mutants
     - All mutants
     - Power, base / final
   * - top's bench through ``u_slice_0``
     - 13 / 20
     - 29 / 30 (with the slice's bench as an extra bench)
     - 65.475 / 65.464 mW
   * - slice's bench, seeded runs only
     - 18 / 20
     - 29 / 30
     - 71.2 mW (base)
   * - slice's bench with the workload replay
     - 18 / 20
     - 29 / 30
     - 65.476 / 65.465 mW

Both slice revisions passed sign-off (recorded, 28 checks) and
``signoff run --release`` (29 checks). The top's final sign-off above took
each slice's 65.46 mW from that run. The top's base was not signed off again,
since the slice's power did not move.

Not run
-------

The top's base was not placed or routed again. ``make signoff`` from a clean
checkout was not run. ``signoff run --release`` was not run at the tops,
whose DRC tool row is open.
