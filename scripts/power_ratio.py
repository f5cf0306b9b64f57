#!/usr/bin/env python3
"""Standard-cell power of the idle and quarter-load runs against the full-load run."""
# Seen to fail: --no-run --dir on hand-made reports in /tmp with idle at 20% of full,
# and on one whose power check had failed.

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["full", "quarter", "idle"]
TILES = 12
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}


class CheckError(Exception):
    pass


def run_signoff(level, run, folder):
    command = ["signoff", "run", f"signoff/{level}.toml", "--only", "power", "-D", f"workload={run}",
               "-j", "4", "--out", folder]
    print(f"power_ratio: {' '.join(command)}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "power_ratio.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode not in (0, 1):
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"signoff could not run the power of {level} on {run}: " + " | ".join(tail))


def standard_cell_mw(path):
    """power_mw less macro_power_mw: the SRAMs, and hardened blocks at their own run's power, are macros."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    try:
        with open(path) as handle:
            report = json.load(handle)
        status = report["checks"]["power"]["status"]
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power check in the report ({error})")
    if status != "pass":
        raise CheckError(f"{path}: the power check says {status}")
    try:
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
        parts = sum(float(figures[f"{part}_power_mw"]) for part in ("clock", "sequential", "combinational", "pad"))
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: power figure missing or unreadable ({error})")
    cells = total - macros
    if cells <= 0 or abs(cells - parts) > 0.01 * total:
        raise CheckError(f"{path}: power_mw {total} less macro_power_mw {macros} is {cells:.4g} mW, "
                         f"but clock, sequential, combinational and pad add to {parts:.4g} mW")
    return cells, figures.get("workload_ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default=os.path.join(ROOT, "build", "checks", "power"),
                        help="reports under DIR/RUN/LEVEL/report.json")
    parser.add_argument("--no-run", action="store_true", help="read the reports only")
    parser.add_argument("--top-only", action="store_true",
                        help="top-level cells only, for information; gives no verdict")
    args = parser.parse_args()

    levels = ["tcb_top"] if args.top_only else ["tcb_top", "tcb_tile"]
    power = {}
    try:
        for run in RUNS:
            for level in levels:
                folder = os.path.join(args.dir, run, level)
                if not args.no_run:
                    run_signoff(level, run, folder)
                cells, workload_ns = standard_cell_mw(os.path.join(folder, "report.json"))
                power[run, level] = cells
                print(f"{run:8s} {level:9s} standard cells {cells:9.3f} mW over {workload_ns} ns")
    except (CheckError, OSError) as error:
        print(f"power_ratio: ERROR {error}")
        print("power_ratio: FAIL")
        return 1

    block = {}
    for run in RUNS:
        block[run] = power[run, "tcb_top"] + (0.0 if args.top_only else TILES * power[run, "tcb_tile"])
        what = "top level" if args.top_only else f"top + {TILES} x tile"
        print(f"{run:8s} block     standard cells {block[run]:9.3f} mW ({what})")
    failures = []
    for run, limit in LIMITS_PCT.items():
        share = 100.0 * block[run] / block["full"]
        good = share <= limit
        print(f"{run:8s} {share:5.1f}% of full load (at most {limit:.0f}%){'' if good else '  FAIL'}")
        if not good:
            failures.append(f"{run} at {share:.1f}% of full load")
    if args.top_only:
        print("power_ratio: top level only, no verdict: the tiles' standard cells are left out")
        return 1
    for failure in failures:
        print(f"power_ratio: FAIL {failure}")
    print("power_ratio: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
