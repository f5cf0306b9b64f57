#!/usr/bin/env python3
"""Flat timing across the hierarchy in both modes at SS and FF, one mode and corner a session, with scripts/flat_timing.tcl."""
# Seen to fail: with the sign-off outputs missing (clean error), with --top-spef and
# --tile-spef naming the placed netlists in place of parasitics (sta stops reading them),
# and with the shift constraints missing.

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as nl  # noqa: E402

ROOT = nl.ROOT
LIB_DIR = os.path.join(nl.FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_COPIES = os.path.join(ROOT, "build", "checks", "liberty")
MACROS = ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]
RUN_SECONDS = 3600

MODES = {"func": "constraints/tcb_top_func.sdc", "shift": "constraints/tcb_top_shift.sdc"}

# Limits from the plan's clocking, in ps. The clock figures are judged in the
# functional mode; the shift mode uses the same tree at 200 MHz and is judged on its
# slack, mainly the hold of the scan links across the tile boundary.
SLACK_LIMITS = {
    "setup_wns_ps": ("min", 0.0),
    "hold_wns_ps": ("min", 0.0),
}
LIMITS = {
    "func": dict(SLACK_LIMITS, tile_insertion_max_ps=("max", 595.0), block_skew_ps=("max", 100.0),
                 port_spread_ps=("max", 25.0)),
    "shift": SLACK_LIMITS,
}
REPORTED = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "tile_insertion_max_ps",
            "tile_insertion_late_max_ps", "block_skew_ps", "port_mean_ps", "port_spread_ps"]


class CheckError(Exception):
    pass


def liberty_files(corner):
    """The platform's NLDM files of one corner in all three flavours, gunzipped once, and the macros'."""
    patterns = [f"asap7sc7p5t_AO_{{vt}}_{corner}_nldm_211120.lib.gz",
                f"asap7sc7p5t_INVBUF_{{vt}}_{corner}_nldm_220122.lib.gz",
                f"asap7sc7p5t_OA_{{vt}}_{corner}_nldm_211120.lib.gz",
                f"asap7sc7p5t_SIMPLE_{{vt}}_{corner}_nldm_211120.lib.gz",
                f"asap7sc7p5t_SEQ_{{vt}}_{corner}_nldm_220123.lib"]
    os.makedirs(LIBERTY_COPIES, exist_ok=True)
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for pattern in patterns:
            source = os.path.join(LIB_DIR, pattern.format(vt=vt))
            if not os.path.isfile(source):
                raise CheckError(f"Liberty {source} not found")
            if not source.endswith(".gz"):
                files.append(source)
                continue
            target = os.path.join(LIBERTY_COPIES, os.path.basename(source)[:-3])
            if not os.path.isfile(target):
                with gzip.open(source, "rb") as packed, open(target + ".part", "wb") as plain:
                    shutil.copyfileobj(packed, plain)
                os.replace(target + ".part", target)
            files.append(target)
    for name in MACROS:
        source = os.path.join(LIB_DIR, f"{name}.lib")
        if not os.path.isfile(source):
            raise CheckError(f"Liberty {source} not found")
        files.append(source)
    return files


def run_corner(mode, corner, inputs, smoke, work):
    environment = dict(os.environ,
                       FLAT_CORNER=corner,
                       FLAT_TOP_NETLIST=inputs["top_netlist"],
                       FLAT_TILE_NETLIST=inputs["tile_netlist"],
                       FLAT_SDC=MODES[mode],
                       FLAT_LIBERTY=" ".join(liberty_files(corner)),
                       FLAT_TOP_SPEF="" if smoke else inputs["top_spef"].format(corner=corner),
                       FLAT_TILE_SPEF="" if smoke else inputs["tile_spef"].format(corner=corner))
    label = f"{mode} {corner}"
    log = os.path.join(work, f"flat_{mode}_{corner}.log")
    started = time.monotonic()
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                cwd=ROOT, env=environment, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: sta ran past {RUN_SECONDS} s")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("FLAT "):
            print(f"{label}: {line[5:]}")
    if result.returncode != 0 or f"FLAT done {corner}" not in output:
        errors = [line[:300] for line in output.splitlines() if "Error" in line or "FLAT ERROR" in line]
        raise CheckError(f"{label}: sta did not finish (exit {result.returncode}), see {log}\n" + "\n".join(errors[:10]))
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)$", output, re.M)}
    missing = [name for name in REPORTED if name not in figures]
    if missing:
        raise CheckError(f"{label}: figures missing from {log}: {', '.join(missing)}")
    print(f"{label}: sta took {time.monotonic() - started:.0f} s")
    return figures


