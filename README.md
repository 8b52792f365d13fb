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

*The routed top level in the base revision (flow of commit 075a48e, without
its repair stage), drawn by `make pictures`.
From north to south are `u_slice_0`, `u_slice_1`, `u_resolve`, `u_slice_2`
and `u_slice_3` (the last two mirrored), each drawn from its own routed DEF
with its SRAM macros (blue) and placed cells (grey). The top's own logic sits
in the 44 um west strip. The top's signal routing is coloured by layer (M2
blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal), and M7 runs over the
partitions. Supply nets and the partitions' own routing are not drawn. The
partitions alone are in [runs/layout_pool_slice.png](runs/layout_pool_slice.png)
and [runs/layout_resolve_engine.png](runs/layout_resolve_engine.png), and the
top's final drop (flow of 091377f, after its repair and swap stages) in
[runs/layout_top_final.png](runs/layout_top_final.png).*

## Status

The RTL is frozen at commit af18346, and the partition outlines are fixed
from the final drop's placement in the first full pass (they are goals of the
locked limits):

| Level | Die | Core | Final drop placed | Base placed |
|---|---|---|---|---|
| `pool_slice` | 155 x 61.02 um | 152.82 x 58.86 um | 56.0% | 49.5% |
| `resolve_engine` | 155 x 84.24 um | 152.82 x 82.08 um | 56.1% | 54.2% |
| `perentie_tbr` | 200.124 x 389.34 um | | | |

Utilization is standard-cell area over the core less the macros and their
halos, at placement (databases of commit 9adf413,
[RTL freeze record](runs/06-rtl-freeze.rst); placed again in this pass with
the same figures); the plan says why it is judged there. The design is **not
signed off** as a whole: every partition passes sign-off in both revisions;
the top's final drop is routed and fails sign-off on electrical limits and
on the DRC tool row; the top's base is open. The figures below name the flow
that made them: partitions from runs built with the flows of commits d6fbe87
(slice final drop), bce9cc7 (slice base, from the placed database of
075a48e), 075a48e (resolve engine base) and 075a48e with the repair stage of
543a197 (resolve engine final drop); the top's final drop built from
synthesis with the flow of 091377f and the swap stage of a404ee3 on those
final-drop partitions; the top's base routed with the flow of 075a48e on the
partitions of the previous pass and repaired with the flow of a404ee3 on
this pass's partition views ([record](runs/17-gate-roots-and-incremental-repair.rst)).
The runs are listed in [runs/table.rst](runs/table.rst), and every miss
stands in [signoff/pending](signoff/pending) with its figure.

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
  The plan gives each level's placed cell count for both revisions, derived
  from the frozen RTL, and the own check holds each level within 10% of it.
  The plan describes the floorplan, clocking and power grid as built.
- Reference model, render back-end and case generator in `model/`, with 127
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions, frozen. The testbench
  passes all twelve runs on both revisions at every level. Coverage: 100% of
  lines at the partitions and 99.8% at the top, 95.1 to 99.3% of branches.
  Mutants: slice 29/30 and 18/20, resolve engine 27/30 and 19/20, top 28/30
  and 18/20.
- **Both partitions pass sign-off in both revisions** (28 checks each,
  recorded in [runs/signoff.csv](runs/signoff.csv)):
  - **`pool_slice` base** (flow of bce9cc7): setup +8.0 ps (was -31.2 ps:
    two clock gates had ended 20 um from their trees' roots after
    legalization, and their groups came about 40 ps late; each gate now moves
    beside its root after every legalization), hold +12.1 ps, port skew
    25.9 ps, clock slew 36.8 ps, IR drop 0.32% / 0.31%
    ([record](runs/17-gate-roots-and-incremental-repair.rst)).
  - **`pool_slice` final drop** (flow of d6fbe87, constraints of 687b086):
    setup +1.2 ps, hold +9.9 ps.
  - **`resolve_engine` base** (flow of 075a48e): setup +7.5 ps, hold +6.8 ps,
    port skew 25.5 ps, IR drop 0.26% / 0.21%.
  - **`resolve_engine` final drop** (clock stage of 075a48e, repair stage of
    543a197): setup +13.9 ps, hold +9.9 ps, port skew 18.6 ps (51.4 ps on the
    last run), IR drop 0.26% / 0.21%.
- **The top's final drop is routed to GDS** (flow of 091377f, repair stage
  of 2fdc5bc in its second round, swap stage of a404ee3;
  [record](runs/17-gate-roots-and-incremental-repair.rst)): at sign-off
  setup +1.0 ps, hold +3.0 ps (worst, shift mode at SS; functional +24.9 ps
  at SS and +10.3 ps at FF), port skew 30.2 ps, clock slew 29.5 ps, IR drop
  1.91% (VDD) and 1.99% (VSS) against 2.1% from the bump sites with the
  partitions' power from their own runs, levels (both partitions' runs
  pass), LVS, equivalence, crossings, gate-level runs, coverage, routing (no
  marker) and the port buffers pass. Sign-off FAIL on 5 slew pins alone, with
  the DRC tool row open (below).
