# Perentie-TBR

Perentie-TBR is the foveated tile pool and warp-resolve engine of a headset
GPU, in ASAP7 at 1.08 GHz. The render back-end writes 16 x 16 tiles at full,
half or quarter density into a pool spread over four `pool_slice` partitions
(eight 1R1W SRAMs each). The `resolve_engine` partition walks the display,
warps every pixel through a per-eye mesh, gathers bilinear samples from up to
four tiles through the top's gather crossbar, blends them across tile edges
and sends one pixel per eye on every beat. Configuration and status sit on an
8-bit register ring on its own clock. The design is hierarchical: four slices,
one resolve engine and the top, with 36 SRAM macros, in two revisions (base,
and the final drop that filters in linear light).

![Routed top level, base revision](runs/layout_top.png)

*The routed top level in the base revision on the RTL of 4a2648b (built from
synthesis in the clean checkout of record 23 on its partitions, flow of
2a8b37f, repair stage in seven rounds), drawn by `make picture`. From north to
south are `u_slice_0`, `u_slice_1`, `u_resolve`, `u_slice_2` and `u_slice_3`
(the last two mirrored), each drawn from its own routed DEF with its SRAM
macros (blue) and placed cells (grey). The top's own logic sits in the 44 um
west strip. The top's signal routing is coloured by layer (M2 blue, M3 red, M4
green, M5 orange, M6 purple, M7 teal), and M7 runs over the partitions. Supply
nets and the partitions' own routing are not drawn. The partitions alone, in
the base revision of the RTL of 1978699, are in
[runs/layout_pool_slice.png](runs/layout_pool_slice.png) and
[runs/layout_resolve_engine.png](runs/layout_resolve_engine.png), and the top's
final drop (same RTL, flow of df470c0) in [runs/layout_top_final.png](runs/layout_top_final.png).*

## Status

