Partition clock trees: wide leaves, group balance and useful skew
=================================================================

Runs: every partition level and revision built again from synthesis on a
clean build folder, four threads a stage and four to eight in detailed
routing, then ``signoff run`` at each routed level. The slice in both
revisions ran the flow of commit 07003f0 throughout, and the final drop ran
again with the flow of commit f55e025 (recorded). The resolve engine's base
ran the clock-tree, global-routing and detailed-routing stages of commit
2eee08f (before the group balance and the useful skew existed) and the repair
stage of commit f55e025; a first run of that stage (commit 07003f0, setup
-21.4 ps and hold -9.4 ps before the repair, -38.4 ps and -5.5 ps after its
reroute) was lost when its script changed under it. Its final drop ran the
flow of commit f55e025 to global routing; its detailed routing was stopped
twice to free memory for the other runs and has not finished. Path reports are the flow's own (placement or global-routing
parasitics, one corner a report) unless they name sign-off.

Causes
------

**Slice setup.** The worst path after global routing, flow of commit
2eee08f, ran from one filter channel's row product into the next channel's
column step::

   Startpoint: g_eye[1].u_filter.g_channel[0].u_channel.g_row[0].u_mac.two[2]$_DFF_P_
   Endpoint: g_eye[1].u_filter.g_channel[2].u_channel.column_step[20]$_DFF_P_
                         467.8  467.8   clock network delay (propagated)
                         362.3 1287.3   clock network delay (propagated)
                          30.2 1292.5   clock reconvergence pessimism
                               -63.8   slack (VIOLATED)

The data path took 865 ps of the 925 ps period; the loss was the clock: the
launching registers sit behind the clock gate ``u_gate_lerp`` and the
capturing ones on a free leaf, 48 ps apart at SS before on-chip variation
(447.8 against 399.9 ps on placement parasitics, 467.8 against 419.7 ps after
global routing). The wires were not the cause.

