Partitions: ports, scan order, channels and the repair stage
============================================================

Runs: ``make final abstract`` for ``pool_slice`` and ``resolve_engine`` in the
base revision and for ``pool_slice`` in the final drop, from the clock-tree
stage on (placement unchanged from the flow of 6c5e5b8; the final drop placed
again on the wide M5 grid), then ``signoff run`` at each. The slice base went
through the repair stage of commit efe5198 (with setup repair by sizing), the
resolve engine and the slice's final drop through that of commit a75a63e (no
setup repair). Detailed routing ran on six or eight threads, every other stage
on four.

Changes
-------

* **Port constraints after the tree.** The clock-tree stage reads the
  partition's port constraints again once the tree exists, so that the repairs
  time the ports against the tree's mean arrival, as sign-off does. Before, the
  reference register was picked on the placed database.
* **Scan chains reordered by clock leaf** (``flow/scan_reorder.tcl``). Each
  chain keeps its flops and its ports, and its flops are ordered leaf net by
  leaf net, nearest first. At the resolve engine the four chains of 1,821 flops
  each now change leaf 215 to 251 times, and most shift paths no longer cross
  between leaves.
* **No routing outside the core at edges without pins**
  (``flow/route_bands.tcl``). The slice's routed signals reached y = 60.876 um,
  0.94 um above its core, and the abstract's blockage grew with them, taking
  that much from the top's channel at the slice's north edge. Global routing
  now gives no capacity between the core and a die edge without pins.
* **Repair stage on the routed layout** (``flow/eco.tcl``, ``make eco``). It
  extracts the routed layout, repairs slew, capacitance and hold on those
  parasitics, and routes the design again. The router's incremental mode on a
  routed database left about 3,900 untouched nets open (``checkConnectivity
  break``, then a crash), so every net is routed again from a fresh global
  route. Setup repair on the extracted layout stopped OpenROAD with a
  segmentation fault (``rsz::RepairSetup::repairSetup_Legacy``) at the resolve
  engine and the slice's final drop, with and without buffering, so the stage
  repairs no setup.

Growth after placement (finding 11)
-----------------------------------

Cells by the name the flow gives them, count and area in um2, resolve engine
base:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
     - Clock buffers
     - CTS dummy loads
   * - Clock tree, flow of 6c5e5b8
     - 8,657 / 631
     - 1,153 / 256
     - 607 / 69
   * - Clock tree, this flow
     - 2,594 / 189
     - 1,106 / 248
     - 475 / 54

Of the old stage's hold buffers, 4,200 drove a scan input and 3,193 another
hold buffer: they were shift paths between leaves, which the reorder removes.
At the slice the hold buffers stay at about 2,500 (2,519 routed against 2,376),
since there they sit on the SRAM inputs, which need 50 ps of hold each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slice base, 6c5e5b8
     - Slice base, efe5198
     - Slice final drop, a75a63e
   * - Verdict
     - OPEN
     - OPEN
     - FAIL
   * - Setup WNS at SS
     - -27.5 ps (10)
     - -68.9 ps (178)
     - -14.4 ps (10)
   * - Hold WNS, worst corner
     - -17.5 ps at FF (108)
     - +8.0 ps
     - -12.1 ps at FF (64)
   * - Clock slew at TT
     - 75.1 ps (24 pins)
     - 96.5 ps (8 pins)
     - passes
   * - Port skew
     - passes
     - passes
     - 59.1 ps at SS (4 registers)
   * - Slew limit
     - passes
     - 10 pins (368 ps, limit 320)
     - passes
   * - Equivalence, gate-level runs
     - pass
     - pass
     - fail (25 registers)
   * - DRC, LVS
     - pass
     - pass
     - pass

Slice setup got worse on the same placement. The worst paths run from one
channel's row product (``u_mac``) into another channel's column step, over
wires of about 30 um (one net of 2 loads went from 6.6 fF to 20.4 fF). The
clock arrivals at both ends are the same as before (410 and 368 ps at SS); the
global-route stage repaired them to -17 ps on its estimates and read -115 ps
after its own reroute. The clock slew now sits on 12 registers of one clock
gate (``g_eye[1].u_filter.clk_address``) that the builder hangs on one leaf
buffer across 47 um between banks 6 and 7: a cluster diameter limit does not
split a gate's net that has no more sinks than a cluster. Both are open, with
their causes, in the pending list.

The slice's final drop fails equivalence: 25 registers of one filter channel
(``g_eye[1].u_filter.g_channel[2]``, row and column start) have other next
states than in the synthesized netlist, and the gate-level runs give wrong
pixels from that channel. We ran sign-off's equivalence check on each stage's
database: the scan stage, global placement and placement are equivalent, and
the clock-tree stage's database is not. The same stage run without its repairs
(tree and scan reorder only) is equivalent, so one of the stage's repairs
(clock nets, setup or hold) changed the logic in that cone. Which one has not
been found. The slice's base revision, built by the same stage, passes.

While reading the scan reorder for this, we found that it would move a repair
buffer shared between the old last flop's scan output path and functional
loads onto the new last flop. That did not happen in these runs (the stage
without repairs is equivalent), and the reorder now moves only buffers that
serve the scan output alone.

The resolve engine's base revision was routed again with this flow (repair
stage of a75a63e) and ends SIGNOFF OPEN on slack alone. Sign-off reads setup -29.2 ps at SS (49 endpoints, from
``ret_valid`` into the return-sample registers) and -7.1 ps on three
``req_slice`` outputs, hold -14.5 ps at SS on two paths from ``scan_in[2]``
into the first flop of a chain, which the reorder of that flow had moved away
from the port (the reorder keeps the first flop since), and port skew now
passes (52.2 ps before). Everything else passes, equivalence, gate-level runs,
IR drop and DRC among them. Routed, it holds 41,210 cells at 61.0% (46,912
and 64.0% in the flow of 6c5e5b8), with 3,548 hold buffers (259 um2), and
sign-off's cell area fell from 6,649.6 to 6,219.7 um2. Its final drop was placed again and
stopped in detailed routing to give the base runs the machine.