- The partitions' constraints and views model the top as it is: views without
  a port driver, every partition input driven by a `BUFx8` (the clock pin had a
  `BUFx2`, which put about 90 ps into the resolve engine's insertion delay),
  and the earliest input 20 ps after the mean arrival, derived from flat timing
  at FF of the routed top (35.9 ps at the earliest partition input).
- A repair stage on the routed, extracted layout (`make eco`) at every level:
  threshold swaps first, which need no new routing (RVT, LVT and SLVT cells
  share one layout); then, for slew or capacitance misses, hold misses (in
  the functional and the scan shift mode) or routing markers, repair with
  every other cell locked and an incremental route of the changed nets only,
  the other wires kept as routed, in two rounds (flow of 2fdc5bc; on the
  slice base, 219 cells and 430 nets in one round; at the top about 15
  minutes a round on ten threads); then a threshold swap stage on the
  repaired layout's own extraction.
- `make handoff REVISION=base|final` builds every level's views for chip
  integration under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, DEF, database, sign-off's parasitics, timing and drop reports,
  each mode's constraints written out whole, and a manifest). Its per-level
  step (`make handoff-level`) has run for both partitions in both revisions
  (each from a sign-off PASS); not for the tops.
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`, `make check-sram-markers`), each seen
  failing on a bad input. On the final drop's routed netlists: scan shift
  through every chain (19,190 scan flops at the top), the scan-port proofs,
  and utilization (56.0% in both partitions), channels, SLVT, cell count
  (143,239) and round trip pass; `make fourstate` passes on the RTL of both
  revisions (it does not run on netlists); flat timing fails (below).
- CI runs in seven lanes side by side (6.3 minutes, clean clone of commit
  93d3ee1; later commits change the README and the pending list only).

Open at this commit:

- The top's final drop: 5 pins over the slew limit (worst 533.4 ps at SS on
  `_15034_/A1`): the net from the partition output `slice_ret_data[131]`
  crosses `u_resolve` from the channel above it, where no cell can stand, and
  the repair stage's buffers there were sized on pin loads (`BUFx2`).
  Driving such long-wire buffers with a `BUFx12f` took the worst slew to
  443.4 ps but the pins over to 17 (their inputs load the nets that feed
  them), and was taken back. Flat timing of the final drop (`make flat-timing REVISION=final`):
  hold passes (+24.8 ps SS, +9.5 ps FF), setup fails by 214.3 ps at SS from
  `u_command.wr_data[78]` into `u_slice_3`'s `write_data[78]`: the top's
  `INVx5` drives the long net into the slice's input hold buffer, which takes
  749 ps there, while the slice's view and its own constraints assume a
  `BUFx8` at the pin.
- The top's base: the top routed on the previous pass's partition views,
  repaired (two rounds) on this pass's, passes setup at sign-off (+1.0 ps in
  the flow) and has no routing marker, but 49 pins stay over the slew limit
  (worst 544.4 ps: a buffer that the repair stage sized on pin loads drives
  72 um across `u_slice_2`), and sign-off's macro check finds the resolve
  engine's LEF changed since the top was routed, so the base's top has to be
  placed and routed again on these views (not run). Flat timing of it: setup
  -83.4 ps at SS (the final drop's class, into `u_slice_3`'s `write_data`),
  hold -3.1 ps at FF from `u_resolve`'s `pix_data[54]` (sign-off on the view
  reads +5.1 ps).
- The top's M4.W.3 markers (2,250 on the final drop, 2,318 on the base) lie
  inside the partitions, on the M4 pads of the vias onto the SRAMs' 96 nm
  supply bars. Sign-off's DRC at the top (version 1.6d, tried again on the
  final drop) reads the SRAMs inside the partitions' GDS as empty cells,
  while each partition's own DRC takes its SRAMs as their LEF pins and passes
  the same shapes. This is listed as a tool limit (`tool:` in
  signoff/pending), and `make check-sram-markers` stands in for it: it passed
  on both runs' markers (all inside the 36 SRAM footprints) and failed on the
  same markers moved 1 mm east.
- `make handoff` has run on the slice's final drop only, and release 1.0 is
  not made.
- The repair stage repairs no setup (OpenROAD's setup repair on the extracted
  layout stops with a segmentation fault); the threshold swap stage after it
  does. Its incremental route still passes over the whole die once a round:
  at the top about 15 minutes a round on ten threads.
- The resolve engine's base sits at 54.2% placed against about 52%, which its
  smaller growth into the final drop explains (see the plan).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice final +1.2 ps (d6fbe87), slice base +8.0 ps (bce9cc7); resolve base +7.5 ps (075a48e), resolve final +13.9 ps (075a48e / 543a197); top final +1.0 ps (091377f / a404ee3), flat -214.3 ps on it; top base open (see above) | sign-off, flows as named; flat figure from `make flat-timing REVISION=final` |
| Hold with OCV at SS and FF | no violation | slice final +9.9 ps (d6fbe87), slice base +12.1 ps (bce9cc7); resolve base +6.8 ps (075a48e), resolve final +9.9 ps; top final +3.0 ps (shift mode, SS), +10.3 ps (FF); flat hold on the final drop +24.8 ps (SS), +9.5 ps (FF) | sign-off, flows as named; flat figures from `make flat-timing REVISION=final` |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 (requirements' estimate); plan 129,400 base and 143,100 final, each level within 10% | 129,181 base (4 x 19,554 + 34,503 + 16,462), 143,257 final (4 x 22,645 + 36,265 + 16,412) | `make check-cells`, placed databases of 6c5e5b8 (base) and 9adf413 (final) |
| Utilization, final drop | 56% | slice 56.0%, resolve 56.1% | `make checks`, placed, 9adf413 |
| Utilization, base | about 52% | slice 49.5%, resolve 54.2% | `make checks`, placed, 9adf413 |
| SLVT share | at most 32% | block 15.2% base, 15.9% final | `make checks`, placed, 9adf413 |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice final 0.30% / 0.32% (VDD / VSS, d6fbe87), slice base 0.32% / 0.31% (bce9cc7); resolve base 0.26% / 0.21% (075a48e), resolve final 0.26% / 0.21% | sign-off, flows as named |
| IR drop, top | 2.1% | 1.91% VDD, 1.99% VSS (final drop, flow of 091377f, with the partitions' power from their own runs) | sign-off, sources at the bump sites |
| DRC, LVS | clean | partitions clean (slice d6fbe87 and bce9cc7, resolve 075a48e both revisions); top final drop LVS clean, no routing marker, 2,250 M4.W.3 markers inside the SRAMs (see the DRC rows of signoff/pending) | sign-off |

The kit has no antenna rules, so sign-off's antenna check does not apply at
any level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the reference model's tests and checks the committed cases
against their generator, runs `signoff run --only lock,design,bench` at every
level and revision, takes `pool_slice` through global placement with its
landing checks, runs the floorplan and scan check (and shows it failing on a
turned macro), runs `signoff run --early` at every level, and runs the
mutants at every level. The parts run in seven lanes side by side within 15 cores, each
logging to `build/ci/PART.log`, and every part runs even when another fails.

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with
`pytest` and `numpy`, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make place LEVEL=pool_slice REVISION=base` | synthesis, floorplan, scan, power grid and placement of one level |
| `make place LEVEL=perentie_tbr` | the top, building the partitions' views first |
| `make final LEVEL=... REVISION=...` | one level through routing to `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make eco LEVEL=... REVISION=...` | the repair stage: two rounds of repair on the routed, extracted layout, each routing only the changed nets again |
| `make pictures` | the layout pictures of every level from the routed DEFs |
| `make signoff` | every level and revision to GDS, sign-off at each, then the own checks (hours, outside CI) |
| `make checks REVISION=... CHECK_STAGE=...` | utilization, channels, SLVT share, placed cell count and round trip |
| `make scan-sim SCAN_NETLIST=place\|final` | scan shift through every chain of every level |
| `make scan-exceptions SCAN_NETLIST=place\|final` | proofs behind the scan ports' functional-mode multicycle paths, every level |
| `make fourstate` | four-state Icarus run after reset, both revisions |
| `make flat-timing REVISION=...` | flat timing across the hierarchy at SS and FF on the routed netlists |
| `make handoff REVISION=...` | every level's views for chip integration under `build/handoff/REVISION` |
| `make check-sram-markers REVISION=...` | the top's M4.W.3 markers against the SRAM footprints in the partitions (stands in for part of the top's DRC) |
| `make cells` | synthesized and placed cell counts at every level |
| `make check-floorplan LEVEL=...` | floorplan and scan targets on a placed level |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is rebuilt by make from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), plan, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/revision/` holds the revision packages; `rtl/macros/` the SRAM models |
| `tb/` | the top-level testbench |
| `model/` | reference model, render back-end, case generator, Murphi models |
| `tests/` | generated cases, model tests, unit tests of the RTL blocks |
| `constraints/`, `flow/`, `designs/`, `signoff/` | constraints by mode, flow scripts and settings, design descriptions, sign-off configurations and open items |
| `runs/` | run table, run records and the layout pictures |
