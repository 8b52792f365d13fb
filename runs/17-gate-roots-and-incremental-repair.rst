Clock gates beside their roots, and a repair stage that routes only what it changed
====================================================================================

Runs: the slice's base from the placed database of the previous record's run
(flow of commit 075a48e) through the clock tree, routing and repair stage with
the flow of commit bce9cc7 (four threads); the resolve engine's final drop
from the global-routing database of the previous record's run (its clock-tree
stage is the one of 075a48e) through detailed routing, the repair stage of
543a197 (which had nothing to repair, so the layout stands as routed) and
final views; the top's final drop from synthesis
on the partition views of the slice's final drop (flow of d6fbe87) and that
resolve engine final drop (ten threads in detailed routing); and repair-stage
trials on the previous record's routed slice base and routed top base.
Sign-off is ``signoff run`` on each level's files, recorded with
``--record``. Path figures are the flow's own unless they name sign-off.

The slice base's filter paths
-----------------------------

**Diagnosis.** The previous record left the slice base 31.2 ps short at SS
on paths from a row product behind ``g_eye[1].u_filter.u_gate_prepared`` into
a column step behind ``u_gate_lerp``. Every clock gate of the slice drives
one root buffer of its own subtree. Measured on the routed database's global
routes (flow of 075a48e, slow corner, clock arrival in ps):

.. list-table::
   :header-rows: 1

   * - Gate (``g_eye[1].u_filter``)
     - Gate to root
     - Gate delay
     - Root output
   * - ``u_gate_prepared``
     - 20.4 um
     - 56.4
     - 301.6
   * - ``u_gate_texel``
     - 19.3 um
     - 54.9
     - 303.8
   * - ``u_gate_lerp``
     - 0.3 um
     - 33.5
     - 260.6
   * - the other nine gates
     - 0.3 to 2.8 um
     - 28.3 to 35.3
     - 252.2 to 324.5

The two gates whose roots stood 19 to 20 um away are ``ICGx1`` cells driving
that wire and a ``BUFx12`` input: about 23 ps more in the gate and 17 ps more
in the root than their neighbours, so their whole groups came about 40 ps
late. The group balance measured them with the roots where the tree builder
put them (4.5 um from the gate); the legalizations that follow the balance
and the timing repairs moved the roots (a wide buffer, in the densest part of
the filter) away. The registers behind ``u_gate_prepared`` then launched at
396 to 417 ps, against 344 to 352 ps for the capturing leaves behind
``u_gate_lerp``, which is the gap that set the worst paths.

**Fix** (``flow/balance_clock.tcl``, ``keep_gates_at_roots``; commit
543a197). After each legalization in the partitions' clock-tree stage and in
the global-routing stage's repair, a clock gate further than
``GATE_ROOT_UM`` (5 um) from its root moves beside the root and is legalized
again; the gate's own input comes from a leaf buffer, which drives the longer
wire more easily. In the slice base it moved two gates, once, right after the
group balance.

.. list-table::
   :header-rows: 1

   * - Slice base
     - Before (flow of 075a48e)
     - After (flow of bce9cc7)
   * - ``u_gate_prepared`` to its root, gate delay
     - 20.4 um, 56.4 ps
     - 1.0 um, 30.5 ps
   * - ``u_gate_texel`` to its root, gate delay
     - 19.3 um, 54.9 ps
     - 1.0 um, 30.6 ps
   * - Setup after the clock tree (SS)
     - -7.1 ps
     - +7.9 ps
   * - Setup at global routing (SS)
     - -39.3 ps
     - +5.8 ps
   * - Setup, sign-off (SS)
     - -31.2 ps
     - +8.0 ps

Sign-off of the slice base with the flow of bce9cc7: **SIGNOFF PASS**, 28
checks. Setup +8.0 ps at SS (the same
filter path, now from ``u_mac.negative[1]``), hold +12.1 ps at FF, port skew
25.9 ps at SS, clock slew 36.8 ps at TT, IR drop 0.32% / 0.31%; DRC, LVS,
equivalence, gate-level runs, coverage and mutants pass. The repair stage
found 8 slew misses on the extraction (setup +8.1 ps, hold +3.5 ps), resized
and buffered them and added hold buffers to the 15 ps margin (219 cells, 430
nets routed again, 0 markers after the incremental route); shift-mode hold
was +15.0 ps and needed nothing. Its pending row is removed.

The repair stage on the routed database
---------------------------------------

