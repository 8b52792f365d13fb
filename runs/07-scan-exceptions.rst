Scan-port exceptions: proofs and the tester assertion
=====================================================

Runs: ``make scan-exceptions`` for both revisions and ``make scan-exceptions-bad`` for the base
revision, on the placed scan netlists that ``make scan-sim SCAN_NETLIST=place`` writes (flow of commit
d5e757b). The base partitions' netlists were written again from their ``6_place.odb`` of this pass,
and the base top and the final drop from the placed databases already in the build. ``make scan-sim
SCAN_NETLIST=place REVISION=base`` passed all 22 chains with the new assertion in the testbench. Yosys
ran on one thread, Verilator on four, on a machine at a load of 11 to 15. ``make scan-exceptions
SCAN_NETLIST=final REVISION=base`` ran on the routed netlists as well.

Exceptions inside one clock
---------------------------

The constraints hold eight such lines, all multicycle paths on the scan ports in functional mode. The
shift mode has none.

.. list-table::
   :header-rows: 1

   * - Lines
     - Exception
     - Reason given
     - Evidence
   * - pool slice functional, 18 and 19
     - ``set_multicycle_path 11 -setup`` and ``10 -hold`` to ``scan_out*``
     - the tester strobes scan_out only in shift mode, at 10 ns, and the top carries it straight to
       its own scan_out pin
     - tester assertion, scan_out structure at the slice, partition scan_out at the top
   * - resolve engine functional, 18 and 19
     - as above
     - as above
     - as above, at the resolve engine
   * - top functional, 48 and 49
     - ``set_multicycle_path 11 -setup`` and ``10 -hold`` from ``scan_in[0..14]``
     - the tester drives the scan ports only in shift mode, at 10 ns
     - formal proof at every level that nothing depends on scan_in in functional mode
   * - top functional, 50 and 51
     - ``set_multicycle_path 11 -setup`` and ``10 -hold`` to ``scan_out[0..14]``
     - the tester strobes them only in shift mode, at 10 ns
     - tester assertion, scan_out structure at the top

The other false paths are not inside one clock. ``set_false_path -hold`` between ``clk`` and
``ring_clk`` (top functional, 25 and 27) covers the crossings, which are bounded by ``set_max_delay``
and listed as synchronizer and qualified crossings in the sign-off configuration. ``set_false_path
-hold`` from ``rst_n`` and ``ring_rst_n`` (top functional 32, top shift 28) starts at ports that carry
no input delay. The sign-off configuration lists them as the reset crossing in functional mode and,
in shift mode, as resets that the tester moves only between shifts. The new tester assertion also
checks the resets stay released through the shift. The case analysis lines define the two modes and
are not path exceptions.

How the proof works
-------------------

Each level's netlist is read in Yosys with the kit's TT Liberty functions, the clock gate model of the
scan simulation and the SRAM port lists. Every flop, latch and clock-gate latch is cut out after
flattening, and so are the SRAMs and, at the top, the partitions. A cut element's output becomes an
input shared by two copies of the level, and each of its input pins (clock, next state, set, reset,
enable, SRAM and partition pins) becomes a compared output. With ``scan_en`` low (and ``scan_mode`` low
at the top), the gold copy keeps ``scan_in`` free and the gate copy ties it low. The miter of the two
is merged where the copies share logic, and SAT then has to show that no state and input make any
compared output differ. The states are free, so the result holds for every state, and by induction over
the cycles no register, clock, SRAM pin or output ever depends on ``scan_in`` in functional mode.

At the top the partitions are blackboxes, and their own proofs in the same run are the assumption.
The partitions' ``scan_in`` pins are left out of the comparison (they follow the top's ``scan_in`` by
design), and a separate SAT call for each partition shows that its ``scan_en`` pin is low. A run fails
if its count of cut elements differs from the registers, clock gates, SRAMs and partitions in the
netlist, if any cell but a plain gate remains after the cut, or if a SAT call passes 300 s.