def judge(mode, corner, figures, smoke):
    label = f"{mode} {corner}"
    failures = []
    for name in REPORTED:
        value = figures[name]
        limit = LIMITS[mode].get(name)
        note = ""
        if limit:
            kind, bound = limit
            good = value <= bound if kind == "max" else value >= bound
            mark = "" if good else ("  over" if smoke else "  FAIL")
            note = f"  ({'at most' if kind == 'max' else 'at least'} {bound:g}){mark}"
            if not good:
                failures.append(f"{label} {name} {value:.1f}")
        print(f"{label}: {name:28s} {value:10.1f}{note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=["SS", "FF", "both"], default="both")
    parser.add_argument("--mode", choices=["func", "shift", "both"], default="both")
    parser.add_argument("--top-out", default="build/signoff/tcb_top", help="sign-off output of the top")
    parser.add_argument("--tile-out", default="build/signoff/tcb_tile", help="sign-off output of the tile")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-spef", help="with {corner}")
    parser.add_argument("--tile-spef", help="with {corner}")
    parser.add_argument("--smoke", action="store_true",
                        help="parse test on the latest placed netlists without parasitics; gives no verdict")
    args = parser.parse_args()

    work = os.path.join(ROOT, "build", "checks", "flat_timing")
    os.makedirs(work, exist_ok=True)
    corners = ["SS", "FF"] if args.corner == "both" else [args.corner]
    modes = ["func", "shift"] if args.mode == "both" else [args.mode]
    failures = []
    try:
        for mode in modes:
            if not os.path.isfile(os.path.join(ROOT, MODES[mode])):
                raise CheckError(f"constraints {MODES[mode]} of mode {mode} not found")
        if args.smoke:
            inputs = {"top_netlist": args.top_netlist or nl.netlist_of("tcb_top", stitched=False)[1],
                      "tile_netlist": args.tile_netlist or nl.netlist_of("tcb_tile", stitched=False)[1]}
            print("flat_timing: SMOKE TEST on placed netlists with no parasitics and no clock tree")
        else:
            inputs = {"top_netlist": args.top_netlist or os.path.join(args.top_out, "layout", "final.v"),
                      "tile_netlist": args.tile_netlist or os.path.join(args.tile_out, "layout", "final.v"),
                      "top_spef": args.top_spef or os.path.join(args.top_out, "parasitics", "{corner}.spef"),
                      "tile_spef": args.tile_spef or os.path.join(args.tile_out, "parasitics", "{corner}.spef")}
            missing = [inputs[key].format(corner=corner) for key in inputs for corner in corners
                       if not os.path.isfile(os.path.join(ROOT, inputs[key].format(corner=corner)))]
            if missing:
                raise CheckError("inputs missing (routing and sign-off extraction must run first): "
                                 + ", ".join(sorted(set(missing))))
        for mode in modes:
            for corner in corners:
                figures = run_corner(mode, corner, inputs, args.smoke, work)
                failures.extend(judge(mode, corner, figures, args.smoke))
    except (CheckError, nl.NetlistError, OSError) as error:
        print(f"flat_timing: ERROR {error}")
        print("flat_timing: FAIL")
        return 1

    if args.smoke:
        print("flat_timing: SMOKE TEST parsed in " + " and ".join(modes) + " at " + " and ".join(corners)
              + "; the figures above are no verdict")
        return 0
    for failure in failures:
        print(f"flat_timing: FAIL {failure}")
    print("flat_timing: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