**Diagnosis.** The repair stage of the previous records routed every net
again once it changed a cell, since this router did not take a routed
database's wires as routed, and at the top that meant about two hours for a
handful of slew and hold misses; the routed top of the previous record went
to its final views without the stage. Its misses were all of the kind the
stage repairs: 23 pins over the slew limit (469.8 ps at the crossbar's
``_22192_/Y``, on routes that go round the partitions where the placement
estimates went straight across), functional hold -10.9 ps into scan inputs
of the command unit, and in scan shift mode hold -44.2 ps at the ring node's
inputs (flow figures on the extraction), which no stage repaired: the flow
repairs hold on the functional constraints, where the ring node runs on
``ring_clk``.

Trial on the routed slice base of the previous record (one session, hold
repaired to a 20 ps margin so that there was work to route): the cells the
repair added, resized or moved were legalized with every other cell locked,
the wires of each net on them were taken off (2,059 nets, 1,057 cells
added), and ``global_route -start_incremental`` / ``-end_incremental`` round
the edits gave those nets guides. Detailed routing first stopped before its
first pass on ``DRT-1231`` (no access point) at the scan-enable pin of
``g_eye[0].u_filter.g_channel[2].u_channel.value[7]``, a net the repair had
not touched; with that net's wires taken off as well it ran to 0 markers
(984 after the first pass), with every net wired, in 14 min 51 s at four
threads and 8.9 GB. The other wires were kept as routed.

**Fix** (``flow/eco.tcl``, ``make eco``). The stage now runs in two sessions,
since a port delay set against a reference pin (the port budgets at the mean
clock arrival) can be neither replaced nor unset in OpenSTA, and the top's
ring ports are timed on ``ring_clk`` in the functional mode and on ``clk`` in
shift mode (reading the shift constraints over the functional ones stopped
on ``ring_in_valid``):

* functional pass: the routed layout's extraction, threshold swaps, then
  (only if slew, capacitance, hold beyond 5 ps, or a marker the router left
  asks for it) repair of slew and capacitance to ``ECO_REPAIR_MARGIN_PCT``
  (10%, on the extracted parasitics) and of hold, legalization of the new and
  changed cells with the others locked, and the wires taken off every net on
  them and every net named in the router's last marker report;
