#!/usr/bin/env python3
"""Build and run the resolve engine unit bench for each lane count and revision.

    python3 tests/unit/resolve_engine/run.py                 lanes 2 base, 3 final, 4 final
    python3 tests/unit/resolve_engine/run.py --all           every lane count in both revisions
    python3 tests/unit/resolve_engine/run.py --lanes 2 --revision final
    python3 tests/unit/resolve_engine/run.py --wrong-golden   golden without the blend's rounding

The lane count is set in a copy of the shared package under the build folder.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys

import resolve_case

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = pathlib.Path(os.environ.get("RESOLVE_UNIT_BUILD", "/var/cache/perentie-build/resolve_rtl/unit"))
RTL = ROOT / "rtl"
HERE = pathlib.Path(__file__).resolve().parent


def sources(package, revision):
    engine = sorted((RTL / "resolve_engine").glob("*.sv"))
    return ([package, RTL / "revision" / revision / "perentie_rev_pkg.sv",
             RTL / "common" / "perentie_clock_gate.sv",
             RTL / "macros" / "fakeram_256x64.sv", RTL / "macros" / "fakeram7_64x28.sv",
             HERE / "ICGx1_ASAP7_75t_R.sv"]
            + [path for path in engine if path.name != "resolve_engine.sv"]
            + [RTL / "resolve_engine" / "resolve_engine.sv", HERE / "resolve_engine_tb.sv"])


def knots_agree(revision):
    """The golden types in the specification's knots; they must match the revision package."""
    text = (RTL / "revision" / revision / "perentie_rev_pkg.sv").read_text()
    found = []
    for name in ("DECODE_KNOT", "ENCODE_KNOT"):
        body = re.search(name + r"\s*\[\d+\]\s*=\s*'\{([^}]*)\}", text)
        found.append([int(value.split("'d")[1]) for value in body.group(1).split(",")] if body else None)
    return found == [resolve_case.DECODE_KNOT, resolve_case.ENCODE_KNOT]


def run_one(lanes, revision, seed, wrong, stall):
    if not knots_agree(revision):
        return f"lanes {lanes} {revision}: golden knots differ from the revision package", False
    directory = BUILD / f"lanes{lanes}_{revision}"
    directory.mkdir(parents=True, exist_ok=True)
    package = directory / "perentie_pkg.sv"
    text = (RTL / "common" / "perentie_pkg.sv").read_text()
    text, count = re.subn(r"localparam int BLEND_LANES = \d+;", f"localparam int BLEND_LANES = {lanes};", text)
    if count != 1:
        return f"lanes {lanes} {revision}: BLEND_LANES not found in the package", False
    if not package.exists() or package.read_text() != text:
        package.write_text(text)

    case = resolve_case.Case(seed)
    beats, four_tile = resolve_case.golden(case, revision == "final", wrong)
    case_directory = directory / "case"
    case_directory.mkdir(exist_ok=True)
    resolve_case.write_case(case, beats, case_directory)

    # a fresh object folder, since make may keep an object that is as new as its source
    shutil.rmtree(directory / "obj", ignore_errors=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-j", "1", "--top-module", "resolve_engine_tb", "-Mdir", str(directory / "obj"),
         "-o", "bench"] + [str(path) for path in sources(package, revision)],
        capture_output=True, text=True)
    if build.returncode != 0:
        return f"lanes {lanes} {revision}: build failed\n{build.stdout[-3000:]}{build.stderr[-3000:]}", False
    run = subprocess.run([str(directory / "obj" / "bench"), f"+case={case_directory}", f"+stall={stall}",
                          f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=120)
    lines = [line for line in run.stdout.splitlines() if line.startswith("BENCH")]
    passed = run.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    report = "\n".join(lines + ([run.stderr.strip()] if run.stderr.strip() else []))
    return (f"lanes {lanes} {revision} (seed {seed}, {four_tile} four-tile eye pixels):\n{report}"), passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*")
    parser.add_argument("--revision", nargs="*")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=25, help="egress stall percentage")
    parser.add_argument("--wrong-golden", action="store_true")
    arguments = parser.parse_args()

    if arguments.all or arguments.lanes or arguments.revision:
        jobs = [(lanes, revision) for lanes in (arguments.lanes or [2, 3, 4])
                for revision in (arguments.revision or ["base", "final"])]
    else:
        jobs = [(2, "base"), (3, "final"), (4, "final")]
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = [pool.submit(run_one, lanes, revision, arguments.seed, arguments.wrong_golden,
                               arguments.stall) for lanes, revision in jobs]
        for future in futures:
            report, passed = future.result()
            print(report)
            failures += not passed
    print(f"{len(jobs) - failures} of {len(jobs)} configurations passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
