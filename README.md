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

*The routed top level (base revision, commit 6c5e5b8): from north to south
`u_slice_0`, `u_slice_1`, `u_resolve`, `u_slice_2` and `u_slice_3` as
abstracts, with the 44 um west strip for the top's own logic, clocks, resets,
scan and the ring, filled with filler cells.*

## Status

The RTL is frozen at commit af18346, and the partition outlines are fixed
from the final drop's placement in the first full pass:

| Partition | Die | Core | Final drop placed | Base placed |
|---|---|---|---|---|
| `pool_slice` | 155 x 61.02 um | 152.82 x 58.86 um | 56.0% | 49.5% |
| `resolve_engine` | 155 x 84.24 um | 152.82 x 82.08 um | 56.1% | 54.2% |

Utilization is standard-cell area over the core less the macros and their
halos, on the placed databases of commit 9adf413
([RTL freeze record](runs/06-rtl-freeze.rst)). The design is **not signed
off**. Routed figures at every level come from the flow of commit 6c5e5b8
([first routed top](runs/08-top-routing.rst)), in the runs named in
[runs/table.rst](runs/table.rst). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

Closed at this commit:

- Interface specification, plan, integration notes and review table in `doc/`.
- Reference model, render back-end and case generator in `model/`, with 127
  model tests; the pool protocol model-checked in Murphi (`make model`).
- Full-size RTL of all three levels and both revisions, frozen. The testbench
  passes all twelve runs on both revisions at every level. Coverage: 100% of
  lines at the partitions and 99.8% at the top, 95.1 to 99.3% of branches.
  Mutants: slice 29/30 and 18/20, resolve engine 27/30 and 19/20, top 28/30
  and 18/20; the window hand-over case catches the one survivor of a second
  draw at the resolve engine that had no test.
- Every level routed to GDS in the base revision. Both partitions have no
  router or DRC marker, pass LVS, DRC, grid, IR drop (0.32% and
  0.26%), equivalence, crossings, gate-level runs, coverage and mutants, and
  give SIGNOFF OPEN on setup, hold and clocks. The top's sign-off run passes
  LVS, equivalence, crossings, grid, bench, gate-level runs, coverage,
  mutants and power.
- Flat timing across the hierarchy at SS and FF runs on the routed netlists
  and parasitics of every level (it fails on the misses below).
- The scan-port multicycle paths: `make scan-exceptions` proves at every
  level that nothing depends on `scan_in` in functional mode and that each
  `scan_out` is a register output, and the shift simulation asserts that
  `scan_out` is compared only in shift mode
  ([record](runs/07-scan-exceptions.rst)).
- The final drop placed at every level in the same outlines, pins and macro
  placements, at 56.0% and 56.1%.
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`), each seen failing on a bad input.
  Utilization, channels, SLVT share and the round trip pass on the placed
  databases at both revisions; the four-state run passes at both revisions.

Open at this commit:

- The top (sign-off FAIL on IR drop, the rest open): setup -186.2 ps at SS,
  hold -77.5 / -86.0 ps at SS / FF, clock slew 464 ps at TT on 297 pins, port
  skew 115 ps, slew and capacitance limits, the shift mode's ring port
  budgets, 3 M6 spacing markers from detailed routing, 2,318 M4.W.3 DRC
  markers and an IR drop of 8.0% / 10.4% against 2.1%. Flat timing: setup
  -265.8 ps at SS, hold -77.5 ps (SS) and -86.0 ps (FF). No timing ECO has
  run.
- Partition timing: the slice misses setup by 27.5 ps and hold by 17.5 ps
  (FF, on `req_data`), clock slew at TT by 15 ps; the resolve engine misses
  setup by 19.7 ps, hold by 23.8 ps (SS, on `ret_valid`) and port skew by
  6 ps.
- The final drop is placed, not routed.
- Size: 129,061 placed cells against about 103,000 (base); the cell-count
  record shows that the rest needs a change to the requirements.
- The resolve engine's base sits at 54.2%, 2 points above its plan.
- A scripted timing ECO on the routed database does not work yet (detailed
  routing stops on nets whose wires it removed).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice -27.5 ps, resolve -19.7 ps, top -186.2 ps; flat -265.8 ps | sign-off and `make flat-timing`, flow of 6c5e5b8 |
| Hold with OCV at SS and FF | no violation | slice -17.5 ps (FF); resolve -23.8 ps (SS); top -86.0 ps (FF); flat -77.5 / -86.0 ps | sign-off and `make flat-timing`, flow of 6c5e5b8 |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 | 129,061 base (4 x 19,514 + 34,504 + 16,501), 143,257 final | `make checks`, placed databases of 9adf413 |
| Utilization, final drop | 56% | slice 56.0%, resolve 56.1% | `make checks`, placed, 9adf413 |
| Utilization, base | about 52% | slice 49.5%, resolve 54.2% | `make checks`, placed, 9adf413 |
| SLVT share | at most 32% | block 15.2% base, 15.9% final | `make checks`, placed, 9adf413 |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice 0.318%, resolve 0.263% | sign-off, flow of 6c5e5b8 |
| IR drop, top | 2.1% | 7.98% VDD, 10.43% VSS | sign-off, flow of 6c5e5b8 |
| DRC, LVS | clean | partitions clean; top LVS clean, 3 routing markers and 2,318 M4.W.3 markers | sign-off, flow of 6c5e5b8 |

The kit has no antenna rules, so sign-off's antenna check does not apply at
any level.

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
| `make scan-exceptions SCAN_NETLIST=place\|final` | proofs behind the scan ports' functional-mode multicycle paths, every level |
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
