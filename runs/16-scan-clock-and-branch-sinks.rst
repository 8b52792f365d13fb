The ring node's scan-mode clock, registers on branch nets and the top's repair margin
=====================================================================================

Runs: the slice's base and the resolve engine's base built again from
synthesis with the flow of commit 075a48e (four threads a stage and four in
detailed routing; the runs' clock-tree script also carried a move of clock
gates' root buffers, described below, which moved no cell in either run and
was dropped before that commit, so the layouts are the ones that commit
makes); the resolve engine's final drop built from synthesis with the flow of
commit 5b6445f (six threads in detailed routing); the top's base placed and
routed with the flow of commit 075a48e on the partition views of the slice's
base of commit d6fbe87 and the resolve engine's base of commit 7777439
(repair stage of 687b086), the views that the top of the previous record used
in part. Sign-off is ``signoff run`` on each level's files, recorded with
``--record``. Path figures are the flow's own unless they name sign-off.

Causes
------

**The ring node ran early in scan mode.** The test clock mux that gives the
ring node ``clk`` while ``scan_mode`` is high takes ``clk`` from the top's root
net, ahead of the top tree, and the builder's tree below the mux is small. On
the placed top the ring node's 170 registers had their clock at 258.8 ps in
scan mode, against 582.5 ps for the median top register, which is what the
routed top of commit 8b1da88 showed in shift mode at sign-off: hold -286.0 ps
from the ring node's registers into core registers' D pins (80 endpoints at
SS) and output hold -178.7 ps at ``ring_out_data`` (its budgets are set
against the mean of the ``clk`` registers). The same paths are real in scan
capture, where the ring node also runs on ``clk``.

**A register on a branch net.** The resolve engine's one port-skew miss,
``g_eye[1].u_requests.g_lane[1].u_lane.request_valid`` (63.4 ps before the
mean at SS on the base of commit 7777439, 51.4 ps on the final drop of commit
5b6445f), sat on ``clknet_3_4_0_clk_regs``, a level-3 net of the free tree that
also drives seven leaf buffers, so it was clocked one leaf stage early (323.2
against about 324 to 326 ps at the leaf buffers' inputs, and a leaf stage of
about 60 ps more for its neighbours). The builder leaves a register there
when no leaf cluster takes it. The base had two such registers (the other,
``u_delay.stage_info[202]``, is no port register).

**Slew at the top after routing.** The top's global-routing stage repairs
slew and capacitance on placement estimates, which take a net straight across
a partition, where only M7 is free to the top and the router goes round. At a
10% margin the routed top of commit 8b1da88 had 76 pins over the slew limit
at SS (worst 599.9 ps at 114.4 fF, limit 92.16 fF).

**The slice base's filter path** (sign-off -31.2 ps on this run, -45.3 ps on
the last) runs from a row-product register behind
``g_eye[1].u_filter.u_gate_prepared`` into a column-step register of another
channel behind ``u_gate_lerp``. After global routing the launching register's
clock came at 398.6 ps and the capturing one's at 299.9 ps at SS; the group
balance had left the two gates' groups at 346.6 and 331.9 ps (placement
parasitics), so most of the gap lies inside the groups: the launching leaf
about 35 ps after its group's mean and the capturing leaf about 46 ps before
its own. The gate ``u_gate_prepared`` (an ``ICGx1``) also ends 20.4 um from its
subtree's root buffer and takes 56.5 ps with 4.5 fF on its output, against
27.9 ps for ``u_gate_lerp``: right after the builder the two stood 4.5 um
apart, and the legalization after the group balance, which puts its delay
buffers on the gates' own sites, moved the gate 7.1 um and the root 8.9 um.

Changes
-------

* Top clock (``flow/perentie_tbr_clock.tcl``): a chain of delay buffers ahead
  of the test clock mux's ``clk`` input, balanced with ``scan_mode`` held at 1
  until the ring node's registers come level with the top's registers; in
  functional mode the mux passes ``ring_clk`` and the chain carries no clock.
  On the placed top: 10 buffers, 258.8 -> 591.7 ps against 582.5 ps.
* Partition clock (``flow/cts.tcl``): a register on a net that also drives
  tree buffers moves to the nearest leaf below that net, before the wide
  leaves are split (2 registers in the resolve engine's base, 2 in its final
  drop, none in the slice).
* Top repair margin: slew and capacitance repaired to 40% at global routing
  and in the repair stage (``REPAIR_MARGIN_PCT``; 10% at the partitions). At
  global routing this resized 260 cells and added 165 buffers in 99 nets.

Tried and dropped:

* A hold margin of 20 ps at the top's tree stage (10 before): 4,453 endpoints
  fell inside it, and hold repair stopped at its buffer limit (RSZ-0060,
  4,836 buffers) before the stage ended. The margin stays at 10 ps.
* Each clock gate's root buffer moved beside its gate when more than 5 um
  away, right after the builder: in no partition run was one that far at
  that point (the 20.4 um gap comes from the legalization later), so it moved
  nothing.
* Leaves of a gated group more than half a step before the group's mean
  delayed by a buffer, before the group balance (tried on the slice's base
  to the tree stage): no leaf was that far off at that point, so nothing
  changed. The spread inside the groups arises after the balance, with the
  legalization and the routes' parasitics, and is not yet handled.