**Resolve engine, groups of registers.** The tree builder balances each
clock gate's subtree against the free registers by its own estimate, and
puts a chain of delay buffers ahead of the free registers' tree for it. After
the clock-tree stage of the final drop with the flow of commit 0e1ab3e (no
group balance yet), the groups' mean arrivals at SS were (placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Mean arrival
   * - free (behind three of the builder's delay buffers)
     - 615
     - 477 ps
   * - most gated groups
     - 6,000 or so
     - 400 to 450 ps
   * - earliest gated groups (``u_lookup`` stage and place gates, eye 0)
     - 204
     - 355 to 359 ps

The port budgets are set against the mean arrival, so the return-sample
registers, which are free and fed from ``ret_valid``, missed hold by 73.6 ps
after global routing in that run (reference register 369.1 ps, capture register 488.8 ps,
early arrivals at SS). In the base revision the same registers came 61 ps
before the mean instead (408.1 against 469.4 ps after global routing, flow of
commit 2eee08f), and missed setup from ``ret_valid`` by 23.2 ps.

**Wide leaves.** Below a clock gate the builder draws a small H-tree and
does not apply the cluster limits: the leaf ``clkbuf_2_3__f`` of
``g_eye[1].u_filter.clk_address`` drove 13 registers spread over
47.1 x 24.0 um, where sign-off had read 96.5 ps of clock slew at TT.

Changes
-------

* **Wide leaves split** (commit 2eee08f). A leaf whose sinks span more than
  50 um (half perimeter) is split in two along its longer side, again until
  every part is within the span; each part gets a buffer of the leaf's own
  master from the same input net. The slice's base has eight such leaves.
* **Setup margin** (commit 2eee08f). Setup after the tree and after global
  routing is repaired to a 20 ps margin.
* **Useful skew** (commit 0e1ab3e, ``flow/useful_skew.tcl``). A leaf whose
  registers capture with negative slack while the paths they launch have at
  least 40 ps more is clocked a buffer later, up to three; port registers keep
  their clock. In the slice's base, 18, 10 and 2 leaves moved in three rounds,
  and the worst slack after the tree went from -126.4 to -72.5 ps before
  repair. Since commit 232da78 the first register of each scan chain counts
  as a port register too (see the final drop's port skew below).
* **Groups balanced to the mean** (commit 23841b6, ``flow/balance_clock.tcl``).
  Each group of registers (the free ones, and those behind each clock gate)
  is measured and moved to within half a step (35 ps) of the mean arrival of
  all registers: the free group loses or gains one of the builder's delay
  buffers, an early gated group gets a buffer ahead of its gate, one step a
  group and round, six rounds at most. On the resolve engine's final drop,
  6,513 of 7,416 registers then lay between 420 and 460 ps (400 to 540 ps
  before).
* **Repair stage keeps a clean layout** (commit 07003f0). A routed layout
  with no slew, capacitance or hold miss on its extraction is kept as routed.
  An incremental reroute was tried for the repaired nets (other cells locked
  around the legalizer, the incremental global route for the changed nets,
  the other nets' wires kept): detailed routing's first pass in the slice
  ended with 701,031 violations, the kept wires not being taken as routed, and
  stopped on a ``checkConnectivity break``. Keeping every net's guides from
  detailed routing instead, with every wire taken off and the incremental
  global route giving the repaired nets theirs, ended the first two passes on
  the slice's final drop with 4,932 and 1,003 violations, against 5,065 and
  1,143 after a fresh global route (the trial was stopped there). Neither
  saves time, so every net is still routed again from a fresh global route
  after a repair.

Results
-------

Setup and hold at the stages are the flow's own summaries; routed figures
before the repair stage are its extraction; the last columns are sign-off's.

.. list-table::
   :header-rows: 1

   * - Level, revision (flow)
     - After the tree: setup / hold FF
     - After global routing: setup / hold FF
     - Routed, before repair: setup / hold
     - Sign-off setup / hold
     - Sign-off clocks
     - Sign-off verdict
   * - slice base, before (efe5198)
     - (not kept)
     - -17 repaired, -115 after its reroute
     - (not kept)
     - -68.9 / +8.0 ps
     - slew 96.5 ps on 8 pins
     - OPEN
   * - slice base (07003f0)
     - +2.1 / -1.1 ps
     - -32.2 / -3.1 ps
     - -14.5 / -12.5 ps
     - -30.0 / +5.5 ps
     - slew 65.7 ps on 10 pins; port skew 72.4 ps on 1 of 314
     - OPEN (slack, clocks)
   * - slice final, before (a75a63e)
     - (not kept)
     - (not kept)
     - (not kept)
     - -14.4 / -12.1 ps
     - port skew 59.1 ps on 4 of 314
     - OPEN; equivalence failed
   * - slice final (07003f0)
     - -4.5 / -17.0 ps
     - +1.4 / -27.4 ps
     - +4.6 / -15.7 ps
     - -6.3 / -6.2 ps
     - port skew 70.8 ps on 1 of 314; slew passes
     - OPEN (slack, clocks)
   * - slice final (f55e025)
     - -4.7 / -17.0 ps
     - +0.1 / -23.0 ps
     - +2.7 / -12.9 ps
     - +0.7 / -10.8 ps
     - pass
     - OPEN (slack)
   * - resolve base, before (a75a63e)
     - (not kept)
     - (not kept)
     - (not kept)
     - -29.2 / -14.5 ps
     - passes
     - OPEN (slack)
   * - resolve base (2eee08f, repair stage f55e025)
     - -24.3 / -2.5 ps
     - -29.7 / -9.7 ps
     - -32.9 / -3.3 ps
     - -33.5 / -1.3 ps
     - passes
     - FAIL (electrical: 5 pins 0.8 ps over), OPEN (slack)
   * - resolve final (f55e025), not routed
     - -6.5 / -15.2 ps
     - -21.1 / -10.3 ps
     - 
     - 
     - 
     - 

What the results show
---------------------

In the slice the filter's own paths now pass; what is left of setup is on
port paths, which carry hold buffers. The flow chooses the port budgets'
reference register when it reads the constraints, with the slow and fast
corners loaded together, and sign-off chooses it one corner at a time; on the
slice's routed final drop the flow chose
``g_eye[1].u_filter.g_channel[0].u_channel.value[1]`` and sign-off
``write_data[7]`` at SS. Hold buffers repaired against the one reference can
then cost setup against the other; this is read from the two choices and the
failing paths' buffers, and no path was timed against both references. The flow now reads the port constraints again
once the routes' parasitics or the extraction are known (commit f55e025),
which narrows but does not close that gap. The repair stage's full reroute
moved the resolve engine's setup by -17 ps in its first run, so a repair that
adds four hold buffers costs more than it gains there.

Not checked
-----------

The resolve engine's base was not built with the group balance and the
useful skew, and its final drop was not routed. The later changes (leaf
buffers moved to their sinks, commit f6e7f58; chain-first registers kept,
commit 232da78; port constraints read again in global routing, commit
f55e025) have not been
judged by sign-off except on the slice's final drop, whose second run has
them all. No level was judged by flat timing in this
pass, since the top has not been routed with these partitions.
