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

*The routed top level in the base revision (flow of commit 6c5e5b8, the last
routed top), drawn by `make pictures`. From north to south are `u_slice_0`,
`u_slice_1`, `u_resolve`, `u_slice_2` and `u_slice_3` (the last two mirrored),
each drawn from its own routed DEF with its SRAM macros (blue) and placed cells
(grey). The top's own logic sits in the 44 um west strip. The top's signal
routing is coloured by layer (M2 blue, M3 red, M4 green, M5 orange, M6 purple,
M7 teal), and M7 runs over the partitions. Supply nets and the partitions' own
routing are not drawn. The partitions alone are in
[runs/layout_pool_slice.png](runs/layout_pool_slice.png) and
[runs/layout_resolve_engine.png](runs/layout_resolve_engine.png).*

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
signed off**. The figures below name the flow that made them: partition
figures of this pass come from the flows of commits 07003f0 (slice base)
and f55e025 (slice final drop) and from commits 2eee08f and f55e025 (resolve engine base: clock
tree to detailed routing, then the repair stage), recorded in
[the partitions' clock record](runs/13-partition-clock-groups.rst); the top's
routed figures are still those of the flow of commit 6c5e5b8
([first routed top](runs/08-top-routing.rst)), and its new grid, clock and
floorplan trials come from scratch runs ([grid](runs/10-top-power-grid.rst),
[clock](runs/11-top-clock.rst), [floorplan](runs/12-top-floorplan.rst)). The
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
- The slice, both revisions, routed again with this pass's clock-tree steps
  (wide leaves split, register groups balanced to the mean arrival, useful
  skew, setup repaired to a 20 ps margin) and recorded. Base (flow of
  07003f0): SIGNOFF OPEN on slack and clocks, setup -30.0 ps (was -68.9),
  hold +5.5 ps, clock slew 65.7 ps on 10 pins (was 96.5 ps on 8), slew limits
  now pass. Final drop (flow of f55e025, which also moves far leaf buffers and
  keeps chain-first registers' clock): SIGNOFF OPEN on slack alone, setup
  +0.7 ps (was -14.4), hold -10.8 ps at FF on 4 port paths (was -12.1), port
  skew and clock slew pass, and equivalence, RTL check, gate-level runs, power
  and IR drop (0.38%) now pass. Both pass LVS, DRC, grid, crossings, coverage
  and mutants.
- The resolve engine's base routed again (clock tree to detailed routing
  with the flow of 2eee08f, before the group balance; repair stage of
  f55e025) and recorded: SIGNOFF OPEN on slack and on slew limits (5 pins,
  0.8 ps over). Port skew, clock slew, equivalence, gate-level runs, power,
  IR drop (0.26%), DRC and LVS pass; hold -1.3 ps at FF (was -14.5 ps at SS).
- The top's new power grid and bump plan read 1.91% (VDD) and 1.99% (VSS)
  against 2.1% in sign-off's IR check, on the old routed top with the new grid
  in place of the old one.
- The top's new clock tree (a balanced trunk and one region for every net the
  builder sees) gives, on the flow's estimates, 25 ps of clock slew at TT and
  port registers within 29 ps of their mean at SS. With the new slice view,
  the new grid and the new tree, the top's global route has 35 overflow
  (1,346 before) and -0.5 ps of setup, with hold met (scratch run, not yet
  routed in detail).
- A repair stage on the routed, extracted layout (`make eco`) at every level;
  a layout with nothing to repair is kept as routed.
- `make handoff REVISION=base|final` builds every level's views for chip
  integration under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, DEF, database, sign-off's parasitics, timing and drop reports,
  each mode's constraints written out whole, and a manifest). Run on the
  slice's final drop only.
- Own checks (`make checks`, `make scan-sim`, `make scan-exceptions`,
  `make fourstate`, `make flat-timing`, `make check-sram-markers`), each seen
  failing on a bad input.
- CI runs in seven lanes side by side (19 minutes on a loaded machine).

Open at this commit:

- The top has not been routed to the end with this pass's partitions, grid
  and clock tree, so its recorded sign-off (FAIL on IR drop, the rest open)
  and flat timing are still those of the flow of 6c5e5b8. A run with them
  reached global routing with 14 overflow and detailed routing down to one M6
  spacing marker, and had not finished when this was written
  ([second top routing](runs/14-top-second-routing.rst)). The reworked floorplans that
  were tried all routed worse at global route than the current one.
