Port environment, clock trunks, return registers and threshold swaps
====================================================================

Runs: the top's base placed and routed again on the partition views of the
routed partitions in the build (slice base of commit 07003f0, resolve engine
base of commits 2eee08f and f55e025), with the flow of commit 8b1da88 up to
detailed routing; its repair stage was not run, and its final views and
sign-off come from the routed database with the final stage of commit
ce455c2 (``signoff run`` on those files). The partitions were built again
from synthesis in separate build folders, four threads a stage and four to
six in detailed routing: the slice's final drop from synthesis with the constraints
of commit d88410a, the clock tree of commit ee467ad, detailed routing, and the
repair stage of commit 45b6898 and final stage of commit ce455c2 (signed off
with the constraints of commit d6fbe87), and again from synthesis with the flow
of commit d6fbe87; the slice's base and the resolve engine's base with the
flows named in the table. Path figures are the flow's own unless they name
sign-off.

Causes
------

**The partitions' views carried their port driver.** ``write_timing_model``
counts an input's driving cell into every arc of the view, and the views were
written from the partition constraints, whose ``set_driving_cell`` put a
``BUFx2`` on the clock pin too (``set_drive 0`` in the view script did not
remove it: the input arrival at ``req_data[71]`` was 5.4 ps after the port
with and without it). The mean clock arrivals that the views carry fell, with
the driving cell left out of the constraints as read for the views:

.. list-table::
   :header-rows: 1

   * - Partition (routed database)
     - SS
     - TT
     - FF
   * - ``pool_slice`` base (07003f0), before / after
     - 392.6 / 320.1 ps
     - 271.2 / 229.8 ps
     - 202.0 / 177.3 ps
   * - ``pool_slice`` final drop (f55e025)
     - 391.1 / 319.0 ps
     - 269.7 / 228.1 ps
     - 200.4 / 175.3 ps
   * - ``resolve_engine`` base (2eee08f / f55e025)
     - 437.0 / 359.9 ps
     - 302.9 / 260.7 ps
     - 227.1 / 202.3 ps

**The partitions' own clock pin was driven by a BUFx2.** In the resolve
engine's final drop after the tree, the clock entered at 170.8 ps of slew at
SS and the root buffer took 78.4 ps behind it; with a ``BUFx12`` on the pin
the same database read 40.8 ps and 55.5 ps, the capture register of the worst
``ret_valid`` path moved from 487.0 to 397.4 ps, and that path's hold at SS
from -14.3 to -0.6 ps: the port paths carry the on-chip variation of the whole
insertion delay (5% each way), since the reference register and the capture
register share no clock path. The top drives each partition's pin with a
``BUFx12`` two microns away. Sign-off's port check takes one mid-size driver
(drive 8 at most) on every port, clocks included, and refused both a
``BUFx12`` on the clock and a tighter entry for the data pins, so every
partition input is now driven by a ``BUFx8``.

**A long trunk net of the free tree.** In the slice's routed final drop
(f55e025) the net ``clknet_1_0__leaf_clk_regs`` carried eleven leaf buffers and
the eight SRAM clock buffers over 138 x 57 um (54.8 fF); its far leaf
``clkbuf_leaf_1_clk_regs`` saw a slow input slew and took 81.0 ps at FF
against 51.8 ps for a near one, so the two ``request`` registers on it came
31 ps after the mean, and ``req_data`` missed hold there (sign-off -10.8 ps).

**Leaves with a dummy load were never split or moved.** The builder's dummy
loads are buffers that drive nothing, and the leaf rules took such a leaf for
a trunk: the ``clk_texel`` leaf ``clkbuf_4_13__f`` of eye 1 in the slice's base
kept its buffer at (103.3, 41.3) um with its registers at x 129 to 142 um, and
after routing one register's clock pin saw 119.9 ps of slew at FF and missed
hold by 23.5 ps.

