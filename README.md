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

![Placed top level, base revision](runs/layout_top.png)

*The placed top level (base revision, run of the placement record): from
north to south `u_slice_0`, `u_slice_1`, `u_resolve`, `u_slice_2` and
`u_slice_3` as abstracts, with the west strip for clocks, resets, scan and
the ring.*

## Status

Figures below come from commit 79335ac (placement) and the CI run of the landing commit (bench, early, mutants) and the runs named in
[runs/table.rst](runs/table.rst). The design is **not signed off**: the flow
stops at detailed placement (no clock tree, routing or GDS yet), so every
check after placement is open in [signoff/pending](signoff/pending).

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
- Reference model, render back-end and case generator in `model/`, with 127
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions; the self-checking
  testbench passes all twelve runs on both revisions at every level
  (`signoff run --only lock,design,bench`).
- Constraints by clock and interface, synthesis, scan insertion and
  stitching, designed floorplans, power grids and placement at every level;
  `signoff run --early` gives PARTIAL (the best an early run gives) at every
  level.

Open at this commit:

- Size: the block places about 152,000 cells against the plan's 103,000 (see
  [the first synthesis record](runs/01-first-synthesis.rst)).
- Mutants: the resolve engine and the top pass both bars; the slice catches
  11 of 20 control mutants against a bar of 14 (lost resets that the top's
  two-cycle synchronized reset never exposes). Survivors at every level still
  need better tests.
- Utilization of the slice at base (46.8% against about 52%), because the
  final drop adds 16% of cells where the plan had 8%.
- Clock trees, routing, GDS, sign-off at every level, coverage, scan shift
  simulation, four-state simulation, flat timing: not yet run.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | placed setup WNS at SS: slice -3.2 ps, resolve -1.2 ps, top +4.6 ps | placement record |
| Placed WNS at SS | no worse than -46 ps | see the row above | placement record |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 | 152,302 (4 x 23,910 + 39,442 + 17,220) | placement record |
| Slice utilization, base / final | about 52% / 56% | 46.8% / 53.1% | placement record |
| SLVT share | at most 32% | slice 11.1%, resolve 3.4%, top 3.3% | placement record |
| Round trip | at most 12 cycles | 8 (assertion in the resolve engine) | every bench run |
| Channels between partitions | at most 10 um | 10 um | top floorplan |
| IR drop, partition / top | 0.4% / 2.1% | not run | |
| Setup and hold with OCV at SS and FF | no violation | not run (no clock tree) | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the reference model's tests and checks the committed cases
against their generator, runs `signoff run --only lock,design,bench` at every
level and revision, takes `pool_slice` through global placement with its
landing checks, runs the floorplan and scan check (and shows it failing on a
turned macro), runs `signoff run --early` at every level, and runs the
mutants at every level.

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with
`pytest` and `numpy`, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make place LEVEL=pool_slice REVISION=base` | synthesis, floorplan, scan, power grid and placement of one level |
| `make place LEVEL=perentie_tbr` | the top, building the partitions' views first |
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
| `runs/` | run table, run records and the layout picture |