- The top's M4.W.3 markers (2,318 at 6c5e5b8) lie inside the partitions, on
  the M4 pads of the vias onto the SRAMs' 96 nm supply bars. Sign-off's DRC at
  the top reads the SRAMs inside the partitions' GDS as empty cells, while each
  partition's own DRC takes its SRAMs as their LEF pins and passes the same
  shapes. This is listed as a tool limit (`tool:` in signoff/pending), and
  `make check-sram-markers` stands in for it: it fails unless every M4.W.3
  marker lies on an SRAM inside a partition. It has been seen failing on a
  synthetic wrong input (a marker off every SRAM, and an unreadable line),
  and has not yet run on a routed top.
- Slice: the port paths from `wr_data` and `req_data` carry hold buffers and
  miss setup at SS in the base (-30.0 ps, 211 endpoints); the flow chooses the
  ports' reference register with two corners loaded and sign-off one corner at
  a time, so the two time the ports against different registers. In the final
  drop the filter request registers sit about 60 ps after the mean at FF and
  miss hold from `req_data` by 10.8 ps, where a hold buffer would break setup.
  The base's chain-first register (port skew 72.4 ps) and its far leaf buffer
  (clock slew) are fixed in the flow of the final drop's run, which has not
  been run on the base.
- Resolve engine base: setup -33.5 ps from `ret_valid` into the
  return-sample registers (124 endpoints; -29.2 ps before), whose free clock
  group that tree leaves about 61 ps before the mean arrival; the group
  balance corrects that but has not run on this revision. -5.6 ps on one
  `req_slice` output, hold -1.3 ps on two scan-input paths, slew 320.8 ps on
  5 scan-enable pins (limit 320).
- The repair stage repairs no setup: OpenROAD's setup repair on the extracted
  layout stops with a segmentation fault. An incremental reroute of the
  repaired nets failed (701,031 violations), so every net is routed again.
- The resolve engine's final drop is not routed, and the top's final drop
  not built.
- The resolve engine's base sits at 54.2% placed against about 52%, which its
  smaller growth into the final drop explains (see the plan).

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 0.925 ns (1.08 GHz) | routed setup WNS at SS: slice -30.0 ps (07003f0), slice final +0.7 ps (f55e025); resolve -33.5 ps (2eee08f, repair stage f55e025); top -186.2 ps, flat -265.8 ps (6c5e5b8) | sign-off and `make flat-timing`, flows as named |
| Hold with OCV at SS and FF | no violation | slice passes (+5.5 ps, 07003f0), slice final -10.8 ps at FF (f55e025); resolve -1.3 ps at FF (same flow); top -86.0 ps (FF), flat -77.5 / -86.0 ps (6c5e5b8) | sign-off and `make flat-timing`, flows as named |
| Pixel rate, workload run | at least 0.9 | 0.911 (two lanes) | `+test=workload` |
| Placed cells, whole block | about 103,000 (requirements' estimate); plan 129,400 base and 143,100 final, each level within 10% | 129,181 base (4 x 19,554 + 34,503 + 16,462), 143,257 final (4 x 22,645 + 36,265 + 16,412) | `make check-cells`, placed databases of 6c5e5b8 (base) and 9adf413 (final) |
| Utilization, final drop | 56% | slice 56.0%, resolve 56.1% | `make checks`, placed, 9adf413 |
| Utilization, base | about 52% | slice 49.5%, resolve 54.2% | `make checks`, placed, 9adf413 |
| SLVT share | at most 32% | block 15.2% base, 15.9% final | `make checks`, placed, 9adf413 |
| Round trip | at most 12 cycles | 8, measured | `make checks` |
| Channels between partitions | at most 10 um | 9.74 um widest | `make checks` |
| IR drop, partition | 0.4% | slice 0.32% (base, 07003f0), 0.38% (final drop, f55e025); resolve 0.26% (2eee08f / f55e025) | sign-off, flows as named |
| IR drop, top | 2.1% | 7.98% VDD, 10.43% VSS (routed top of 6c5e5b8); 1.91% / 1.99% with the grid of 83691e6 | sign-off; the second figure from `--only ir` on the old routed top with the new grid put in |
| DRC, LVS | clean | partitions clean (slice base 07003f0, final drop f55e025; resolve base, 2eee08f / f55e025); top LVS clean, 3 routing markers and 2,318 M4.W.3 markers, which lie over the SRAMs inside the partitions (6c5e5b8) | sign-off |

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