**The resolve engine's return registers lay far from their port.** After
global routing (constraints of d88410a) ``ret_valid[3]`` missed setup by
49.7 ps: the placer had put eye 1's south return registers at y 33 to 66 um
(median 53.7 um) with the port on the south edge, and the path took 73 ps of
wire and two fanout buffers.

**The repair stage's full reroute.** A hold repair routes every net again
(an incremental reroute fails in this router, see below). On the slice's base
(flow of commit bbd8e31) the routed layout had
setup -35.1 ps and hold -23.5 ps; the repair inserted 201 hold buffers and,
after its reroute, setup was -79.5 ps and hold -14.7 ps at FF.

**A layout kept as routed lost its patches.** The repair stage extracted
the routed database in the same session and then wrote it unchanged where
nothing needed repair; ``extract_parasitics`` drops the router's patches from
the database it runs on, and sign-off then read 8,682 M2 min-area markers and
1,821 M3 corner-spacing markers on the slice's final drop.

**The top's netlist shorted a ring register to a scan port.** The scan
reordering moves a chain's scan output to its new last register, and the
ring chain's old tail net kept the name ``scan_out[15]``; the written netlist
then drove ``scan_out[15]`` from two registers, and sign-off's structure and
equivalence checks and the gate-level workload run failed (``ring_out_data[7]``
differed, and the workload read ``BLEND_LANES`` 0 through the ring). The top's
tree buffers, held as built, were also left off VDD and VSS by
``global_connect`` (5,726 supply pins on no net).

**The top's last routing markers** (two after eight iterations, 35 minutes of
them in single-threaded guide passes) are on one net, ``net2714``, from the
west strip into the channel south of ``u_slice_1``, which runs along that
partition's west edge at x 44.0 um and touches its blockage on M4 and M6.

Changes
-------

* Partition views written without the constraints' driving cells (commit
  8b1da88).
* Partition constraints: every input, the clock pin too, driven by a
  ``BUFx8`` (commits d88410a, d6fbe87), and the same driver in the sign-off
  specification.
* Clock tree: a net between tree levels whose loads span more than 100 um is
  split like a wide leaf, each part on a buffer of the same master from the
  same input net (commit 34a99a5); a buffer that drives nothing counts as a
  sink, so leaves with dummy loads are split and moved too (commit ee467ad).
* Resolve engine: each lane's 48 return registers are placed before global
  placement in the two rows along their return port's edge, at the x of their
  ``ret_data`` pin, and held there (commits 7a800e6, 7777439). The placer's
  regions were tried first: without a group it ignored them, and with one it
  diverged (GPL-0307).
* Repair stage: threshold swaps first (``flow/vt_swap.tcl``, commit e27292d).
  RVT, LVT and SLVT cells share one layout, so a cell on a setup-failing path
  is made faster where the paths through it keep 5 ps of hold, and one on a
  hold-failing path slower where they keep 10 ps of setup, with the wires as
  routed. The layout is routed again only for a hold miss beyond 5 ps; the
  routed database is extracted in a session of its own (commit 45b6898).
* Final views: a net left with a port's name is renamed, and held cells get
  their supply pins; the top's tree buffers are tied to the supplies before
  they are held (commit ce455c2).
* Detailed routing writes each iteration's markers, and the top stops after
  eight iterations (commit 8b1da88).

An incremental reroute was tried a second time: with only the 392 changed
nets given guides (2,415) and the others' guides cleared, the first pass
still counted 766,181 violations and the router printed ``bp.y() >= ep.y()``
for the kept wires' segments. This router does not take a routed database's
wires as routed.

Results
-------

Stage figures are the flow's own summaries (setup at SS / hold at FF);
"routed" is the repair stage's extraction before any change; the last
columns are sign-off's, with the constraints of commit 687b086 for the
partitions.

