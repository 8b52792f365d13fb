# Scan shift simulation

The flow swaps every plain flop for an SDFH scan flop and stitches the chains by location. We flush
every chain of every level in a gate-level simulation to show that the stitched netlist really shifts.
The SDFH has only QN, so each flop inverts and a chain of odd length gives back the complement of what
went in.

`chains.py` reads a level's netlist and follows each `scan_out` bit back through flops, buffers and
inverters to its `scan_in` bit, and through an AND whose other input comes from the `scan_mode` port
past buffers only (the top's gate that holds its own `scan_out` low outside test mode). At the top it goes on into the partitions' own netlists. It writes the
chain table (`chains.txt`) and the testbench setup with each chain's length and sense. The wiring
fails when a chain starts anywhere but its own `scan_in`, when a flop sits on two chains, or when a scan
flop is on none.

`scan_tb.sv` then runs the netlist in Verilator in shift mode. Only `clk` toggles. `scan_mode` and
`scan_en` are high, the reset pins are released, `ring_clk` and every functional input are held low.
Each chain is fed three segments, each as long as the longest chain plus 16 bits: a walking one, an
alternating pattern and a random one. Every chain gets its own stream, so crossed chains show up. A
chain passes when every bit comes out exactly one chain length after it went in, inverted where the
chain inverts.

## Running

| Target | Does |
| --- | --- |
| `make scan-sim` | every level of `REVISION` from the netlists that `SCAN_NETLIST` selects |
| `make scan-sim-bad` | the slice with two chains' links swapped, then with one scan input cut; both must fail |

`SCAN_NETLIST=place` (the default) copies each level's `6_place.odb` and writes its netlist with
`write_verilog`. `SCAN_NETLIST=final` takes the flow's `final.v` of each level. Output goes to
`build/scansim/REVISION-SCAN_NETLIST/`, with one folder a level (`chains.txt`, `build.log`, `sim.log`).

## Cell models

The kit ships Verilog models for RVT only, and they use primitive tables that Verilator does not read.
The models here come from the TT Liberty of every threshold through `read_liberty` in Yosys. Yosys
leaves out the clock gates, whose function is a statetable, and the Liberty has no taps, decaps or
fillers. `kit_cells.sv` models these. The SRAM macros use their behavioural models from `rtl/macros`.

At the top the partitions are built as Verilator hierarchical blocks, once each, which keeps the build
near one minute.

## Results on the base revision after placement

| Level | Chains | Lengths | Build | Shift |
| --- | --- | --- | --- | --- |
| `pool_slice` | 2 | 752, 751 | 19 s | under 1 s |
| `resolve_engine` | 4 | 1808, 1807, 1807, 1807 | 39 s | 1 s |
| `perentie_tbr` | 16 | slices 752 and 751, resolve engine as above, core 1807 x 3, ring 153 | 63 s | 6 s |

Every chain passed. With the swapped links both slice chains fail on all three segments, and with the
cut input the broken chain fails while the other passes. With `scan_mode` low the ring chain fails and
the others pass, because `ring_clk` then stays still.

The test is zero-delay, so it says nothing about hold on the shift paths. Chain lengths come from the
same netlist that is simulated, so a chain that is wired consistently but closes on itself is caught by
the flop count in `chains.py`, not by the simulation.
