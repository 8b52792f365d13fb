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

*The routed top level in the base revision (flow of commit 69e319c, after
the seven rounds of its repair stage, 238a797), drawn by `make pictures`.
From north to south are `u_slice_0`, `u_slice_1`, `u_resolve`, `u_slice_2`
and `u_slice_3` (the last two mirrored), each drawn from its own routed DEF
with its SRAM macros (blue) and placed cells (grey). The top's own logic sits
in the 44 um west strip. The top's signal routing is coloured by layer (M2
blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal), and M7 runs over the
partitions. Supply nets and the partitions' own routing are not drawn. The
partitions alone are in [runs/layout_pool_slice.png](runs/layout_pool_slice.png)
and [runs/layout_resolve_engine.png](runs/layout_resolve_engine.png), and the
top's final drop (clean checkout, flow of ece8ba6) in
[runs/layout_top_final.png](runs/layout_top_final.png).*

## Status

The RTL is frozen at commit af18346, and the partition outlines are fixed
from the final drop's placement in the first full pass (they are goals of the
locked limits):

| Level | Die | Core | Final drop placed | Final drop routed | Base placed | Base routed |
|---|---|---|---|---|---|---|
| `pool_slice` | 155 x 61.02 um | 152.82 x 58.86 um | 55.9% | 60.2% | 49.6% | 54.2% |
| `resolve_engine` | 155 x 84.24 um | 152.82 x 82.08 um | 56.0% | 61.2% | 54.3% | 59.5% |
| `perentie_tbr` | 200.124 x 389.34 um | | | | | |

Utilization is standard-cell area over the core less the macros and their
halos (`make checks`): placed figures from the recorded partition runs of
ece8ba6, routed figures from the earlier recorded runs; the plan says why it is judged at placement. The design is **not
signed off** as a whole. Every partition passes sign-off in both revisions.
Both revisions of the top pass every sign-off check but DRC, whose markers
lie inside the partitions' SRAMs and stand in a tool row (SIGNOFF OPEN).
The figures below name the flow that made them. The four partition runs
were built from synthesis in a clean checkout with an empty build folder,
with the flow of commit ece8ba6 (the reset pass and scan tails of 4163cb8,
the swap stage of ece8ba6; [record](runs/20-reset-pass-and-release-build.rst)).
The top's final drop of record was built the same way on those partitions
(flow of ece8ba6). The top's base of record was placed and routed from
synthesis with the flow of commit 69e319c and repaired in seven rounds
(238a797) on the partitions of earlier flows (slice bce9cc7, resolve engine
075a48e; [base record](runs/18-input-limits-and-detour-repeaters.rst)); the
base on this checkout's partitions is being built.
The runs are listed in [runs/table.rst](runs/table.rst), and every miss
stands in [signoff/pending](signoff/pending) with its figure.

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
  The plan gives each level's placed cell count for both revisions, derived
  from the frozen RTL, and the own check holds each level within 10% of it.
  The plan describes the floorplan, clocking and power grid as built.
- Reference model, render back-end and case generator in `model/`, with 127
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions, frozen. The
  testbench passes all twelve runs on both revisions at every level. The
  slice is judged by its own bench at its ports: a workload run that
  replays the inputs of `u_slice_0` in the top's workload run, edge for
  edge (recorded by `make slice-workload`), and three seeded runs.
  Coverage: 100% of lines at the partitions and 99.8% at the top, 99.2 to
  100% of branches. Mutants (sign-off's draw): slice 29/30 and 18/20 with
  its own bench alone, as a release counts them (13/20 through the top's
  bench), resolve engine 27/30 and 19/20, top 28/30 and 18/20.
- **Both partitions pass sign-off in both revisions**, built from a clean
  checkout with the flow of ece8ba6 (recorded in
  [runs/signoff.csv](runs/signoff.csv)):
  - **`pool_slice` base**: setup +1.1 ps, hold +5.1 ps, port skew 30.7 ps,
    clock slew 40.2 ps, IR drop 0.32% / 0.31%.
  - **`pool_slice` final drop**: setup +22.3 ps, hold +7.9 ps, port skew
    24.6 ps, clock slew 44.0 ps, IR drop 0.30% / 0.32%.
  - **`resolve_engine` base**: setup +7.9 ps, hold +10.4 ps, port skew
    17.6 ps, clock slew 31.9 ps, IR drop 0.26% / 0.21%.
  - **`resolve_engine` final drop**: setup +0.5 ps, hold +9.8 ps, port skew
    37.2 ps, clock slew 33.2 ps, IR drop 0.26% / 0.21%.
  - Scan shift through every chain of these four runs' routed netlists
    passes (`make scan-sim SCAN_NETLIST=final`, partition levels).
  - `signoff run --release` passed at both partitions in both revisions on
    the earlier runs (release runs are not recorded; sign-off compares a
    release with the record); it has not run on these. The slice's release had failed on control mutants (13 of 20
    against 14) while its design bench was the top's, through `u_slice_0`,
    since a release counts only the design's bench. The slice's own bench
    is now its design's bench, and its workload run gives the slice the
    power of the top's workload (65.48 mW base, 65.46 mW final, as through
    the top's bench; its seeded runs alone gave 71.2 mW, on which the top's
    IR drop failed).
