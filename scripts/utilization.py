#!/usr/bin/env python3
"""Die and tile utilization at each stage that the flow has written, against the floorplan's targets."""
# Seen to fail: --tile-db on the top's floorplan (its 7% free utilization is far from the
# tile's 58% start), and on a file that is no database.

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as nl  # noqa: E402

ROOT = nl.ROOT
STAGES = ["2_floorplan", "3_place", "4_cts", "5_route", "6_final"]
TILE_START_PCT = 58.0
TILE_START_TOLERANCE = 2.0
FIGURES = ["die_width_um", "die_height_um", "core_area_um2", "macro_area_um2", "tap_area_um2", "cell_area_um2",
           "cells", "free_utilization_pct", "core_utilization_pct"]


class CheckError(Exception):
    pass


def measure(database):
    environment = dict(os.environ, UTIL_DB=database)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                             os.path.join(ROOT, "scripts", "utilization.tcl")],
                            capture_output=True, text=True, env=environment, timeout=1800)
    output = result.stdout + result.stderr
    figures = {name: float(value) for name, value in re.findall(r"^UTIL (\w+) (-?[\d.]+)$", output, re.M)}
    if result.returncode != 0 or "UTIL done" not in output or any(name not in figures for name in FIGURES):
        errors = [line[:300] for line in output.splitlines() if "ERROR" in line or "Error" in line]
        raise CheckError(f"no areas from {database}: " + (" | ".join(errors[:3]) or f"exit {result.returncode}"))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-db", help="the tile's floorplan database, for its start figure")
    args = parser.parse_args()

    print(f"{'level':9s} {'stage':12s} {'die um':>16s} {'core um2':>10s} {'macros um2':>11s} {'cells um2':>10s} "
          f"{'cells':>7s} {'free %':>7s} {'core %':>7s}")
    failures = []
    start = None
    try:
        for level in ("tcb_tile", "tcb_top"):
            found = 0
            for stage in STAGES:
                database = os.path.join(nl.results_dir(level), f"{stage}.odb")
                if level == "tcb_tile" and stage == "2_floorplan" and args.tile_db:
                    database = args.tile_db
                if not os.path.isfile(database):
                    continue
                found += 1
                figures = measure(database)
                print(f"{level:9s} {stage:12s} {figures['die_width_um']:7.2f} x {figures['die_height_um']:6.2f} "
                      f"{figures['core_area_um2']:10.1f} {figures['macro_area_um2']:11.1f} {figures['cell_area_um2']:10.1f} "
                      f"{figures['cells']:7.0f} {figures['free_utilization_pct']:7.2f} {figures['core_utilization_pct']:7.2f}")
                if level == "tcb_tile" and stage == "2_floorplan":
                    start = figures["free_utilization_pct"]
                    synthesized = os.path.join(nl.results_dir(level), "1_synth.odb")
                    if os.path.isfile(synthesized) and not args.tile_db:
                        before_scan = measure(synthesized)["cell_area_um2"]
                        print(f"{'':22s} synthesized netlist before scan: {before_scan:.1f} um2, "
                              f"{100.0 * before_scan / figures['core_area_um2']:.2f}% of this core")
                if level == "tcb_top":
                    ratio = figures["die_width_um"] / figures["die_height_um"]
                    print(f"{'':22s} outline {ratio:.2f}:1 (about 2:1 planned)")
            if found == 0:
                raise CheckError(f"no database of {level} under {nl.results_dir(level)}")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"utilization: ERROR {error}")
        print("utilization: FAIL")
        return 1

    print("free % is cells over the core less macros; core % counts cells, taps and macros over the core")
    if start is None:
        failures.append("the tile has no floorplan database to give its start figure")
    else:
        good = abs(start - TILE_START_PCT) <= TILE_START_TOLERANCE
        print(f"tile start {start:.2f}% at the floorplan with scan flops (planned {TILE_START_PCT:.0f}% "
              f"within {TILE_START_TOLERANCE:.0f} points){'' if good else '  FAIL'}")
        if not good:
            failures.append(f"tile start utilization {start:.2f}%")
    for failure in failures:
        print(f"utilization: FAIL {failure}")
    print("utilization: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
