# Scan port proofs

In functional mode the constraints time the core chains' scan ports with the shift period (a multicycle
of 11 core cycles). We back that with a formal proof on the scan netlists for the inputs, and with the
tester model for the outputs.

## scan_in

`prove.tcl` reads a level's netlist in Yosys, with the kit's Liberty functions for the cells, the clock
gate model from `flow/scan_sim/kit_cells.sv` and the SRAM ports from `rtl/macros`. After flattening,
every storage primitive (flop, latch, the clock gate's latch) becomes a `scan_proof_state` box, and
these boxes, the SRAMs and, at the top, the partitions are cut out. A box's output becomes an input
that both copies below share, and every input pin of a box (clock, next state, set, reset, enable,
SRAM and partition pins) becomes an output to compare. What is left is combinational.

The functional case analysis is applied (`scan_en` low, and `scan_mode` low at the top). The gold copy
keeps `scan_in` free, and the gate copy has it tied low. A miter compares every output of the two, and
SAT must show that no assignment of state and inputs makes them differ. Yosys merges the logic that the
copies share before the SAT call, which leaves a few thousand cells and makes the call take seconds.
Because the states are arbitrary, the result covers every state and not only the reachable ones. By
induction over the cycles, no register, clock, SRAM input or output ever depends on `scan_in`.

At the top the partitions are blackboxes, and their own proofs are the assumption. The pins that
carry the top's `scan_in` into a partition's `scan_in` are left out of the comparison, and a separate
SAT call shows that each partition's `scan_en` pin is low.

Each run checks its model too. The number of cut boxes must equal the registers, clock gates, latches,
SRAMs and partitions counted in the netlist, and no cell other than plain gates may remain after the
cut. Undriven nets would be shared by both copies, and their number is reported (zero so far).

## scan_out

The same run shows that every `scan_out` bit is one storage element's output, or at the top a
partition's `scan_out`, through inverters or buffers only, or is held low by the case analysis. The
top gates its own chains' `scan_out` with `scan_mode`: in a copy of the design with its constants
folded, such a bit has no cell left and a SAT call proves it 0 (one more proof for each). At the top each partition's `scan_out`
reaches nothing but the top's `scan_out` pins. The tester side is the assertion in
`flow/scan_sim/scan_tb.sv`. It is bound into every level and fails when `scan_en` (or `scan_mode`) is
low or a reset is asserted at a clock edge, or when one of them moves during the shift. The testbench
compares `scan_out` in every cycle, so every compare falls in shift mode.

## Running

| Target | Does |
| --- | --- |
| `make scan-exceptions` | all three levels of `REVISION` on the netlists that `SCAN_NETLIST` selects |
| `make scan-exceptions-bad` | five bad inputs that must each fail |

The bad inputs are the slice proved with `scan_en` left free, a slice with `scan_in[0]` ORed into a
register's D input, a slice with `scan_out[0]` gated by `rst_n`, the top with `scan_en` free, and the
slice's shift simulation with `scan_en` tied low. The netlists are the ones that `make scan-sim` writes.
They are built only when missing, and a netlist older than its placed database is reported. Results
go to `build/scanproof/REVISION-SCAN_NETLIST/`, one folder a level with `result.txt` and the Yosys log.
A SAT call that runs past 300 s, or a Yosys run past 900 s, is a failure.