The RTL was last changed at commit 4a2648b, where the ingress carries the
FRAME configuration sample beside each beat (a later TILE beat whose kind
field read FRAME had lost two texels to it). Commit 1978699 before it mends
three faults (a false deadlock error under a long output stall at a row end,
a FRAME that took configuration written after its transfer, and a vertex row
sent again from column 0 that raised no framing error), and 4a2648b changes
the top alone. Constraints changed at 05fb460 and 7da69d1, which time
`scan_en` in shift mode at every level. The flow last changed at df470c0 (a
hold buffer stage that only the top's final drop uses). The partition
outlines are fixed from the final drop's placement in the first full pass
(they are goals of the locked limits):

| Level | Die | Core | Final drop placed | Final drop routed | Base placed | Base routed |
|---|---|---|---|---|---|---|
| `pool_slice` | 155 x 61.02 um | 152.82 x 58.86 um | 55.9% | 60.2% | 49.6% | 54.2% |
| `resolve_engine` | 155 x 84.24 um | 152.82 x 82.08 um | 56.1% | 61.2% | 54.3% | 59.5% |
| `perentie_tbr` | 200.124 x 389.34 um | | | | | |

Utilization is standard-cell area over the core less the macros and their
halos: placed figures from `make check-floorplan` on the partitions of this
build (RTL of 1978699), routed figures from `make checks` on the earlier
recorded runs; the plan says why it is judged at placement.

Every level has been placed, routed and signed off on this RTL and these
constraints, both revisions. Both partitions pass in both revisions (**SIGNOFF PASS**). The
two tops are **SIGNOFF OPEN** on one row, the DRC tool row (sign-off's DRC at
the top reads the SRAMs inside the partitions' GDS as empty cells; see Open
below), with every other check passing; so the block as a whole is not
signed off, and release 1.0 is not made.

The partition figures below come from one clean checkout of 896985e with an
empty build folder on this machine (RTL of 1978699, constraints of 7da69d1
and c1432da, flow otherwise of 05fb460;
[record 23](runs/23-partitions-rebuilt-and-top-started.rst)). The resolve
engine's bench is the top's testbench with the top's RTL, so its sign-off
was run again on the RTL of 4a2648b and the new case (recorded, same layout).
The top figures come from both tops built from synthesis in that checkout on
those partitions, with the RTL of 4a2648b and the flow of 2a8b37f (the final
drop's hold buffer stage of df470c0), recorded at 995dfda
([record 24](runs/24-top-rebuilt-on-repaired-rtl.rst)).
The runs are listed in [runs/table.rst](runs/table.rst), and every miss stands
in [signoff/pending](signoff/pending) with its figure.

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
  The plan gives each level's placed cell count for both revisions, derived
  from the RTL of af18346 (the repairs of 1978699 add a few dozen cells, and
  4a2648b adds 80 flops to the top's ingress), and
  the own check holds each level within 10% of it. The plan describes the
  floorplan, clocking and power grid as built.
- Reference model, render back-end and case generator in `model/`, with 136
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions. The testbench passes
  all twelve runs on both revisions at every level, with the cases that show
  the four repaired faults (each failed on the RTL before its repair, at both
  revisions; see records 22 and 24). The slice is judged by its own bench at its
  ports: a workload run that replays the inputs of `u_slice_0` in the top's
  workload run, edge for edge (recorded by `make slice-workload`), and three
  seeded runs. Coverage: 100% of lines at the partitions and 99.8% at the
  top, 99.2 to 100% of branches. Mutants (sign-off's draw): slice 29/30 and
  18/20 with its own bench alone (CI run of 4992a8d), resolve engine 27/30
  and 19/20 (its sign-off on the RTL of 4a2648b), top 28/30 and 17/20 (its
  sign-off at both revisions, record 24). In the CI run of 4992a8d the top
  had 18/20, since sign-off then set aside control mutant 97 (a reset term
  of a clock gate's enable in the resolve engine's request lane, stuck at
  1); since 31a14e2 the same mutant is a survivor. The four-state run passes
  on the RTL of both revisions (54 of 54 checks).
- **Both partitions pass sign-off in both revisions** (recorded in
  [runs/signoff.csv](runs/signoff.csv)), with `scan_en` timed in shift mode:
  - **`pool_slice` base**: setup +0.5 ps, hold +4.1 ps (FF), port skew
    30.7 ps, clock slew 37.7 ps, IR drop 0.32% / 0.31%; shift mode setup
    +2.29 ns, hold +4.1 ps.
  - **`pool_slice` final drop**: setup +20.5 ps, hold +7.7 ps (FF), port
    skew 24.9 ps, clock slew 44.7 ps, IR drop 0.30% / 0.32%; shift mode
    setup +2.29 ns, hold +7.7 ps.
  - **`resolve_engine` base**: setup +5.8 ps, hold +8.7 ps (FF), port skew
    21.2 ps, clock slew 46.2 ps, IR drop 0.26% / 0.21%; shift mode setup
    +2.15 ns (`scan_en` to a scan enable), hold +8.7 ps.
  - **`resolve_engine` final drop**: setup +3.5 ps, hold +9.4 ps (FF), port
    skew 24.2 ps, clock slew 30.0 ps, IR drop 0.26% / 0.21%; shift mode
    setup +2.23 ns (`scan_en`), hold +9.4 ps.
  - Scan shift through every chain of the partitions' routed netlists
    passes (`make scan-sim SCAN_NETLIST=final`, lengths as before).
  - The slice's own bench is its design's bench, and its workload run gives
    the slice the power of the top's workload (65.44 mW base, 65.46 mW final).
- **Both tops pass every sign-off check but the DRC tool row** (SIGNOFF OPEN,
  recorded in [runs/signoff.csv](runs/signoff.csv)), on the RTL of 4a2648b
  and the partitions above, with `scan_en` timed in shift mode:
  - **`perentie_tbr` base**: setup +6.3 ps, hold +9.4 ps (FF) and +20.6 ps
    (SS), port skew 27.5 ps at a mean arrival of 545.0 ps (SS), clock slew
    46.9 ps, IR drop 1.91% / 1.98%, power 302.2 mW; shift mode setup
    +4.06 ns, hold +8.8 ps; 2,370 M4.W.3 markers on the tool row.
  - **`perentie_tbr` final drop**: setup +13.3 ps, hold +1.6 ps (FF) and
    +21.0 ps (SS), port skew 38.3 ps at a mean arrival of 542.7 ps (SS),
    clock slew 49.7 ps, IR drop 1.91% / 1.98%, power 302.0 mW; shift mode
    setup +4.27 ns, hold +1.6 ps; 2,506 M4.W.3 markers on the tool row.
  - Own checks on the routed netlists of each top and its partitions: flat
    timing (base setup +0.5 ps, hold +14.1 / +4.1 ps at SS / FF; final drop
    +13.3, +15.5 / +1.5 ps), `make checks` (130,388 and 144,514 placed
    cells, SLVT 16.1% and 17.7% of the block), scan shift through all 16
    chains, the scan-port proofs and `make check-sram-markers` pass at both;
    the four-state run passes on the final drop's netlists (54 of 54) and
    fails on the base's (see Open).
- `scan_en` is timed as a signal in shift mode at every level: the shift
  constraints hold only `scan_mode` (at the top), the partitions' timing
  views carry `scan_en`'s setup and hold arcs, and the partitions give
  `scan_en`, which has no register, half the shift period, leaving the SoC's
  2 ns and the top's distribution to the top.
- The partitions' views carry a 160 ps transition limit on every data input
  (their constraints are single values at a sharp edge; flat timing had
  found a top net delivering 1.55 ns of slew to four slices' input hold
  buffers), and the top's constraints derate their data arcs early by 0.90
  where they are views (flat timing at FF read their clock-to-output 8.4 ps
  earlier than the views).
- A repair stage on the routed, extracted layout (`make eco`) at every level:
  threshold swaps where nothing else is needed; then, for slew or
  capacitance misses, hold misses (functional and scan shift mode) or routing
  markers, repeaters along the routes of nets that go round or across a
  partition (at most 80 um of route apart, at places where cells can stand),
  repair with every other cell locked and an incremental route of the
  changed nets only, in seven rounds; then a threshold swap stage on the
  repaired layout's own extraction, which also swaps a failing path's
  launching register where hold allows. Where `flow/LEVEL-REVISION.hold_pins`
  lists pins, a hold buffer goes in front of each after the swap stage and
  its nets are routed again (the top's final drop: the first register of
  chain 14, where flat timing read -0.6 ps at FF).
- The top holds its own scan outputs (`scan_out[15:12]`) low outside test
  mode: an AND with `scan_mode` beside each port, followed by a port buffer,
  put in before global routing (3548730, buffer ece83b8). The shift
  simulation, the scan-port proofs and the four-state run handle it.
- `make handoff REVISION=base|final` builds every level's views for chip
  integration under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, DEF, database, sign-off's parasitics, timing and drop reports,
  each mode's constraints written out whole, and a manifest). Its per-level
  step (`make handoff-level`) made every level's views on this RTL (the
  four partition runs with sign-off PASS, the two tops with sign-off OPEN on
  the DRC tool row).
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`, `make check-sram-markers`), each seen
  failing on a bad input, run on this RTL at every level (figures above).
- CI runs in seven lanes side by side: a clean clone of commit cb0cfc3 (RTL
  of 4a2648b, bench of 31a14e2, flow of df470c0) passed `.ci/run` in 704 s on
  this machine (longest lane 657 s, the top's mutants).

Open at this commit:

- **DRC at the tops** (SIGNOFF OPEN on this row alone, both revisions): the
  tops' M4.W.3 markers (2,370 base, 2,506 final drop) lie inside the
  partitions, on the M4 pads of the vias onto the SRAMs' 96 nm supply bars:
  sign-off's DRC at the top (version 1.6d, tried again at these runs) reads
  the SRAMs inside the partitions' GDS as empty cells, while each
  partition's own DRC takes its SRAMs as their LEF pins and passes the same
  shapes. This stands as a tool limit (`tool:` in signoff/pending), and
  `make check-sram-markers` stands in for it: it passes when every marker
  lies inside the 36 SRAM footprints (it did at both tops) and failed on the
  same markers moved 1 mm east.
- Release 1.0 is not made: `signoff run --release` cannot pass at the tops
  while the DRC tool row is open.
- **The four-state run fails on the base's routed netlists** (49 of 54
  checks clean; `fourstate/netlist-base` in signoff/pending): on the first
  TILE write the slice's write address bit 0 is unknown, from `tile_density`,
  a register without reset that the RTL does not read on a TILE's first
  beat but that the mapped gates of the offset bit do read. Started from
  random register values instead of unknowns (a probe, three seeds, not
  kept), the same netlists passed. The final drop's netlists pass (54 of
  54).
- On this machine the two tops take about 14 min to global routing and
  3 h 15 min to 4 h 25 min more through detailed routing when they run side
  by side on seven threads each, then 1 to 1.5 h of repair rounds and 50 min
  of sign-off each; from an empty build folder the partitions take about 4 h
  before that. The tops cannot be rebuilt and signed off within one six-hour
  window.
- Flat timing counts the port budgets from a mean clock arrival over every
  level's registers, which fell about 40 ps earlier than the top's own mean
  on the final drop, so a scan input's hold there reads less than at
  sign-off. The top's own timing (with the partitions as views) does not see
  such a miss, so it is found only by `make flat-timing` on the routed
  layout and mended by a listed hold buffer afterwards.
- The clock-tree stage does not repeat at a fixed thread count: two runs of
  the slice final drop's tree from the same database mirrored 7,315 and
  7,314 cells. A change to any script that the stage reads therefore
  rebuilds every partition from the tree on, with figures that can move by a
  few ps (in this build the slices' trees differed again, the resolve
  engine's did not).
- The repair stage repairs no setup (OpenROAD's setup repair on the extracted
  layout stops with a segmentation fault); the threshold swap stage after it
  does. Its rounds route incrementally, and each round's new hold buffers can
  leave slew misses for the next; seven rounds, of which a round that routes
  took 31 to 37 minutes at the top on seven threads (two tops side by side),
  most of it the router's first pass over the whole layout. On the resolve engine a round that meets a pin
  without an access point (DRT-1231) routes that net again and takes up to
  50 minutes when four runs share the machine.
- `scan_en` reaches the resolve engine's scan enables through a chain of about
  20 buffers (2.6 ns): the flow builds its buffering for slew and fanout
  only, since it times no setup from `scan_en`. It meets the half period
  with 2.2 ns to spare, but a balanced tree would be shorter.
- Weaknesses of the newest tests: the row-end stall reaches the deadlock watch
  only at some stall positions, which depend on the issue loop's depth, so
  each play needs one of its stalls to hold the stream, not every one; the
  FRAME-sample case sees only SRC_WIDTH (the right-edge clamp, which reads
  texels past the source edge that rule 5 does not require); the model
  test of the FRAME sample would also pass on the model before its change;
  inside the `error_framing` run, error_mesh_resend is reached only after
  error_mesh_repeat; and the later-beat case (`tile_later_kind`) varies only
  the kind field of later TILE beats, while their eye, x, y and density
  fields are varied by a model test alone.
- Mutant survivors (no test catches them yet): at the slice the reset terms
  of two clock gates' enables (`u_gate_texel`, `u_gate_lerp`, stuck so that
  the gate stays shut, or open, during reset) and a clock gate's test enable
  stuck high; at the top and the resolve engine those listed in their
  sign-off reports (at the top two other mutants and three control ones,
  counting mutant 97 above).
- The resolve engine's base sits at 54.3% placed against about 52%, which its
  smaller growth into the final drop explains (see the plan).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice base +0.5 ps, slice final +20.5 ps, resolve base +5.8 ps, resolve final +3.5 ps (RTL 1978699); top base +6.3 ps, top final +13.3 ps (RTL 4a2648b); flat +0.5 ps (base) and +13.3 ps (final) | sign-off, clean checkout (record 23 for the partitions, record 24 for the tops); flat figures from `make flat-timing` |
| Hold with OCV at SS and FF | no violation | slice base +4.1 ps, slice final +7.7 ps, resolve base +8.7 ps, resolve final +9.4 ps (FF; RTL 1978699, constraints 7da69d1), shift mode the same; top base +9.4 ps (FF), +20.6 ps (SS), shift mode +8.8 ps; top final +1.6 ps (FF), +21.0 ps (SS), shift mode +1.6 ps (RTL 4a2648b); flat at FF: base +4.1 ps, final +1.5 ps | sign-off, clean checkout; flat figures from `make flat-timing` |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 (requirements' estimate); plan 129,400 base and 143,100 final, each level within 10% | 130,388 base (4 x 19,557 + 34,633 + 17,527), 144,514 final (4 x 22,662 + 36,320 + 17,546), RTL of 4a2648b; routed 151,835 and 163,917 without taps | `make checks`, placed databases of the signed-off runs; routed counts from the flow's final reports of the same runs |
| Utilization, final drop | 56% | slice 55.9%, resolve 56.1% placed (clean checkout, RTL 1978699); routed 60.2% and 61.2% on the earlier runs | `make check-floorplan`; routed from `make checks` on the earlier runs |
| Utilization, base | about 52% | slice 49.6%, resolve 54.3% placed (clean checkout, RTL 1978699); routed 54.2% and 59.5% on the earlier runs | `make check-floorplan`; routed from `make checks` on the earlier runs |
| SLVT share | at most 32% | block 16.1% base, 17.7% final (routed, RTL of 4a2648b) | `make checks CHECK_STAGE=final` |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice base 0.32% / 0.31% (VDD / VSS), slice final 0.30% / 0.32%, resolve base and final 0.26% / 0.21% (RTL 1978699, constraints 7da69d1) | sign-off, clean checkout |
| IR drop, top | 2.1% | base 1.91% VDD, 1.98% VSS; final drop 1.91% VDD, 1.98% VSS (RTL 4a2648b); with the partitions' power from their own runs | sign-off, sources at the bump sites |
| DRC, LVS | clean | partitions clean (both revisions, RTL 1978699); tops (RTL 4a2648b): LVS clean, no routing marker, 2,370 (base) and 2,506 (final) M4.W.3 markers inside the SRAMs (see the DRC rows of signoff/pending) | sign-off, clean checkout |

The kit has no antenna rules, so sign-off's antenna check does not apply at
any level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the reference model's tests and checks the committed cases
against their generator (the slice's recorded workload aside, which needs two
builds of the top's testbench), runs `signoff run --only lock,design,bench` at every
level and revision, takes `pool_slice` through global placement with its
landing checks, runs the floorplan and scan check (and shows it failing on a
turned macro), runs `signoff run --early` at every level, and runs the
mutants at every level. The parts run in seven lanes side by side within 15 cores, each
logging to `build/ci/PART.log`, and every part runs even when another fails.

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
for `make fourstate`, Python 3 with `pytest` and `numpy`, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and Debian's `rumur` for
`make model`.

| Command | What it does |
|---|---|
| `make place LEVEL=pool_slice REVISION=base` | synthesis, floorplan, scan, power grid and placement of one level |
| `make place LEVEL=perentie_tbr` | the top, building the partitions' views first |
| `make final LEVEL=... REVISION=...` | one level through routing to `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make eco LEVEL=... REVISION=...` | the repair stage: seven rounds of repair on the routed, extracted layout, each routing only the changed nets again |
| `make pictures` | the layout pictures of every level from the routed DEFs |
| `make signoff` | every level and revision to GDS, sign-off at each, then the own checks (hours, outside CI) |
| `make checks REVISION=... CHECK_STAGE=...` | utilization, channels, SLVT share, placed cell count and round trip |
| `make scan-sim SCAN_NETLIST=place\|final` | scan shift through every chain of every level |
| `make scan-exceptions SCAN_NETLIST=place\|final` | proofs behind the scan ports' functional-mode multicycle paths, every level |
| `make fourstate FOURSTATE_NETLIST=final` | four-state Icarus run after reset, both revisions, on the routed netlists of every level (the RTL without the variable) |
| `make flat-timing REVISION=...` | flat timing across the hierarchy at SS and FF on the routed netlists |
| `make handoff REVISION=...` | every level's views for chip integration under `build/handoff/REVISION` |
| `make check-sram-markers REVISION=...` | the top's M4.W.3 markers against the SRAM footprints in the partitions (stands in for part of the top's DRC) |
| `make cells` | synthesized and placed cell counts at every level |
| `make check-floorplan LEVEL=...` | floorplan and scan targets on a placed level |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make slice-workload` | records `u_slice_0`'s inputs in the top's workload run into `tests/slice_workload/` (outside CI) |

`build/` holds every result and is rebuilt by make from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/revision/` holds the revision packages; `rtl/macros/` the SRAM models |
| `tb/` | the top-level testbench and the slice's own |
| `model/` | reference model, render back-end, case generator, Murphi models |
| `tests/` | generated cases, the slice's recorded workload, model tests, unit tests of the RTL blocks |
| `constraints/`, `flow/`, `designs/`, `signoff/` | constraints by mode, flow scripts and settings, design descriptions, sign-off configurations and open items |
| `runs/` | run table, run records and the layout pictures |