The same run traces every ``scan_out`` bit back. Each is one register's output through buffers or
inverters, or at the top a partition's ``scan_out``, so no input has a combinational path to it. At the
top every partition ``scan_out`` reaches only the top's ``scan_out`` pins. The tester side is an
assertion bound into each level's netlist in the shift testbench. It fails when ``scan_en`` (or
``scan_mode``) is low or a reset is asserted at a clock edge, or when one of them moves during the
shift. The testbench compares ``scan_out`` in every shift cycle, so each compare is in shift mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, revision
     - Evidence
     - Result
     - Run time
   * - from ``scan_in``
     - pool slice, base
     - SAT miter: 1,503 registers, 12 clock gates, 8 SRAMs, 100 output bits
     - proved, no undriven nets
     - 39 s
   * - from ``scan_in``
     - resolve engine, base
     - SAT miter: 7,285 registers, 154 clock gates, 4 SRAMs, 231 output bits
     - proved
     - 95 s
   * - from ``scan_in``
     - top, base
     - SAT miter: 5,578 registers, 162 clock gates, 5 partitions, 93 output bits; partition
       ``scan_en`` low (5 SAT calls)
     - proved, on the partitions' proofs
     - 82 s
   * - from ``scan_in``
     - pool slice, resolve engine, top, final
     - as above (1,551, 7,412 and 5,578 registers)
     - proved
     - 49, 96, 77 s
   * - from ``scan_in``
     - pool slice, resolve engine, base, routed netlists (``SCAN_NETLIST=final``)
     - as above, with the routed ``final.v`` in the build (1,503 and 7,285 registers)
     - proved; the top fails for want of a routed netlist
     - 30, 78 s
   * - to ``scan_out``
     - every level, both revisions
     - each bit one register through buffers; partition ``scan_out`` only to the top's pins
     - holds
     - in the runs above
   * - to ``scan_out``
     - every level, base
     - tester assertion in the shift simulation
     - holds, 22 chains pass
     - 3 min for all levels

After the merge the miters had 2,400 to 15,400 SAT variables. Most of a run goes to flattening and
to the merge itself. The top's six SAT calls took 16 s together, mostly to import the circuit. Without
the merge the slice miter (646,245 variables) ran into the 300 s limit in a trial, and that run failed
as it must.

Bad inputs
----------

Each of these must fail, and ``make scan-exceptions-bad`` fails if one passes or fails for another
reason.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure seen
   * - slice with ``scan_en`` left free
     - the counterexample names the chain heads ``g_eye[1].u_filter.g_channel[2].u_channel.column_step[17]``
       and ``g_eye[0].u_filter.request[35]`` (next state)
   * - slice with ``scan_in[0]`` ORed into the D input of ``g_bank[0].u_bank.read_address[0]``
     - the counterexample names that register alone
   * - slice with ``scan_out[0]`` gated by ``rst_n``
     - the scan_out trace stops on the AND gate
   * - top with ``scan_en`` left free
     - the proof that a partition's ``scan_en`` is low fails (at ``u_slice_3``, the first one tried)
   * - slice shift simulation with ``scan_en`` tied low
     - ``Assertion failed in scan_tb.u_dut.u_pool_slice.u_tester_mode`` at the first clock edge (5 ns)

Not covered
-----------

- The top was proved on its placed netlist only. Its clock tree, hold repair and routing add buffers
  later, and the top has no routed netlist yet. The partitions' routed netlists in the build were
  proved for the base revision, but they may predate the placement proved above, since the partitions
  were being routed again during these runs.
- The proof is logical. That a static ``scan_en`` keeps ``scan_in`` transitions from reaching the flop
  inside the scan flop is a property of the cell, which was not checked here.
- The Liberty functions of the TT corner stand for every corner, and the clock gate is cut at its pins,
  so its model does not enter the proof.
- At the top the partitions' netlists give only their port lists, and the top's proof rests on the
  partitions' proofs of the same run.
- The tester assertion skips time zero, where the partitions' pins at the top read low until the
  first evaluation. A pin that stayed low is caught at the first clock edge (5 ns), and no bit is
  compared before then, since the first one takes a chain length to come out.
- The tester assertion binds the project's tester model, not a production test program. The
  multicycle paths to ``scan_out`` stay correct only while the test program keeps to shift mode for
  every strobe.
- The comments beside these exceptions in the constraints still give only the tester's reason. They
  are left as they are in this pass, because the constraints are inputs of every stage of the flow.
