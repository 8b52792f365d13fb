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
and [runs/layout_resolve_engine.png](runs/layout_resolve_engine.png).*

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
signed off** as a whole: of the levels, the slice's final drop and the
resolve engine's base pass sign-off. The figures below name the flow that made them. The partition
figures come from runs built from synthesis with the flows of commits
d6fbe87 (slice final drop), 075a48e (slice base), 5b6445f (resolve engine
final drop) and 075a48e (resolve engine base), signed off with the constraints of commit
687b086 or later, which changed only the partitions' earliest input
([last record](runs/16-scan-clock-and-branch-sinks.rst)). The top's figures come from the top
routed with the flow of commit 075a48e on the partitions of commits d6fbe87
(slice base) and 7777439 with the repair stage of 687b086 (resolve engine
base), its final views made from the routed database without the repair
stage, which would have routed every net again
([same record](runs/16-scan-clock-and-branch-sinks.rst)); flat timing ran on
the same netlists. The
runs are listed in [runs/table.rst](runs/table.rst), and every miss stands in
[signoff/pending](signoff/pending) with its figure.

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
- **`pool_slice` final drop: SIGNOFF PASS** (28 checks; layout of the flow
  of d6fbe87, constraints of 687b086): setup +1.2 ps, hold +9.9 ps, port skew,
  clock slew, electrical limits, IR drop, DRC, LVS, equivalence, gate-level
  runs, coverage and mutants all pass.
- `pool_slice` base (flow of 075a48e): everything passes but setup, -31.2 ps
  on three filter paths (-45.3 ps on nine with the flow of d6fbe87).
- `resolve_engine` final drop (flow of 5b6445f): everything passes but port
  skew on one register (51.4 ps, at most 46.25), the same register as in the
  base; setup +15.7 ps, hold +10.0 ps.
- **`resolve_engine` base: SIGNOFF PASS** (flow of 075a48e): setup +7.5 ps,
  hold +6.8 ps, port skew 25.5 ps (63.4 ps with the flow of 7777439, on one
  register that the tree builder had left on a branch net), clock slew, IR
  drop 0.26% / 0.21%, DRC, LVS, equivalence and gate-level runs pass. The
  top of this pass used the views of its earlier run (7777439).