.. list-table::
   :header-rows: 1

   * - Level, revision (flow)
     - After the tree
     - After global routing
     - Routed
     - Repair stage
     - Sign-off setup / hold
     - Sign-off verdict
   * - slice final (d6fbe87)
     - -3.2 / +2.3 ps
     - -3.4 / +0.9 ps
     - -1.9 / -0.4 ps
     - 2 threshold swaps, kept as routed
     - +1.2 / +9.9 ps
     - **PASS** (28 checks)
   * - slice final, first run (constraints of d88410a, clock tree of ee467ad,
       repair stage of 45b6898)
     - -4.6 / +2.9 ps
     - -2.4 / +2.1 ps
     - -0.9 / -1.0 ps
     - 2 threshold swaps, kept as routed
     - hold -0.1 ps at FF (constraints of d6fbe87, before the earliest input)
     - OPEN (slack)
   * - slice base (d6fbe87)
     - -7.1 / +10.1 ps
     - -49.3 / -5.1 ps
     - -45.3 / +2.7 ps (after the earliest input was set)
     - 2 threshold swaps, kept as routed
     - -45.3 ps (9 endpoints) / pass
     - OPEN (slack)
   * - slice base (bbd8e31)
     - -11.5 / +11.1 ps
     - -43.6 / -24.9 ps
     - -35.1 / -23.5 ps
     - 201 hold buffers and a full reroute: -79.5 / -14.7 ps
     - not run
     - 
   * - resolve base (7777439, repair stage 687b086)
     - +0.5 / -8.0 ps
     - -0.2 / -0.4 ps
     - +4.5 / +8.6 ps
     - kept as routed
     - pass / pass
     - FAIL (clocks: port skew 63.4 ps on 1 of 552 port registers)
   * - resolve base, before the return registers were placed (constraints of
       d88410a)
     - -21.2 / -20.6 ps
     - -49.7 / +2.3 ps
     - (stopped)
     - 
     - 
     - 
   * - top base (8b1da88, final views ce455c2, partitions of 07003f0 and
       2eee08f)
     - +24.2 / +6.4 ps
     - +13.5 / +9.4 ps (CUGR overflow 46)
     - -34.7 / -24.0 ps at SS
     - not run
     - -34.7 / -17.7 ps (SS), -10.0 ps (FF), shift mode -286.0 ps
     - FAIL (slack, electrical: 76 slew and 3 capacitance misses, routing:
       2 markers, DRC: 2,444 M4.W.3 markers over the SRAMs; IR 1.91% /
       1.98%, clocks, shift constraints, equivalence and LVS pass)

The top's detailed routing ran eight iterations in 2 hours at ten threads
(7,619, 1,131, 738, 21, 7, 7, then 2 markers). Flat timing at FF of that top
with its partitions (``flow/flat_timing.tcl`` with the earliest-input report
of ``flow/partition_input_min.tcl``) read hold -15.1 ps and put the earliest
data at any partition input 35.9 ps after that partition's mean clock
arrival; the partitions' constraints take 20 ps of it. Flat setup at SS was
not run on that top.

What the results show
---------------------

The slice's final drop closes once its ports are timed against the
environment the top gives them: the first run of it missed hold by 0.1 ps on
a scan input, and the second by 0.7 ps, both with the earliest input at the
mean arrival. The resolve engine's base, missing setup by 33.5 ps before,
passes setup and hold with its return registers at their ports and its clock
pin on a mid-size driver. In the slice's base the filter's cross-channel path
is what is left: its launching clock gate's subtree comes 88 ps after the
capturing one at SS in the routed layout (358.8 against 270.4 ps at the two
registers; the ``ICGx1`` of ``clk_prepared`` took 56.4 ps against 29.2 ps for
that of ``clk_lerp``), where the groups were balanced on placement
parasitics. A full reroute after a hold repair moved the slice base's setup
by 44 ps, which is why the repair stage now keeps a layout whose hold misses
by 5 ps or less; the 20 ps earliest input then left no hold miss at any
partition. The top's remaining misses are those of a layout that no repair
stage has seen, and of the ring node's clock in shift mode.
