#!/usr/bin/env python3
"""SLVT share of the cells and share of flops behind clock gates, per level and over the block."""
# Seen to fail: --tile on a copy of the tile netlist with every RVT cell renamed
# to SLVT (tile share 74.5%), and on one whose clock gates were swapped for buffers (0% gated).

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as nl  # noqa: E402

SLVT_LIMIT_PCT = 32.0
GATED_LIMIT_PCT = 90.0
CLOCK_DEPTH = 200


def clock_source(connectivity, net):
    """Follows a clock net back through buffers and inverters to a clock gate, a port or other logic."""
    for _ in range(CLOCK_DEPTH):
        net = connectivity.find(net)
        if net.startswith("1'b"):
            return "constant"
        drivers = connectivity.drivers.get(net, [])
        if not drivers:
            return "port" if net in connectivity.port_of else "undriven"
        instance, _ = drivers[0]
        if nl.is_clock_gate(instance.master):
            return "gate"
        if (nl.is_buffer(instance.master) or nl.is_inverter(instance.master)) and "A" in instance.pins:
            net = instance.pins["A"]
            continue
        return "logic"
    return "too deep"


def shares(module, directions):
    connectivity = nl.Connectivity(module, directions)
    cells = 0
    slvt = 0
    flops = 0
    sources = {}
    blocks = {}
    for instance in module.instances:
        master = instance.master
        if nl.vt_of(master) is None:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if nl.is_physical(master):
            continue
        cells += 1
        if nl.vt_of(master) == "SL":
            slvt += 1
        if nl.is_flop(master):
            flops += 1
            net = instance.pins.get("CLK")
            source = clock_source(connectivity, net) if net else "unconnected"
            sources[source] = sources.get(source, 0) + 1
    return {"cells": cells, "slvt": slvt, "flops": flops, "gated": sources.get("gate", 0),
            "sources": sources, "blocks": blocks}


def verdict(name, figures):
    failures = []
    if figures["cells"] == 0 or figures["flops"] == 0:
        return [f"{name}: no cells or no flops found"]
    slvt_pct = 100.0 * figures["slvt"] / figures["cells"]
    gated_pct = 100.0 * figures["gated"] / figures["flops"]
    print(f"{name:10s} cells {figures['cells']:7d}  SLVT {figures['slvt']:6d} = {slvt_pct:5.1f}% "
          f"(at most {SLVT_LIMIT_PCT:.0f}%)  flops {figures['flops']:6d}  gated {figures['gated']:6d} "
          f"= {gated_pct:5.1f}% (at least {GATED_LIMIT_PCT:.0f}%)")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"{name}: SLVT share {slvt_pct:.1f}% above {SLVT_LIMIT_PCT:.0f}%")
    if gated_pct < GATED_LIMIT_PCT:
        failures.append(f"{name}: {gated_pct:.1f}% of flops gated, below {GATED_LIMIT_PCT:.0f}%")
    return failures


def level_figures(level, path, directions):
    module = nl.read_netlist(path).get(level)
    if module is None:
        raise nl.NetlistError(f"{path} has no module {level}")
    figures = shares(module, directions)
    other = {key: value for key, value in figures["sources"].items() if key != "gate"}
    print(f"{level}: {path}; flop clocks not from a gate: {other or 'none'}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="tile netlist (default: final, else the latest database)")
    parser.add_argument("--top", help="top netlist (default: final, else the latest database)")
    args = parser.parse_args()

    failures = []
    try:
        directions = nl.cell_directions()
        tile_path = args.tile or nl.netlist_of("tcb_tile", stitched=False)[1]
        top_path = args.top or nl.netlist_of("tcb_top", stitched=False)[1]
        tile = level_figures("tcb_tile", tile_path, directions)
        top = level_figures("tcb_top", top_path, directions)
    except (nl.NetlistError, OSError) as error:
        print(f"cell_shares: ERROR {error}")
        print("cell_shares: FAIL")
        return 1

    tiles = top["blocks"].get("tcb_tile", 0)
    if tiles != 12:
        failures.append(f"the top holds {tiles} tiles, not 12")
    block = {key: top[key] + tiles * tile[key] for key in ("cells", "slvt", "flops", "gated")}
    print(f"block = top + {tiles} x tile")
    for name, figures in (("tcb_tile", tile), ("tcb_top", top), ("block", block)):
        failures.extend(verdict(name, figures))
    for failure in failures:
        print(f"cell_shares: FAIL {failure}")
    print("cell_shares: " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
