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

Routed figures below come from commit 0cb84bc (partitions) and f5ea8ee (the
top's clock tree), in the runs named in [runs/table.rst](runs/table.rst) and
[the first full pass](runs/04-first-full-pass.rst). The RTL changes that
those runs called for came after them and have not been through the flow yet.
The design is **not signed off**. Both partitions are routed to GDS in the
base revision and give SIGNOFF OPEN. The top reaches its clock tree, and its
global routing did not converge, so it has no GDS or sign-off run yet. Every
miss stands in [signoff/pending](signoff/pending) with its figure.

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
- Reference model, render back-end and case generator in `model/`, with 127
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions. The testbench passes
  all twelve runs on both revisions at every level, with 100% of lines and
  over 95% of branches covered at every level; a slice-level bench adds the
  slice's own resets and write enables.
- The flow to GDS (`make final`): synthesis, scan insertion and stitching,
  floorplan, power grid, placement, clock tree, global and detailed routing,
  extraction, stream-out and partition views. Both partitions route with no
  router or DRC marker and pass LVS, antenna, grid, equivalence, crossings and
  mutants at sign-off.
- Own checks (`make checks`, `make scan-sim`, `make fourstate`,
  `make flat-timing`), each seen failing on a bad input (`checks-bad`,
  `scan-sim-bad`, `fourstate-bad`). The scan shift simulation passes every
  chain of every level on the placed netlists.

Open at this commit:

- The top: its own clock tree spans 284 to 722 ps, hold repair added 9,374
  buffers, setup misses by 311 ps (the tile port into clock-gate enables) and
  global routing overflows. No top GDS, no top sign-off, no flat timing.
- Timing at the partitions: the slice missed setup by 66 ps at SS (a
  port-driven load enable with 138 loads, removed in the RTL since), the
  resolve engine hold by 34 ps; clock slew and port skew miss at both.
- IR drop: 0.91% (slice) and 1.20% (resolve engine) against 0.4%.
- Size: 154,213 placed cells against about 103,000; utilization below plan.
  [The cell-count record](runs/05-cell-count.rst) measures changes worth about
  23,000 cells and shows that the rest needs a change to the requirements.
- The four-state run and the slice's gate-level runs failed at the RTL of the
  routed pass (window centre registers without reset, assertions armed before
  reset). Both are fixed in the RTL since; the four-state run passes, the
  gate-level runs have not been repeated.
- The final drop is placed at every level in the same outlines; it is not
  routed. RTL freeze, with outlines re-derived from routed area, is not yet
  declared.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice -66.3 ps, resolve -5.4 ps | sign-off, first full pass |
| Hold with OCV at SS and FF | no violation | slice -6.9 / -2.1 ps, resolve -33.5 / -13.4 ps | sign-off, first full pass |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 | 154,213 placed (4 x 24,190 + 40,225 + 17,228), before tree and repair | `make checks`, placed databases |
| Utilization, slice / resolve, base | about 52% | 45.0% / 46.1% (core less macros and halos, placed) | `make checks` |
| SLVT share | at most 32% | block 9.5% (slice 12.7%, resolve 3.5%, top 5.9%), placed | `make checks` |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice 0.91%, resolve 1.20% | sign-off, first full pass |
| DRC, LVS, antenna | clean | both partitions clean | sign-off, first full pass |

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
| `make final LEVEL=... REVISION=...` | one level through routing to `final.odb`, `final.v`, `final.spef` and `final.gds` |
| `make signoff` | every level and revision to GDS, sign-off at each, then the own checks (hours, outside CI) |
| `make checks REVISION=... CHECK_STAGE=...` | utilization, channels, SLVT share, placed cell count and round trip |
| `make scan-sim SCAN_NETLIST=place\|final` | scan shift through every chain of every level |
| `make fourstate` | four-state Icarus run after reset, both revisions |
| `make flat-timing REVISION=...` | flat timing across the hierarchy at SS and FF on the routed netlists |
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