- **Both revisions of the top are placed and routed** from synthesis: the
  final drop on this checkout's partitions (flow of ece8ba6), the base on the
  partitions of the earlier flows (flow of 69e319c, repair stage in seven
  rounds, 238a797). Sign-off (recorded): **SIGNOFF OPEN** at both, every
  check passing but DRC, whose M4.W.3 markers inside the SRAMs stand in the
  tool rows below; LVS, equivalence, macros, levels, crossings, grid,
  clocks, constraints, bench, coverage, mutants, gate-level runs, power and
  routing pass.
  - **Base** ([record](runs/18-input-limits-and-detour-repeaters.rst)):
    setup +3.5 ps, hold +4.9 ps at FF and +26.8 ps at SS (shift mode
    +17.5 ps), port skew 26.5 ps, clock slew 28.4 ps, no slew pin over,
    IR drop 1.91% / 1.99%. Flat timing of the same netlists: setup +3.5 ps
    at SS, hold +21.6 ps at SS and +6.8 ps at FF.
  - **Final drop** ([record](runs/20-reset-pass-and-release-build.rst)):
    setup +2.7 ps, hold +5.6 ps at FF and +18.7 ps at SS (shift mode
    +8.6 ps), port skew 27.2 ps, clock slew 24.4 ps, no slew pin over
    (worst 299.2 ps against 320), IR drop 1.91% / 1.98%. Flat timing of
    the same netlists: setup +2.7 ps at SS, hold +18.7 ps at SS and
    +8.0 ps at FF. `make checks` (143,987 placed cells, SLVT 17.5%), scan
    shift through all 16 chains and the scan-port proofs pass on them.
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
  repaired layout's own extraction.
