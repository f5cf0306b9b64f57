"""Structural Verilog netlists as written by Yosys and OpenROAD, and the flow's databases."""

import glob
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Databases of a level, latest first; scan chains are stitched from 3_3 on.
STAGES = ["6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place", "3_5_place_dp",
          "3_4_place_resized", "3_3_place_gp"]
EARLY_STAGES = ["3_2_place_iop", "3_1_place_gp_skip_io", "2_floorplan", "2_1_floorplan", "1_synth"]


class NetlistError(Exception):
    pass


def results_dir(level, root=ROOT):
    return os.path.join(root, "build", "flow", level, "results", "asap7", level, "base")


def latest_database(level, stitched=True, root=ROOT):
    stages = STAGES if stitched else STAGES + EARLY_STAGES
    for stage in stages:
        path = os.path.join(results_dir(level, root), f"{stage}.odb")
        if os.path.isfile(path):
            return stage, path
    return None, None


def netlist_of(level, stitched=True, root=ROOT):
    """The final netlist of a level, else one written from its latest database."""
    final = os.path.join(results_dir(level, root), "6_final.v")
    if os.path.isfile(final):
        return "6_final", final
    stage, database = latest_database(level, stitched, root)
    if database is None:
        what = "stitched (placed) " if stitched else ""
        raise NetlistError(f"no {what}database of {level} under {results_dir(level, root)}")
    target = os.path.join(root, "build", "checks", "netlists", level, f"{stage}.v")
    if not os.path.isfile(target) or os.path.getmtime(target) < os.path.getmtime(database):
        write_netlist(database, target)
    return stage, target


def write_netlist(database, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    script = os.path.join(ROOT, "scripts", "write_netlist.tcl")
    part = f"{target}.{os.getpid()}.part"
    environment = dict(os.environ, NETLIST_DB=database, NETLIST_OUT=part)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
                            capture_output=True, text=True, env=environment, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(part):
        raise NetlistError(f"openroad could not write a netlist of {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.replace(part, target)


# Tokens
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise NetlistError(f"expected {value!r}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def integer(self):
        return int(self.take())

    def skip_statement(self):
        while self.take() != ";":
            pass

    def net_reference(self, module):
        """One expression at a pin or in an assign, as a list of bits, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net_reference(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [constant_bits(value)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.net_reference(module)
                self.take("=")
                right = self.net_reference(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        direction = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if direction != "wire":
                module.ports[name] = direction
            if self.take() == ";":
                return

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterised instance of {master} in {module.name}")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.net_reference(module)
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{width - 1 - offset}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text):
    digits = text.split("'")[-1][1:].replace("_", "")
    return "1'b1" if digits.strip("0") else "1'b0"


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek()[0] is not None:
        if parser.peek()[1] != "module":
            raise NetlistError(f"{path}: expected a module, found {parser.peek()[1]!r}")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# Cell classes
def base_name(master):
    return VT_SUFFIX.sub("", master)


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


def is_flop(master):
    return re.match(r"(S?DFF|SDF)", base_name(master)) is not None


def is_scan_flop(master):
    return re.match(r"SDF[HL]", base_name(master)) is not None


def is_clock_gate(master):
    return base_name(master).startswith("ICG")


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|DECAP)", base_name(master)) is not None


def is_buffer(master):
    return re.match(r"(BUF|HB\d|CKBUF)", base_name(master)) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", base_name(master)) is not None


def cell_directions(paths=None):
    """Pin directions of the kit's cells, by base name, from its Verilog models."""
    directions = {}
    for path in paths or sorted(glob.glob(os.path.join(STDCELL_DIR, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[base_name(match.group(1))] = pins
    if not directions:
        raise NetlistError(f"no cell models found under {STDCELL_DIR}")
    return directions


class Connectivity:
    """Drivers and loads of each net of one module, with assigns merged."""

    def __init__(self, module, directions, macro_directions=None):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            pins = directions.get(base_name(instance.master))
            if pins is None and macro_directions:
                pins = macro_directions.get(instance.master)
            for pin, net in instance.pins.items():
                if pins is None:
                    direction = None
                else:
                    direction = pins.get(pin) or pins.get(pin.split("[")[0])
                net = self.find(net)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_of = {}
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