Results
-------

Stage figures are the flow's own summaries (setup at SS / hold at FF); the
last columns are sign-off's.

.. list-table::
   :header-rows: 1

   * - Level, revision (flow)
     - After the tree
     - After global routing
     - Routed (repair stage's extraction)
     - Sign-off setup / hold
     - Sign-off verdict
   * - slice base (075a48e)
     - -7.1 / +12.7 ps
     - -39.3 / +10.2 ps
     - -31.2 / +0.4 ps, no swap, kept as routed
     - -31.2 ps (3 endpoints) / +9.4 ps
     - OPEN (slack only); port skew 24.1 ps, clock slew 39.9 ps, IR 0.32% /
       0.31%, DRC and LVS clean
   * - resolve base (075a48e)
     - +4.9 / +13.3 ps
     - +6.7 / +9.0 ps
     - +7.3 / +5.6 ps, no swap, kept as routed
     - +7.5 / +6.8 ps
     - **PASS** (28 checks); port skew 25.5 ps (63.4 ps before the change),
       clock slew 31.8 ps, IR 0.26% / 0.21%, DRC and LVS clean
   * - resolve final (5b6445f)
     - -0.8 / +8.1 ps
     - +4.9 / +11.8 ps
     - +16.0 / +8.8 ps, no swap, kept as routed
     - +15.7 / +10.0 ps
     - FAIL (clocks only: port skew 51.4 ps at SS on ``request_valid``, the
       branch-net register)

The top (flow of commit 075a48e, partitions as named above): after the tree
+21.8 / +8.9 ps (2,053 hold buffers at the 10 ps margin); after global
routing +14.1 / +4.8 ps, CUGR overflow 9 (46 on the last run); detailed
routing 7,823 -> 2 markers in eight iterations (about 2 h 10 min at eight
threads, 28.4 GB at its peak); the repair stage's extraction read setup -13.2 ps, hold
-10.9 ps and 23 slew or capacitance misses, so it would have routed every net
again, and was stopped: the final views and sign-off come from the routed
database as it stands (``build`` scratch folder, final stage of commit
075a48e).

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Routed top of 8b1da88 (last record)
     - Routed top of 075a48e
   * - setup at SS
     - -34.7 ps (3 endpoints)
     - -13.2 ps (3 endpoints), ``u_resolve/req_slice[5]`` to
       ``u_slice_3/req_data[71]`` through ``_22192_`` (AO22x1)
   * - functional hold SS / TT / FF
     - -17.7 / -9.2 / -10.0 ps
     - -9.5 / -8.5 / -11.8 ps (21 endpoints at FF, scan inputs)
   * - shift-mode hold
     - -286.0 ps, ring node into core D pins (80 endpoints)
     - -52.9 ps at SS from ``ring_in_valid`` into the ring node (40
       endpoints); -26.3 ps at FF from the ring node into a core
       synchronizer
   * - shift-mode output hold at ``ring_out_data``
     - -178.7 ps
     - passes
   * - slew / capacitance at SS
     - 76 / 3 pins (worst 599.9 ps)
     - 23 / 0 pins (worst 469.8 ps at ``_22192_/Y``)
   * - clocks, sdc, LVS, equivalence, gate-level
     - pass
     - pass
   * - IR drop VDD / VSS (at most 2.1%)
     - 1.91% / 1.98%
     - 1.91% / 1.99% (power, IR and levels run alone with the partitions'
       own sign-off runs in place; the full run, which found none, counted
       the partitions at their Liberty power and read 0.48% / 0.53%)
   * - routing markers
     - 2 (``net2714`` at ``u_slice_1``'s west edge)
     - 2 (``net204`` M4 at ``u_slice_2``'s west edge, ``net199`` M6 at
       ``u_resolve``'s), both at x 44.0 um

What is left at the top, and why:

* In scan mode the ring node is now clocked with the core, so its input
  ports' hold, counted from the mean arrival with a minimum input delay of
  0, carries the on-chip variation of the whole insertion delay (about 5% of
  590 ps) with no hold repair in that mode: the flow repairs hold on the
  functional constraints only, where the ring ports sit on ``ring_clk``.
* Flat timing on the same netlists (``make flat-timing``): setup -137.0 ps at
  SS on the same crossbar net into ``u_slice_3``: behind the 470 ps slew at
  ``_22192_/Y`` the slice's input hold buffer ``hold4336`` takes 271 ps, which
  the slice's timing view, characterized at the partitions' own input slews,
  does not show at the top; hold -9.5 ps (SS) and -11.8 ps (FF), as at the top.
  The slew miss is the cause of both: the global-routing stage repairs on
  placement estimates, which take the net straight across the partitions.
* The levels check fails: the partitions' own runs of the GDS that the top
  used (slice base of d6fbe87, resolve engine base of 7777439) did not pass.
  The slice base is open on setup; the resolve engine's base passes with the
  flow of 075a48e, and the top has not been routed on that view.
* The last two routing markers, in both routed tops, are line ends at a
  partition's west edge (x 44.016 um), 61 to 69 nm from the partition's
  obstruction.