- `make handoff REVISION=base|final` builds every level's views for chip
  integration under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, DEF, database, sign-off's parasitics, timing and drop reports,
  each mode's constraints written out whole, and a manifest). Its per-level
  step (`make handoff-level`) has run for both partitions in both revisions
  (each from a sign-off PASS) and for both revisions of the top (67 views
  each, from their SIGNOFF OPEN runs, which the manifests state), all on the
  runs of the earlier flows; it has not run on the clean checkout's runs of
  ece8ba6.
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`, `make check-sram-markers`), each seen
  failing on a bad input. Flat timing of the top base's signed-off netlists
  passes (above); on its netlists of the fourth repair round, scan shift
  through every chain (18,871 scan flops at the top), the scan-port proofs
  and `make checks` (channels, SLVT, 129,988 placed cells, round trip) pass
  (not run again on the last three rounds, which add buffers only). On the
  final drop's signed-off netlists (clean checkout, ece8ba6): flat timing
  (above), scan shift through every chain, the scan-port proofs and
  `make checks` (143,987 placed cells) pass. `make fourstate` passes on the
  RTL of both revisions; on the routed netlists it fails (below).
- CI runs in seven lanes side by side (clean clone of commit 61e478f passed
  `.ci/run` in about 8 minutes; the later commit changes the README only).

Open at this commit:

- The top's M4.W.3 markers (2,400 on the base, 2,332 on the final drop) lie
  inside the partitions, on the M4 pads of the vias onto the SRAMs' 96 nm
  supply bars. Sign-off's DRC at the top (version 1.6d) reads the SRAMs
  inside the partitions' GDS as empty cells, while each partition's own DRC
  takes its SRAMs as their LEF pins and passes the same shapes. This is
  listed as a tool limit (`tool:` in signoff/pending), and
  `make check-sram-markers` stands in for it: it passes when every marker
  lies inside the 36 SRAM footprints and failed on the same markers moved
  1 mm east.
- Release 1.0 is not made. `make signoff` from a clean checkout (every level
  of both revisions to GDS, then sign-off and the own checks) has begun, in
  a clean clone with an empty build folder, at commit ece8ba6: its four
  partitions are built and recorded (above), and so is the top's final drop
  on them, with the own checks on its netlists (all pass but the four-state
  run, below); the top's base on them was started and is not finished.
  `signoff run --release` has not run at the tops, where the DRC tool row
  is open and a release admits nothing open. On this machine the partitions
  took 30 minutes (slices) and about 1 h 40 min (resolve engine, most of it
  in detailed routing) side by side; a top takes about 2 h 30 min, and only
  one top's detailed routing or repair fits in memory at a time (two of the
  resolve engine's detailed routes and two sign-off runs together ran the
  machine out of memory once).
- The repair stage repairs no setup (OpenROAD's setup repair on the extracted
  layout stops with a segmentation fault); the threshold swap stage after it
  does. Its rounds route incrementally, and each round's new hold buffers can
  leave slew misses for the next (24, 4, 172, 5, 12, 2 pins after rounds 1
  to 6 on the top's base, the last two rounds with all of M7 for the
  incremental route); seven rounds, about 15 minutes a round on ten threads.
  On the final drop the first round's hold buffers cost 42.4 ps of setup on
  a path into `tile_tready` that needed none of them, which the third
  round's threshold swaps recovered.
- Mutant survivors (no test catches them yet): at the slice the reset terms
  of two clock gates' enables (`u_gate_texel`, `u_gate_lerp`, stuck so that
  the gate stays shut, or open, during reset) and a clock gate's test enable
  stuck high; at the top and the resolve engine those listed in their
  sign-off reports (two control and two other mutants each at the top).
- The four-state run on the routed netlists (`make fourstate
  FOURSTATE_NETLIST=final`) fails. On the tops of record of 69e319c and
  their partitions it found 25 of 54 checks clean: synthesis had folded the
  synchronous reset of four or five resolve-engine toggles into their
  next-state logic (`QN & !QN` during reset, 0 in silicon, unknown in
  simulation), and every chain ended on a data flop without reset, so
  `scan_out` was unknown outside scan mode. The flow now gates those flops'
  data inputs with their reset after synthesis, where a proof shows that
  this changes no function, and ends each chain on a flop that the reset
  sets (4163cb8; the interface specification now says so). On the final
  drop of the clean checkout (every level of ece8ba6) the case runs to its
  end with 53 of 54 checks clean: the top's chain 14 had no register reset
  by `rst_n` and ended on one that is only known after reset, and the
  top's `scan_out` was unknown for 245 of 2,379 samples. The stitcher now
  gives such a chain the nearest reset register of another chain
  (c449186); the top has not been routed again with it, and the base's run
  on this flow has not been made. Both rows stay in signoff/pending.
- The resolve engine's base sits at 54.3% placed against about 52%, which its
  smaller growth into the final drop explains (see the plan).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice base +1.1 ps, slice final +22.3 ps, resolve base +7.9 ps, resolve final +0.5 ps (all ece8ba6, clean checkout); top base +3.5 ps (69e319c / 238a797), top final +2.7 ps (ece8ba6), flat +3.5 and +2.7 ps on them | sign-off, flows as named; flat figures from `make flat-timing` |
| Hold with OCV at SS and FF | no violation | slice base +5.1 ps, slice final +7.9 ps, resolve base +10.4 ps, resolve final +9.8 ps (ece8ba6); top base +4.9 ps (FF), +26.8 ps (SS), shift mode +17.5 ps (69e319c / 238a797); flat on the top base +21.6 ps (SS), +6.8 ps (FF); top final +5.6 ps (FF), +18.7 ps (SS), shift mode +8.6 ps (ece8ba6), flat +18.7 / +8.0 ps | sign-off, flows as named; flat figures from `make flat-timing` |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 (requirements' estimate); plan 129,400 base and 143,100 final, each level within 10% | 129,988 base (4 x 19,554 + 34,627 + 17,145; tops of 69e319c), 143,987 final (4 x 22,662 + 36,211 + 17,128; ece8ba6); routed 152,294 and 165,177 on the earlier runs | `make check-cells`, placed databases of the signed-off runs; routed counts in the plan |
| Utilization, final drop | 56% | slice 55.9%, resolve 56.0% placed (ece8ba6); routed 60.2% and 61.2% on the earlier runs | `make check-floorplan`; routed from `make checks` on the earlier runs |
| Utilization, base | about 52% | slice 49.6%, resolve 54.3% placed (ece8ba6); routed 54.2% and 59.5% on the earlier runs | `make check-floorplan`; routed from `make checks` on the earlier runs |
| SLVT share | at most 32% | block 16.9% base (fourth repair round, 69e319c), 17.5% final (ece8ba6), routed | `make checks CHECK_STAGE=final` |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice base 0.32% / 0.31% (VDD / VSS), slice final 0.30% / 0.32%; resolve base and final 0.26% / 0.21% (ece8ba6) | sign-off, flows as named |
| IR drop, top | 2.1% | base 1.91% VDD, 1.99% VSS (69e319c / 238a797); final drop 1.91% / 1.98% (ece8ba6); with the partitions' power from their own runs | sign-off, sources at the bump sites |
| DRC, LVS | clean | partitions clean (ece8ba6, both revisions); tops LVS clean, no routing marker, 2,400 (base) and 2,332 (final) M4.W.3 markers inside the SRAMs (see the DRC rows of signoff/pending) | sign-off |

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
