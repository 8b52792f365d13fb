"""Collect one level's hand-off views for chip integration and write their manifest.

usage: handoff.py BUILD LEVEL REVISION DIR

Every view must exist, or the script fails and names what is missing. The manifest lists each file
with its source and SHA-256, and says which figures rest on the SRAMs' typical-only models.
"""
import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")


def views(build, level, revision):
    out = build / f"{level}-{revision}"
    sign = build / "signoff" / f"{level}-{revision}"
    items = [
        ("layout GDS", out / "final.gds", f"{level}.gds"),
        ("abstract LEF", out / "abstract" / f"{level}.lef", f"{level}.lef"),
        ("routed netlist", out / "final.v", f"{level}.v"),
        ("routed database", out / "final.odb", f"{level}.odb"),
        ("routed DEF", out / "final.def", f"{level}.def"),
    ]
    for corner in CORNERS:
        items.append((f"timing view {corner.upper()}", out / "abstract" / f"{level}_{corner}.lib",
                      f"{level}_{corner}.lib"))
    for spef in sorted((sign / "parasitics").glob("*.spef")):
        items.append((f"parasitics {spef.stem.upper()}", spef, f"{level}_{spef.stem}.spef"))
    items.append(("sign-off report", sign / "report.json", "signoff_report.json"))
    for report in sorted((sign / "timing").glob("*/*/*.rpt")):
        mode, corner = report.parent.parent.name, report.parent.name
        items.append((f"timing report, {mode} mode at {corner}", report,
                      f"reports/timing_{mode}_{corner}_{report.name}"))
    items.append(("power report of the workload run", sign / "power" / "power.log", "reports/power.log"))
    for rail in ("VDD", "VSS"):
        items.append((f"IR drop log, {rail}", sign / "ir" / f"{rail}.log", f"reports/ir_{rail}.log"))
        items.append((f"IR drop voltage map, {rail}", sign / "ir" / f"{rail}.voltage.csv",
                      f"reports/ir_{rail}.voltage.csv"))
    return items


def main():
    build, level, revision, dest = Path(sys.argv[1]), sys.argv[2], sys.argv[3], Path(sys.argv[4])
    dest.mkdir(parents=True, exist_ok=True)
    items = views(build, level, revision)
    sign = build / "signoff" / f"{level}-{revision}"
    missing = [str(source) for _, source, _ in items if not source.is_file()]
    if not any(label.startswith("parasitics") for label, _, _ in items):
        missing.append(str(sign / "parasitics" / "*.spef"))
    if not any(label.startswith("timing report") for label, _, _ in items):
        missing.append(str(sign / "timing" / "*" / "*" / "*.rpt"))
    for mode in ("func", "shift"):
        if not (dest / f"{level}_{mode}.sdc").is_file():
            missing.append(str(dest / f"{level}_{mode}.sdc"))
    if missing:
        print("handoff: missing views:\n  " + "\n  ".join(missing))
        return 1
    report = json.loads((sign / "report.json").read_text())
    verdict = report.get("verdict")
    if verdict is None:
        print(f"handoff: {sign / 'report.json'} has no verdict")
        return 1
    manifest = []
    for label, source, name in items:
        (dest / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, dest / name)
        manifest.append((label, name, str(source)))
    for mode in ("func", "shift"):
        manifest.append((f"constraints, {mode} mode", f"{level}_{mode}.sdc", "flow/handoff.tcl"))
    lines = [f"# {level}, revision {revision}: hand-off views",
             f"sign-off verdict: {verdict}",
             "Timing views, parasitics and the drop reports rest on the SRAMs' typical-only models",
             "(derated 10% each way at every corner) and are estimates for the paths through them.",
             ""]
    for label, name, source in manifest:
        digest = hashlib.sha256((dest / name).read_bytes()).hexdigest()
        lines.append(f"{name}  {digest}  {label}, from {source}")
    (dest / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {level}-{revision}: {len(manifest)} views in {dest}, sign-off {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