* route pass, on the shift mode's constraints where the level has them: hold
  repaired in that mode, the same legalization, and the incremental route;
  a pin that stops the router with ``DRT-1231`` has its net's wires taken off
  and the router starts again (the pin is read from the stage's log); the
  stage fails if any net with two pins or more is left without wires.

The first full run of the two passes on the slice base left 219 nets open at
sign-off (LVS, routing and parasitics failed on them): the hold buffers'
nets made in the functional pass got no guides, since the incremental router
takes only nets changed after its start, and touching a pin of each did not
count. Each such net is now made again under its own name in the route pass,
with its pins (and port) moved over. The stage's check after routing was not
run on that database itself; a script with the same test (a net with two
pins or more and no wire), run on it, counted the same 219 nets.

On the top's final drop the first incremental route counted 3,174 markers
after its first pass and 2,439 after its second, against 7,956 and 1,212 for
the full route of the whole top: 2,429 of the second pass's markers were M1
and M2 spacing between the kept wires of clock nets and VDD or VSS, and the
nets named were the tree's root and gate nets, which carry the tree's
non-default rules (946 nets at the top, 31 in the slice). The router checked
the kept wires against the rules' double spacing at the rails. The route
pass now sets those rules aside on nets that keep their wires while it
routes, and puts them back afterwards; the nets it routes again keep theirs.
The same route then went 726, 14, 3, 0 markers in 14 minutes.

After the repair stage has routed, setup was last timed on the extraction
from before the repair. A stage after it (``flow/eco_swap.tcl``, 10_swap)
times the repaired layout on its own extraction with the functional
constraints and swaps thresholds where setup or hold miss; flavour swaps
keep every wire.

The resolve engine's final drop
-------------------------------

The previous record's final drop (flow of 5b6445f) failed sign-off on port
skew alone (51.4 ps on ``request_valid``, the register that the tree builder
had left on a branch net). Routed again from the global-routing database of
the run with the flow of 075a48e, whose clock stage moves such registers to
a leaf, with the repair stage of this record (nothing to repair: setup
+14.6 ps, hold +7.8 ps, no slew or capacitance miss, no marker, shift-mode
hold +7.8 ps on the extraction, so the routed layout was kept):
**SIGNOFF PASS**, 28 checks. Setup +13.9 ps at SS (``req_slice[4]``), hold
+9.9 ps at FF, port skew 18.6 ps at SS (at most 46.25; 51.4 before), clock
slew 30.2 ps at TT, IR drop 0.26% / 0.21%, DRC, LVS, equivalence and
gate-level runs pass. Detailed routing took 1 h 38 min at four threads (peak
14.8 GB) and ended with no marker. Its pending row is removed.

The top's final drop
--------------------

The top's final drop, built from synthesis with the flow of commit 091377f
(the swap stage of a404ee3 added after its repair stage) on the views of the
slice's final drop (flow of d6fbe87) and the resolve engine's final drop
above; the clock tree allows for their mean arrivals (slice 318.6 / 227.6 /
174.7 ps, resolve engine 363.6 / 263.4 / 204.8 ps at SS / TT / FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (SS / FF)
     - Other
   * - placed
     - +3.0 ps
     - +14.2 / -27.2 ps
     - 20,602 cells
   * - clock tree
     - +21.1 ps
     - +21.5 / +8.7 ps
     - 26,255 cells
   * - global routing
     - +14.3 ps
     - +23.3 / +9.2 ps
     - CUGR wire overflow 0
   * - detailed routing, extracted
     - -59.5 ps
     - -8.0 ps
     - 14 slew misses (worst 585.5 ps), 1 marker; 1 h 33 min on ten
       threads, peak 25.7 GB (CUGR wire overflow 3 at the stage's own global
       route)
   * - repair stage, extracted
     - -10.4 ps
     - +9.8 ps; shift mode +3.0 ps
     - functional pass 150 cells and 319 nets, route pass (shift-mode hold
       -31.1 ps) 91 cells and 161 nets; 726, 14, 3, 0 markers, 14 min on ten
       threads, peak 23.8 GB
   * - threshold swaps
     - +1.0 ps
     - +24.8 / +9.8 ps
     - 4 cells

The worst path after detailed routing ran from ``u_resolve/req_slice[4]``
through the crossbar's ``_22252_`` (``AO22x1``, 52.1 fF, 585.5 ps of slew)
into ``u_slice_3/req_data[71]``: the routed wire goes round the partitions,
where the global-routing stage's estimates went straight across. The repair
stage buffered it. The worst path after the repair ran from ``retire_x[0]``
through the allocator's enable logic into the enable of the clock gate
``u_allocator_g_entry_60__u_gate_u_gate_west6`` (155.5 ps of slew at ``ENA``,
79.8 ps of gating setup), and the swap stage made four cells on it faster.
The one marker after detailed routing (``_01441_``, M4 spacing 70 nm from
``u_slice_1``'s west edge) was routed again by the repair stage and cleared.

Sign-off of this layout (recorded): SIGNOFF FAIL on two checks. Setup
+1.0 ps at SS, hold +3.0 ps (shift mode at SS; functional +24.8 ps at SS and
+10.3 ps at FF), port skew 30.2 ps, clock slew 29.5 ps at TT, IR drop 1.91%
(VDD) and 1.99% (VSS) at ``u_slice_0`` and ``u_slice_3``, levels (both
partitions' own runs pass for the GDS used), LVS, equivalence, crossings,
gate-level runs, coverage and routing pass. Electrical fails on 8 slew pins at
SS (worst 535 ps at ``_15034_/A1`` and ``_16513_/C1``, on the net behind
``wire6321``, a buffer that the repair stage added to the partition output
``slice_ret_data[131]`` and sized on pin loads alone) and on ``scan_out[15]``,
which shares the net of the ring chain's last register with that register's
own logic (the top's scan reordering put it there; the base's top has a
buffer). DRC fails on 2,250 M4.W.3 markers inside the partitions' SRAMs (the
tool row of the pending list; ``make check-sram-markers REVISION=final``
passes on them and fails on them moved 1 mm east).

Flat timing on the same netlists (``make flat-timing REVISION=final``): hold
+24.8 ps at SS and +9.5 ps at FF; setup -214.3 ps at SS (TNS -700.8 ps), from
``u_command.wr_data[78]`` into ``u_slice_3``'s ``write_data[78]``: the top's
``INVx5`` drives the long net to the slice, whose first cell there is an input
hold buffer (``hold4081``, ``BUFx2``) that takes 749.2 ps with that slew. The
slice's view was written for a ``BUFx8`` at its pin, and the top's timing on
the view passes the same path.

The own checks on the final drop's routed netlists: ``make scan-sim
SCAN_NETLIST=final REVISION=final`` shifts every chain of every level (19,190
scan flops at the top, 16 runs at the top, 4 at the resolve engine, 2 at the
slice, all pass); ``make scan-exceptions SCAN_NETLIST=final REVISION=final``
proves at every level; ``make checks REVISION=final CHECK_STAGE=final``
passes utilization (56.0% at both partitions), channels (9.74 um), SLVT
(block 17.4%), cell count (143,239 against the plan's 143,100) and round
trip (8 cycles). ``make fourstate`` passes both revisions (54 checks each),
but it runs on the RTL, not on the routed netlists; the four-state run of the
routed netlists has not been made (sign-off's gate-level runs pass on them).

The second round of the repair stage (``flow/eco.tcl``, 10_eco2): the first
round sizes the buffers it adds with their pin loads only, since their nets
have no parasitics until routed; the second round repairs on the first
round's extraction. It also gives an output port that shares its net with
other loads a buffer of its own. With the flow of 2fdc5bc the second round
(11 cells, 24 nets, one port buffer on ``scan_out[15]``, 422 then 0 markers)
took sign-off (recorded) to FAIL on electrical alone, with the DRC tool row
open: ``scan_out[15]`` now passes, 5 slew pins remain at SS, the worst still
533.4 ps at ``_15034_/A1``. The round had put a second ``BUFx2``
(``wire6562``) beside ``wire6321`` in the channel above ``u_resolve``, 89 um
from the two loads below it: a net that crosses a partition cannot be split,
since no cell can stand over the partition, and a buffer sized on pin loads
stays small.

Tried and dropped: driving such long-wire buffers (``wire*``, loads on
average more than 40 um away) with a ``BUFx12f`` (commits 297fb2e and
8595ee9; the first try also upsized a buffer in the partitions' clock feed
and stopped on a do-not-touch cell, so clock nets were left out). On the
final drop's second round, run again with it, 49 buffers became ``BUFx12f``
(109 nets routed again; 1,257, 15, 2, 0 markers; swap stage +1.5 ps). The
worst slew fell from 533.4 to 443.4 ps, but the pins over the limit rose
from 5 to 17 in sign-off's electrical check (stopped after that check; not
recorded): the larger buffers' inputs load the nets that feed them, among
them partition outputs. The change was taken back; the layout recorded for
the final drop is the second round above. The handling of do-not-touch cells
when a net is made again stays.

The top's base on this pass's partition views
---------------------------------------------

The routed top of the previous record (flow of 075a48e, on the slice base of
d6fbe87 and the resolve engine base of 7777439) went through this record's
repair stage with the partition views that now pass (slice base of bce9cc7,
resolve engine base of 075a48e), whose mean arrivals are about 10 ps earlier
(slice 310.7 against 320.7 ps, resolve engine 365.3 against 374.1 ps at SS).
First round: on the extraction setup -2.7 ps (-13.2 ps on the old views),
functional hold -10.9 ps, 22 slew misses, the two nets with markers; 297
cells, 606 nets routed again; route pass with shift-mode hold -44.2 ps, 92
cells, 173 nets; 0 markers. Second round: 57 slew misses, 15 cells, 34 nets;
0 markers. Swap stage: -2.2 -> +1.0 ps (3 cells).

Sign-off of the result (second round, recorded): SIGNOFF FAIL. Setup +1.0 ps
at SS, hold +5.1 ps at FF (shift mode +11.0 ps at SS), port skew 29.1 ps,
clock slew 27.3 ps, IR drop 1.91% / 1.99%, LVS, equivalence and gate-level
runs pass; levels passes too (both partitions' runs pass for these GDS; the
run failed it only on its pending row, now removed), and so does routing
(the two markers are gone, row removed). 49 pins stay
over the slew limit (worst 544.4 ps at SS): the first round's buffers were
sized on pin loads alone, and one of them (``wire6772``, ``BUFx2``) sits in
the channel above ``u_slice_2`` and drives the egress entries 72 um away
across the slice. The second round repaired 23 of the 57 nets the same way.
Sign-off's macro check also fails: the layout was made with the resolve
engine's earlier LEF, and the one that passes now differs from it (12
obstruction differences), so the base's top has to be placed and routed
again on these views; that has not been run.

Flat timing of the same netlists (``make flat-timing REVISION=base``):
setup -83.4 ps at SS (TNS -200.9 ps), from ``u_command.wr_data[72]`` into
``u_slice_3``'s ``write_data[72]``, the class of the final drop's flat miss
(the top's ``INVx6`` drives the long net; the slice's input hold buffer
``hold3571`` takes 640.9 ps there); hold +15.7 ps at SS and -3.1 ps at FF
(TNS -27.4 ps) from ``u_resolve``'s ``pix_data[54]`` register into the egress
entry ``value[54]``, where sign-off's timing on the view reads +5.1 ps.

The second round's results were written under a net's name by the first
version of the route pass (a loop over nets reused the variable that held the
round's name; fixed in commit 2fdc5bc); on this run they were renamed to
the round's names by hand before the swap stage, with their content
unchanged. The final drop's second round ran with the fixed script.