- The top, routed on this pass's partition views: IR drop 1.91% (VDD) and
  1.99% (VSS) against 2.1% from the bump sites (a run of sign-off's power, IR
  and levels checks alone with the partitions' own runs in place; the
  recorded full run found no partition runs beside it, counted the
  partitions at their Liberty power only and read 0.48% / 0.53%), clock slew and port skew, the
  shift mode's constraints, equivalence, structure, LVS, power, gate-level
  runs and coverage pass. Setup is -13.2 ps (-34.7 ps on the last routed top),
  and in scan mode the ring node is clocked level with the core (shift-mode
  hold -52.9 ps, was -286.0 ps; the ring outputs' hold now passes).
- The partitions' constraints and views model the top as it is: views without
  a port driver, every partition input driven by a `BUFx8` (the clock pin had a
  `BUFx2`, which put about 90 ps into the resolve engine's insertion delay),
  and the earliest input 20 ps after the mean arrival, derived from flat timing
  at FF of the routed top (35.9 ps at the earliest partition input).
- A repair stage on the routed, extracted layout (`make eco`) at every level:
  threshold swaps first, which need no new routing (RVT, LVT and SLVT cells
  share one layout), and a full reroute only for a hold miss beyond 5 ps.
- `make handoff REVISION=base|final` builds every level's views for chip
  integration under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, DEF, database, sign-off's parasitics, timing and drop reports,
  each mode's constraints written out whole, and a manifest). Run on the
  slice's final drop only.
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`, `make check-sram-markers`), each seen
  failing on a bad input.
- CI runs in seven lanes side by side (8.5 minutes on a loaded machine, clean
  clone of commit 665810c; later commits change the README only).

Open at this commit:

- The top: 23 pins miss the slew limit at SS (worst 469.8 ps on a crossbar
  net into `u_slice_3`; the global-routing stage repairs on placement
  estimates, which take nets straight across the partitions), and the repair
  stage, which would route every net again, was stopped. That net also gives
  the setup miss (-13.2 ps) and flat timing's -137.0 ps at SS, where the
  slice's input hold buffer takes 271 ps behind the slow slew. Hold misses by
  9.5 ps (SS) and 11.8 ps (FF) on scan inputs, and in shift mode by 52.9 ps
  at the ring node's input ports (the flow repairs hold on the functional
  constraints only). Two routing markers remain, both line ends at a
  partition's west edge. The top's final drop is not routed.
- The top's M4.W.3 markers (2,318 on this run) lie inside the partitions, on
  the M4 pads of the vias onto the SRAMs' 96 nm supply bars. Sign-off's DRC
  at the top (version 1.6d) reads the SRAMs inside the partitions' GDS as
  empty cells, while each partition's own DRC takes its SRAMs as their LEF
  pins and passes the same shapes. This is listed as a tool limit (`tool:` in
  signoff/pending), and `make check-sram-markers` stands in for it: it passed
  on this run's markers (all 2,318 inside the 36 SRAM footprints) and failed
  on the same markers moved 1 mm east.
- The top's levels check: the partition runs of the views that this top used
  did not pass (slice base open on setup; resolve engine base of 7777439 on
  port skew, since closed with the flow of 075a48e but not yet under a top).
- The top has not been routed on the partition views of 075a48e, nor the
  resolve engine's final drop with that flow; `make handoff` has run on the
  slice's final drop only, and release 1.0 is not made.
- Slice base: setup -31.2 ps from one filter channel's row product into
  another's column step. After global routing the launching register's clock
  comes 98.7 ps after the capturing one's at SS, most of it inside the two
  clock gates' groups, which are balanced as wholes
  ([record](runs/16-scan-clock-and-branch-sinks.rst)).
- Resolve engine final drop: port skew on one register, which the tree
  builder left on a branch net beside leaf buffers. The flow of commit
  075a48e moves such registers to the nearest leaf, and closed the base with
  it; the final drop has not been routed with it.
- The repair stage repairs no setup (OpenROAD's setup repair on the extracted
  layout stops with a segmentation fault), and a hold repair routes every net
  again: an incremental reroute was tried twice and this router does not take
  a routed database's wires as routed.
- The resolve engine's base sits at 54.2% placed against about 52%, which its
  smaller growth into the final drop explains (see the plan).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice final +1.2 ps (d6fbe87), slice base -31.2 ps (075a48e); resolve base +7.5 ps (075a48e), resolve final +15.7 ps (5b6445f); top -13.2 ps, flat -137.0 ps (075a48e, no repair stage) | sign-off, flows as named |
| Hold with OCV at SS and FF | no violation | slice final +9.9 ps (d6fbe87), slice base +9.4 ps (075a48e); resolve base +6.8 ps (075a48e), resolve final +10.0 ps (5b6445f); top -9.5 ps (SS), -11.8 ps (FF), shift mode -52.9 ps (075a48e, no repair stage); flat hold -9.5 ps (SS), -11.8 ps (FF) on that top | sign-off, flows as named; flat figures from `make flat-timing` on that top |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 (requirements' estimate); plan 129,400 base and 143,100 final, each level within 10% | 129,181 base (4 x 19,554 + 34,503 + 16,462), 143,257 final (4 x 22,645 + 36,265 + 16,412) | `make check-cells`, placed databases of 6c5e5b8 (base) and 9adf413 (final) |
| Utilization, final drop | 56% | slice 56.0%, resolve 56.1% | `make checks`, placed, 9adf413 |
| Utilization, base | about 52% | slice 49.5%, resolve 54.2% | `make checks`, placed, 9adf413 |
| SLVT share | at most 32% | block 15.2% base, 15.9% final | `make checks`, placed, 9adf413 |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice final 0.30% / 0.32% (VDD / VSS, d6fbe87), slice base 0.32% / 0.31% (075a48e); resolve base 0.26% / 0.21% (075a48e), resolve final 0.26% / 0.21% (5b6445f) | sign-off, flows as named |
| IR drop, top | 2.1% | 1.91% VDD, 1.99% VSS (top of 075a48e, with the partitions' power from their own runs) | sign-off, sources at the bump sites |
| DRC, LVS | clean | partitions clean (slice d6fbe87 and 075a48e, resolve base 075a48e, resolve final 5b6445f); top LVS clean, 2 routing markers and 2,318 M4.W.3 markers (075a48e; see the DRC row of signoff/pending) | sign-off |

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
| `make eco LEVEL=... REVISION=...` | the repair stage on the routed, extracted layout, then routing again |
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
