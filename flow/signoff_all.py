#!/usr/bin/env python3
"""Rebuild both levels to GDS and run the sign-off command and the project's own checks."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
LOGS = BUILD / "signoff_all"

# Thread counts are pinned: the flow's stages repeat exactly only at the same count.
TILE_CORES = "4"
SIGNOFF_JOBS = "8"

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", "-python"]


def run(name, command):
    """Run one step with its output in a log of its own; return (exit code, output)."""
    log = LOGS / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text(errors="replace")


def tool_rows_only(level):
    """True when every pending row of a level is a fault of the sign-off command."""
    rows = []
    for line in (ROOT / "signoff/pending").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.split(":")[0] == level:
            rows.append(reason.strip())
    return all(reason.startswith("tool:") for reason in rows)


class Summary:
    def __init__(self):
        self.failures = 0

    def line(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def signoff_level(summary, level, out):
    code, output = run(f"signoff_{level}", ["signoff", "run", f"signoff/{level}.toml", "--record",
                                            "-j", SIGNOFF_JOBS, "--out", str(out)])
    verdicts = [line for line in output.splitlines() if line.startswith("SIGNOFF ")]
    if not verdicts:
        summary.line(f"signoff {level}", False, f"no verdict (exit {code})")
        return
    verdict = verdicts[-1]
    passed = verdict.startswith("SIGNOFF PASS") or (
        verdict.startswith("SIGNOFF OPEN") and tool_rows_only(level))
    summary.line(f"signoff {level}", passed, verdict)

    # Static drop on each rail, as the sign-off run reports it
    report = out / "report.json"
    if not report.exists():
        summary.line(f"ir {level}", False, "no report.json")
        return
    check = json.loads(report.read_text())["checks"].get("ir")
    if not check or not check.get("items"):
        summary.line(f"ir {level}", False, "no ir items in report.json")
        return
    for item in check["items"]:
        summary.line(f"ir {level} {item['name']}", item["status"] == "pass", item["text"])


def step(summary, name, command, marker=None, figure=None):
    """A build or check step; with a marker, the last line holding it must say PASS."""
    code, output = run(name.replace(" ", "_"), command)
    if marker is None:
        summary.line(name, code == 0, f"exit {code}")
        return code == 0
    lines = [line for line in output.splitlines() if marker in line]
    detail = lines[-1].strip() if lines else "no result line"
    figures = [line for line in output.splitlines() if figure and figure in line]
    if figures:
        detail = f"{detail} ({figures[-1].strip()})"
    summary.line(name, code == 0 and bool(lines) and "PASS" in detail, detail)
    return code == 0


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    summary = Summary()
    make = ["make", "--no-print-directory", f"NUM_CORES={TILE_CORES}"]

    # Tile to GDS and views, then its sign-off
    if step(summary, "build ulbf_tile", make + ["gds-tile", "abstract-tile"]):
        signoff_level(summary, "ulbf_tile", BUILD / "signoff/ulbf_tile")

    # Top to GDS through its ECO stage, views, then its sign-off
    if step(summary, "build ulbf", make + ["synth-top", "gds-top", "abstract-top"]):
        signoff_level(summary, "ulbf", BUILD / "signoff/ulbf")

    # Flat timing, every mode at SS and FF
    tile_views = {"TILE_NETLIST": "build/ulbf_tile/final.v", "TILE_SPEF": "build/ulbf_tile/final.spef"}
    top_views = {"TOP_NETLIST": "build/ulbf/final.v", "TOP_SPEF": "build/ulbf/final.spef"}
    for level, mode in (("tile", "func"), ("tile", "shift"), ("top", "func"), ("top", "mute"), ("top", "shift")):
        for corner in ("SS", "FF"):
            views = dict(tile_views, TOP_NETLIST="", TOP_SPEF="")
            if level == "top":
                views.update(top_views)
            settings = [f"{key}={value}" for key, value in views.items()]
            step(summary, f"flat timing {level} {mode} {corner}",
                 ["env", *settings, f"MODE={mode}", f"CORNER={corner}",
                  "sta", "-no_splash", "-exit", "flow/flat_timing.tcl"], "FLAT ", "setup WNS")

    # Scan shift through every chain of both levels
    step(summary, "scan shift ulbf_tile",
         ["python3", "tests/scan/run.py", "build/ulbf_tile/final.v", "--out", "build/scan-tile-final"], "SCAN")
    step(summary, "scan shift ulbf", make + ["scan-shift-top"], "SCAN")

    # Four-state runs on the final netlists
    step(summary, "four-state after reset",
         ["python3", "tests/fourstate/run.py", "build/ulbf/final.v", "build/ulbf_tile/final.v",
          "--out", "build/fourstate-final"], "FOURSTATE")
    step(summary, "muted symbol", make + ["muted-symbol"], "MUTED")
    step(summary, "memory BIST", make + ["mbist"], "MBIST")

    # Floorplan and targets on the final databases
    for level, odb in (("ulbf_tile", "build/ulbf_tile/final.odb"), ("ulbf", "build/ulbf/final.odb")):
        code, output = run(f"floorplan_{level}", OPENROAD + ["flow/check_floorplan.py", "--level", level, "--odb", odb])
        lines = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
        for line in lines:
            summary.line(f"floorplan {level}", line.startswith("PASS"), line[6:].strip())
        if code != 0 or not lines:
            summary.line(f"floorplan {level}", False, f"exit {code}, {len(lines)} results")

    print(f"make signoff: {summary.failures} failed", flush=True)
    return 1 if summary.failures else 0


if __name__ == "__main__":
    sys.exit(main())
