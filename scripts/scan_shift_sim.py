#!/usr/bin/env python3
"""Scan shift through every chain of a level's stitched netlist, in Icarus at gate level."""
# Seen to fail: --netlist on a copy of the tile netlist with one SI pin left open (the
# trace stops at that flop), and on one with a flop's SE tied low (the shift mismatches).

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_reader as nl  # noqa: E402
from four_state_sim import CheckError, kit_model_copy  # noqa: E402

ROOT = nl.ROOT
MODELS = os.path.join(ROOT, "scripts", "models")
SHIFT_PERIOD_NS = 5.0
RUN_SECONDS = 3600


# Chain tracing
# From a net, the chain goes on through buffers and inverters to exactly one SI pin,
# scan_in pin of a hardened block, or scan_out port; other loads are functional.
def next_link(connectivity, net, blocks):
    frontier = [(net, 0)]
    seen = set()
    found = []
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in connectivity.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out"):
                found.append(("port", bit, inversions))
        for instance, pin in connectivity.loads.get(net, []):
            if nl.is_scan_flop(instance.master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif instance.master in blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif (nl.is_buffer(instance.master) or nl.is_inverter(instance.master)) and pin == "A":
                output = instance.pins.get("Y")
                if output is not None:
                    step = 1 if nl.is_inverter(instance.master) else 0
                    frontier.append((connectivity.find(output), inversions + step))
    return found


def trace_chains(module, connectivity, blocks):
    """Length and inversion parity of each chain from scan_in[i] to scan_out[i]."""
    chains = {}
    on_chain = set()
    for bit in module.port_bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0
        net = connectivity.find(bit)
        length = 0
        parity = 0
        last = f"scan_in[{index}]"
        while True:
            found = next_link(connectivity, net, blocks)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(describe(item) for item in found)
                raise CheckError(f"chain {index} broken after {last}: its net reaches {what}")
            kind, item, inversions = found[0]
            parity += inversions
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends at {item}")
                break
            if kind == "flop":
                if item.name in on_chain:
                    raise CheckError(f"chain {index} comes back to {item.name}")
                on_chain.add(item.name)
                length += 1
                parity += 1
                last = item.name
                net = connectivity.find(item.pins["QN"])
            else:
                instance, pin = item
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                block_length, block_parity = blocks[instance.master][block_chain]
                length += block_length
                parity += block_parity
                last = f"{instance.name}/scan_out[{block_chain}]"
                net = connectivity.find(instance.pins[f"scan_out[{block_chain}]"])
        chains[index] = (length, parity % 2)
    scan_flops = sum(1 for instance in module.instances if nl.is_scan_flop(instance.master))
    return chains, scan_flops - len(on_chain)


def describe(item):
    kind, value, _ = item
    if kind == "flop":
        return f"SI of {value.name}"
    if kind == "block":
        return f"{value[0].name}/{value[1]}"
    return value


# Pruning
# Shift needs only the flops, their clock, scan-enable and chain cones, and a clock
# gate's clock and test enable. A whole tile took 25 s for its 952 shift cycles, so the
# top's run keeps just these and leaves the functional logic undriven.
def pruned_module(module, connectivity, directions, blocks, target):
    kept = set()
    pending = []

    def keep(instance, pins):
        kept.add(instance.name)
        for pin in pins:
            if pin in instance.pins:
                pending.append(connectivity.find(instance.pins[pin]))

    for instance in module.instances:
        if nl.is_flop(instance.master):
            keep(instance, ["CLK", "SE", "SI"])
        elif instance.master in blocks:
            keep(instance, [pin for pin in instance.pins if pin in ("clk", "scan_en") or pin.startswith("scan_in")])
    pending.extend(connectivity.find(bit) for bit in module.port_bits("scan_out"))
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, _ in connectivity.drivers.get(net, []):
            if nl.is_flop(instance.master) or instance.master in blocks:
                continue
            if nl.is_clock_gate(instance.master):
                keep(instance, ["CLK", "SE"])
            elif nl.base_name(instance.master) in directions:
                pins = directions[nl.base_name(instance.master)]
                keep(instance, [pin for pin, direction in pins.items() if direction == "input"])

    def name_of(net):
        match = re.match(r"^([A-Za-z_]\w*)\[(\d+)\]$", net)
        if net.startswith("1'b") or (match and match.group(1) in module.ranges):
            return net
        if re.match(r"^[A-Za-z_]\w*$", net):
            return net
        return f"\\{net} "

    lines = [f"// Generated by scripts/scan_shift_sim.py: the shift cones of {module.name}",
             f"module {module.name} ({', '.join(module.port_order)});"]
    for name in module.port_order:
        bounds = module.ranges.get(name)
        vector = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {module.ports[name]}{vector} {name};")
    nets = set()
    for instance in module.instances:
        if instance.name in kept:
            nets.update(instance.pins.values())
    for left, right in module.assigns:
        nets.update((left, right))
    for name, bounds in module.ranges.items():
        if name not in module.ports:
            lines.append(f"  wire [{bounds[0]}:{bounds[1]}] {name};")
    for net in sorted(nets):
        if net.startswith("1'b") or net.split("[")[0] in module.ranges or net in module.ports:
            continue
        lines.append(f"  wire {name_of(net)};")
    for instance in module.instances:
        if instance.name in kept:
            pins = ", ".join(f".{pin}({name_of(net)})" for pin, net in instance.pins.items() if "[" not in pin)
            buses = {}
            for pin, net in instance.pins.items():
                if "[" in pin:
                    bus, bit = pin[:-1].split("[")
                    buses.setdefault(bus, []).append((int(bit), name_of(net)))
            for bus, bits in buses.items():
                nets = ", ".join(net for _, net in sorted(bits, reverse=True))
                pins += (", " if pins else "") + f".{bus}({{{nets}}})"
            lines.append(f"  {instance.master} {name_of(instance.name)} ({pins});")
    for left, right in module.assigns:
        lines.append(f"  assign {name_of(left)} = {name_of(right)};")
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(kept)


# Cell models
# The kit's combinational models are read in place. Its sequential cells come from the
# project's own models, and the LVT and SLVT names are wrappers around the RVT models.
def cell_model_files():
    files = sorted(f for f in os.listdir(nl.STDCELL_DIR) if f.startswith("asap7sc7p5t_") and "_SEQ_" not in f)
    if len(files) != 4:
        raise CheckError(f"expected four combinational model files in {nl.STDCELL_DIR}, found {files}")
    kit = [os.path.join(nl.STDCELL_DIR, f) for f in files] + [os.path.join(nl.STDCELL_DIR, "empty.v")]
    return kit + [os.path.join(MODELS, "asap7_seq_models.v"), os.path.join(MODELS, "icg_model.v")]


def vt_wrappers(masters, directions, target):
    lines = ["// Generated by scripts/scan_shift_sim.py: LVT and SLVT cells as wrappers of the RVT models",
             "`timescale 1ns / 1ps"]
    for master, pins_used in sorted(masters.items()):
        if nl.vt_of(master) not in ("L", "SL"):
            continue
        base = nl.base_name(master)
        pins = directions.get(base)
        if pins is None:
            if pins_used:
                raise CheckError(f"no cell model for {master}")
            lines.append(f"module {master};\nendmodule")
            continue
        header = ", ".join(f"{direction} {pin}" for pin, direction in pins.items())
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"module {master} ({header});\n  {base}_ASAP7_75t_R model ({connections});\nendmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Bench
def write_bench(module, level, clocks, resets, width, cycles, pattern_file, target):
    signals = []
    connections = []
    for name in module.port_order:
        direction = module.ports[name]
        bits = len(module.port_bits(name))
        vector = f"[{bits - 1}:0] " if name in module.ranges else ""
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            signals.append(f"  wire {vector}scan_out;")
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            level_value = "1" if resets.get(name) == "low" else "0"
            connections.append(f".{name}({{{bits}{{1'b{level_value}}}}})")
        else:
            signals.append(f"  wire {vector}unused_{name};")
            connections.append(f".{name}(unused_{name})")
    text = f"""// Generated by scripts/scan_shift_sim.py: shift through every chain of {level}
`timescale 1ns / 1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in;
{chr(10).join(signals)}
  integer cycle;

  {module.name} dut ({", ".join(connections)});

  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

  initial begin
    $readmemb("{pattern_file}", pattern);
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clock);
      #{SHIFT_PERIOD_NS / 4};
      $display("S %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $display("SCAN_SIM DONE");
    $finish;
  end
endmodule
"""
    with open(target, "w") as handle:
        handle.write(text)


def compare(chains, patterns, outputs, width):
    """Mismatches of each chain: after edge m, scan_out = scan_in before edge m-L+1, inverted by parity."""
    failures = []
    cycles = len(outputs)
    for index, (length, parity) in sorted(chains.items()):
        column = width - 1 - index
        seen = [line[column] for line in outputs]
        sent = [pattern[index] for pattern in patterns]
        checked = 0
        wrong = 0
        for m in range(length - 1, cycles):
            expected = sent[m - length + 1] ^ parity
            checked += 1
            if seen[m] != str(expected):
                wrong += 1
        if checked == 0:
            failures.append(f"chain {index}: too few cycles to see its output")
            continue
        print(f"chain {index}: {length} flops, output {'inverted' if parity else 'true'}, "
              f"{checked - wrong} of {checked} cycles as expected")
        if wrong:
            failures.append(f"chain {index}: {wrong} of {checked} cycles wrong ({explain(sent, seen, length)})")
    return failures


def explain(sent, seen, length):
    tail = range(len(seen) - 64, len(seen))
    if all(seen[m] in "xz" for m in tail):
        return "scan_out unknown"
    for lag in range(1, len(seen) - 64):
        for parity in (0, 1):
            if all(m - lag + 1 >= 0 and seen[m] == str(sent[m - lag + 1] ^ parity) for m in tail):
                return f"it shifts like {lag} flops{' inverted' if parity else ''}, not {length}"
    return "no shift of the input fits"


def run_level(level, netlist, tile_netlist, out_root, tail, seed, prune):
    work = os.path.join(out_root, level)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"], *design.get("more_resets", [])]}

    directions = nl.cell_directions()
    started = time.monotonic()
    modules = nl.read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} has no module {level}")
    module = modules[level]

    blocks = {}
    sources = [netlist]
    macro_directions = {}
    if tile_netlist:
        tile = nl.read_netlist(tile_netlist)["tcb_tile"]
        tile_connectivity = nl.Connectivity(tile, directions)
        tile_chains, _ = trace_chains(tile, tile_connectivity, {})
        blocks["tcb_tile"] = tile_chains
        macro_directions["tcb_tile"] = tile.ports
        if prune:
            pruned = os.path.join(work, "tcb_tile_shift.v")
            count = pruned_module(tile, tile_connectivity, directions, {}, pruned)
            print(f"{level}: tile pruned to its {count} shift cells of {len(tile.instances)}")
            sources.append(pruned)
        else:
            sources.append(tile_netlist)
        print(f"{level}: tile chains from {tile_netlist}: "
              + ", ".join(f"{index}: {length}" for index, (length, _) in sorted(tile_chains.items())))
    connectivity = nl.Connectivity(module, directions, macro_directions)
    chains, unchained = trace_chains(module, connectivity, blocks)
    print(f"{level}: traced {len(chains)} chains in {time.monotonic() - started:.1f} s; "
          f"{unchained} scan flops of this level on no chain")
    if prune:
        pruned = os.path.join(work, f"{level}_shift.v")
        count = pruned_module(module, connectivity, directions, blocks, pruned)
        print(f"{level}: pruned to its {count} shift cells of {len(module.instances)}")
        sources[0] = pruned

    width = len(module.port_bits("scan_in"))
    cycles = max(length for length, _ in chains.values()) + tail
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for pattern in patterns:
            handle.write("".join(str(bit) for bit in reversed(pattern)) + "\n")

    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(module, level, clocks, resets, width, cycles, pattern_file, bench)
    model_files = cell_model_files()
    masters = {}
    for source in [module, *([tile] if tile_netlist else [])]:
        for instance in source.instances:
            masters.setdefault(instance.master, set()).update(instance.pins)
    wrappers = os.path.join(work, "cells_vt.v")
    vt_wrappers(masters, directions, wrappers)
    macros = []
    for name in design.get("macros", []):
        own = os.path.join(ROOT, "rtl", "macros", f"{name}.sv")
        if name == "tcb_tile":
            continue
        macros.append(own if os.path.isfile(own) else kit_model_copy(name, work))

    binary = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, *sources, *model_files,
               wrappers, *macros]
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry" not in line]
        raise CheckError(f"{level}: iverilog failed:\n" + "\n".join(errors[:20]))
    compile_seconds = time.monotonic() - started

    started = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: vvp ran past {RUN_SECONDS} s")
    run_seconds = time.monotonic() - started
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    outputs = [line.split()[2] for line in result.stdout.splitlines() if line.startswith("S ")]
    if result.returncode != 0 or "SCAN_SIM DONE" not in result.stdout or len(outputs) != cycles:
        raise CheckError(f"{level}: the shift did not finish (exit {result.returncode}, "
                         f"{len(outputs)} of {cycles} cycles), see {work}/run.log")
    print(f"{level}: compile {compile_seconds:.1f} s, {cycles} shift cycles in {run_seconds:.1f} s")

    failures = compare(chains, patterns, outputs, width)
    for failure in failures:
        print(f"{level}: FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tcb_tile", "tcb_top"])
    parser.add_argument("--netlist", help="stitched netlist of the level (default: final, else latest database)")
    parser.add_argument("--tile-netlist", help="tile netlist for the top (default: final, else latest database)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--tail", type=int, default=128, help="cycles checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prune", choices=["yes", "no"], help="keep only the shift cones (default: at the top)")
    args = parser.parse_args()
    prune = args.prune == "yes" if args.prune else args.level == "tcb_top"

    try:
        netlist = args.netlist
        if netlist is None:
            stage, netlist = nl.netlist_of(args.level)
            print(f"{args.level}: netlist of {stage}: {netlist}")
        tile_netlist = None
        if args.level == "tcb_top":
            tile_netlist = args.tile_netlist or nl.netlist_of("tcb_tile")[1]
        passed = run_level(args.level, netlist, tile_netlist, os.path.abspath(args.out), args.tail, args.seed,
                           prune)
    except (CheckError, nl.NetlistError, OSError) as error:
        print(f"scan_shift_sim: ERROR {error}")
        passed = False
    print(f"scan_shift_sim {args.level}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
