#!/usr/bin/env python3
"""Scan shift simulation of routed netlists"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Partitions that each level instantiates
LEVELS = {
    "hbp_lane": [],
    "hbp_sched": [],
    "hbp_slice": ["hbp_lane", "hbp_sched"],
}

# Kit cells whose input A drives output Y unchanged or inverted
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

# Clocks that the harness runs, and the flop output that inverts the stream
SHIFT_CLOCKS = ("clk", "axi_clk")
INVERTING_OUTPUT = "QN"

# Extra shift cycles after the longest chain has filled
MARGIN_CYCLES = 128

# Give the simulator at most this long
SIMULATION_TIMEOUT_S = 1800

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhH][0-9a-fA-FxXzZ_]+|\d+|\S")


BACKSLASH = "\\"


class TraceError(Exception):
    pass


def say(message):
    print(message, flush=True)


def routed_netlist(build, level, variant="base"):
    return build / level / "layout" / "results" / "asap7" / level / variant / "6_final.v"


def stepping_netlist(arguments, level):
    """Return a level's routed netlist, from the flow variant if the level has one."""
    variant = arguments.variant if level in arguments.variant_levels else "base"
    return routed_netlist(arguments.build, level, variant)


def add_variant_options(parser):
    parser.add_argument("--variant", default="base", help="flow variant of the levels named by --variant-levels")
    parser.add_argument("--variant-levels", nargs="*", default=[], help="levels whose routed netlist comes from the variant")


def work_name(arguments, level):
    """Name a level's work folder, with the variant if it has one."""
    return level if arguments.variant == "base" else f"{level}-{arguments.variant}"


def kit_model_dir():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    return flow_home / "platforms" / "asap7" / "verilog" / "stdcell"


def kit_model_files():
    """List the kit's cell models, leaving out its stand-ins for other tools."""
    folder = kit_model_dir()
    files = sorted(path for path in folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError(f"no cell models in {folder}")
    return files


def macro_model_files():
    files = sorted((ROOT / "tb" / "models").glob("*.sv"))
    if not files:
        raise FileNotFoundError("no macro models in tb/models")
    return files


def prepare_cell_models(folder):
    """Write LVT and SLVT copies of the kit's RVT models, which are the only ones it has.

    The copies rename every cell and drop the shared primitives, which the RVT
    files define once.
    """
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for source in kit_model_files():
        text = source.read_text()
        files.append(source)
        without_primitives = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavour in ("L", "SL"):
            copy = folder / source.name.replace("_RVT_", f"_{flavour}VT_")
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", without_primitives)
            if not copy.exists() or copy.read_text() != renamed:
                copy.write_text(renamed)
            files.append(copy)
    return files


def read_pin_directions(paths):
    """Read each module's pin directions from Verilog models, plain or ANSI."""
    directions = {}
    types = {"logic", "wire", "reg", "signed", "unsigned", "bit"}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            kind = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;()]", body):
                if word in ("input", "output", "inout"):
                    kind = word
                elif word in (";", ")"):
                    kind = None
                elif kind and word[0] != "[" and word not in types:
                    pins[word] = kind
            directions[name] = pins
    return directions


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    buses: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    net_index: dict = field(default_factory=dict)
    net_names: list = field(default_factory=list)
    parent: list = field(default_factory=list)

    def net(self, bit):
        index = self.net_index.get(bit)
        if index is None:
            index = len(self.net_names)
            self.net_index[bit] = index
            self.net_names.append(bit)
            self.parent.append(index)
        return index

    def root(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def port_bit(self, name, index):
        bits = self.ports[name][1]
        wanted = f"{name}[{index}]"
        if wanted not in bits:
            raise TraceError(f"{self.name} has no port bit {wanted}")
        return self.root(self.net_index[wanted])

    def bus_width(self, name):
        return len(self.ports[name][1]) if name in self.ports else 0


def bit_name(name, index):
    """Name one bit of a bus; an escaped name keeps the space that ends it."""
    return f"{name} [{index}]" if name.startswith(BACKSLASH) else f"{name}[{index}]"


def expand_range(name, left, right):
    step = -1 if left >= right else 1
    return [bit_name(name, index) for index in range(left, right + step, step)]


def constant_bits(text):
    """Expand a sized binary or hexadecimal constant into single-bit constants, most significant first."""
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fxz_]+)", text.lower())
    if not match:
        raise TraceError(f"cannot read the constant {text}")
    width, base, digits = match.groups()
    digits = digits.replace("_", "")
    if base == "h":
        digits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    bits = digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    """Read a flat structural netlist: ports, wires, cell instances and assigns."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0

    def expression(at):
        token = tokens[at]
        if token == "{":
            bits = []
            at += 1
            while True:
                part, at = expression(at)
                bits.extend(part)
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != "}":
                    raise TraceError(f"{path}: unexpected {tokens[at]} in a concatenation")
                return bits, at + 1
        if "'" in token:
            return constant_bits(token), at + 1
        name = token
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            left = int(tokens[at + 1])
            if tokens[at + 2] == ":":
                right = int(tokens[at + 3])
                return expand_range(name, left, right), at + 5
            return [bit_name(name, left)], at + 3
        if name in module.buses:
            return list(module.buses[name]), at
        return [name], at

    def declared_names(at):
        bits_of = None
        if tokens[at] == "[":
            left = int(tokens[at + 1])
            right = int(tokens[at + 3])
            bits_of = (left, right)
            at += 5
        names = []
        while tokens[at] != ";":
            if tokens[at] != ",":
                names.append(tokens[at])
            at += 1
        return bits_of, names, at + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            bits_of, names, position = declared_names(position + 1)
            for name in names:
                bits = expand_range(name, *bits_of) if bits_of else [name]
                if bits_of:
                    module.buses[name] = bits
                if token != "wire":
                    module.ports[name] = (token, bits)
                for bit in bits:
                    module.net(bit)
        elif token == "assign":
            left, position = expression(position + 1)
            if tokens[position] != "=":
                raise TraceError(f"{path}: assign without '='")
            right, position = expression(position + 1)
            if len(left) != len(right):
                raise TraceError(f"{path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                module.join(module.net(target), module.net(source))
            position += 1
        else:
            cell = token
            position += 1
            name = tokens[position]
            if tokens[position + 1] != "(":
                raise TraceError(f"{path}: cannot read the statement at {cell} {name}")
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise TraceError(f"{path}: instance {name} has a connection by order")
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = expression(position)
                pins[pin] = [module.net(bit) for bit in bits]
                position += 1
            position += 2
            module.instances.append((cell, name, pins))
    return modules


@dataclass
class Chain:
    index: int
    length: int = 0
    inverted: int = 0
    buffers: int = 0
    inverters: int = 0
    clocks: set = field(default_factory=set)
    flops: list = field(default_factory=list)


class Tracer:
    """Follow the scan chains of one module from scan_in to scan_out."""

    def __init__(self, module, directions, partition_chains, check_enables=True):
        self.module = module
        self.directions = directions
        self.partition_chains = partition_chains
        self.check_enables = check_enables
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        for number, (cell, name, pins) in enumerate(module.instances):
            pin_directions = directions.get(cell)
            if pin_directions is None:
                raise TraceError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, nets in pins.items():
                kind = pin_directions.get(pin)
                if kind is None:
                    raise TraceError(f"{module.name}: cell {cell} has no pin {pin} ({name})")
                for bit, net in enumerate(nets):
                    net = module.root(net)
                    if kind == "output":
                        self.drivers[net] = (number, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((number, pin, bit))
        for port, (kind, bits) in module.ports.items():
            for bit in bits:
                net = module.root(module.net_index[bit])
                if kind == "input":
                    self.drivers[net] = (None, bit, 0)
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        self.clock_roots = {}

    def pin_net(self, number, pin, bit=0):
        nets = self.module.instances[number][2].get(pin)
        if not nets or bit >= len(nets):
            return None
        return self.module.root(nets[bit])

    def is_scan_flop(self, cell):
        pins = self.directions.get(cell, {})
        return "SI" in pins and "CLK" in pins

    def describe(self, number):
        cell, name, _ = self.module.instances[number]
        return f"{name.lstrip(BACKSLASH)} ({cell})"

    def clock_root(self, net):
        """Find the clock port behind a net, through buffers, inverters and clock gates."""
        seen = []
        while net not in self.clock_roots:
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = None
                break
            number, pin, _ = driver
            if number is None:
                root = re.sub(r"\[\d+\]$", "", pin)
                break
            cell = self.module.instances[number][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(number, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(number, "CLK")
            else:
                root = None
                break
            if net is None:
                root = None
                break
        else:
            root = self.clock_roots[net]
        for net in seen:
            self.clock_roots[net] = root
        return root

    def enable_port(self, net):
        """Find the input port behind a net through buffers and inverters, and whether it arrives inverted."""
        inverted = 0
        while net is not None:
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            number, pin, _ = driver
            if number is None:
                return pin, inverted
            cell = self.module.instances[number][0]
            if INVERTER.match(cell):
                inverted ^= 1
            elif not BUFFER.match(cell):
                return None, inverted
            net = self.pin_net(number, "A")
        return None, inverted

    def require_scan_enable(self, number, pin, what):
        """Refuse a scan or test enable pin that scan_en does not drive, or drives inverted."""
        if not self.check_enables:
            return
        source, inverted = self.enable_port(self.pin_net(number, pin))
        if source != "scan_en" or inverted:
            origin = f"{'inverted ' if inverted else ''}{source or 'no input port'}"
            raise TraceError(f"{what} {self.describe(number)} has {pin} from {origin}, not scan_en")

    def clock_gate_of(self, number):
        """Find the clock gate in front of a flop, through buffers and inverters, or nothing."""
        net = self.pin_net(number, "CLK")
        while net is not None and net in self.drivers:
            driver, _, _ = self.drivers[net]
            if driver is None:
                return None
            cell = self.module.instances[driver][0]
            if CLOCK_GATE.match(cell):
                return driver
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = self.pin_net(driver, "A")
        return None

    def next_steps(self, net):
        """List the chain inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0, 0, 0)]
        visited = set()
        while pending:
            net, inverted, buffers, inverters = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for port_bit in self.output_ports.get(net, []):
                match = re.fullmatch(r"scan_out\[(\d+)\]", port_bit)
                if match:
                    found.append(("out", int(match.group(1)), inverted, buffers, inverters))
            for number, pin, bit in self.loads.get(net, []):
                cell = self.module.instances[number][0]
                if cell in self.partition_chains and pin == "scan_in":
                    width = len(self.module.instances[number][2]["scan_in"])
                    found.append(("partition", (number, width - 1 - bit), inverted, buffers, inverters))
                elif pin == "SI" and self.is_scan_flop(cell):
                    found.append(("flop", number, inverted, buffers, inverters))
                elif pin == "A" and BUFFER.match(cell):
                    output = self.pin_net(number, "Y")
                    if output is not None:
                        pending.append((output, inverted, buffers + 1, inverters))
                elif pin == "A" and INVERTER.match(cell):
                    output = self.pin_net(number, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ 1, buffers, inverters + 1))
        return found

    def trace(self, index):
        """Trace chain index from scan_in[index] to scan_out[index]."""
        chain = Chain(index)
        net = self.module.port_bit("scan_in", index)
        place = f"scan_in[{index}]"
        visited = set()
        while True:
            steps = self.next_steps(net)
            if not steps:
                raise TraceError(f"chain {index} ends after {place}: its output reaches no scan input or scan_out")
            if len(steps) > 1:
                raise TraceError(f"chain {index} forks after {place} into {len(steps)} branches")
            kind, target, inverted, buffers, inverters = steps[0]
            chain.inverted ^= inverted
            chain.buffers += buffers
            chain.inverters += inverters
            if kind == "out":
                if target != index:
                    raise TraceError(f"chain {index} ends on scan_out[{target}]")
                return chain
            if kind == "flop":
                cell = self.module.instances[target][0]
                clock = self.clock_root(self.pin_net(target, "CLK"))
                if clock is None:
                    raise TraceError(f"chain {index}: no clock port reaches {self.describe(target)}")
                self.require_scan_enable(target, "SE", f"chain {index}: flop")
                chain.clocks.add(clock)
                chain.flops.append(target)
                chain.length += 1
                output = "QN" if "QN" in self.directions[cell] else "Q"
                chain.inverted ^= 1 if output == INVERTING_OUTPUT else 0
                net = self.pin_net(target, output)
                place = self.describe(target)
            else:
                number, bit = target
                cell, name, pins = self.module.instances[number]
                inner = self.partition_chains[cell][bit]
                self.require_scan_enable(number, "scan_en", f"chain {index}: partition")
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.buffers += inner.buffers
                chain.inverters += inner.inverters
                for clock in inner.clocks:
                    root = self.clock_root(self.pin_net(number, clock))
                    if root is None:
                        raise TraceError(f"chain {index}: no clock port reaches {clock} of {name}")
                    chain.clocks.add(root)
                chain.flops.append((number, bit))
                width = len(pins["scan_out"])
                net = self.pin_net(number, "scan_out", width - 1 - bit)
                place = f"{name}.scan_out[{bit}]"
            if net is None:
                raise TraceError(f"chain {index} ends at {place}, whose output is unconnected")
            if chain.flops[-1] in visited:
                raise TraceError(f"chain {index} runs in a loop at {place}")
            visited.add(chain.flops[-1])

    def trace_all(self):
        """Trace every chain, and check that each scan flop sits on exactly one."""
        chains = []
        errors = []
        count = self.module.bus_width("scan_in")
        if count == 0 or count != self.module.bus_width("scan_out"):
            raise TraceError(f"{self.module.name} has {count} scan inputs and {self.module.bus_width('scan_out')} scan outputs")
        for index in range(count):
            try:
                chains.append(self.trace(index))
            except TraceError as error:
                errors.append(str(error))
                chains.append(None)
        on_chain = {}
        for chain in chains:
            for member in chain.flops if chain else []:
                on_chain[member] = on_chain.get(member, 0) + 1
        for member, times in on_chain.items():
            if times > 1:
                errors.append(f"{self.describe(member) if isinstance(member, int) else member} is on {times} chains")
        left_off = [number for number, (cell, _, _) in enumerate(self.module.instances)
                    if self.is_scan_flop(cell) and number not in on_chain]
        if left_off:
            names = ", ".join(self.describe(number) for number in left_off[:3])
            errors.append(f"{len(left_off)} scan flops are on no chain, such as {names}")
        gate_faults = []
        for number, (cell, _, _) in enumerate(self.module.instances):
            if CLOCK_GATE.match(cell):
                try:
                    self.require_scan_enable(number, "SE", "clock gate")
                except TraceError as error:
                    gate_faults.append(str(error))
        if gate_faults:
            errors.append(f"{len(gate_faults)} clock gates lack scan_en, such as: {gate_faults[0]}")
        for number, (cell, name, pins) in enumerate(self.module.instances):
            if cell not in self.partition_chains:
                continue
            for bit in range(len(pins["scan_in"])):
                if (number, bit) not in on_chain:
                    errors.append(f"chain {bit} of {name} is on no chain of {self.module.name}")
        return chains, errors


def trace_level(level, netlists, directions, check_enables=True):
    """Trace the partitions first, then the level, and return its module and chains."""
    chains_of = {}
    modules = {}
    for name in LEVELS[level] + [level]:
        path = netlists[name]
        if not path.is_file():
            raise FileNotFoundError(f"no netlist {path}")
        started = time.time()
        say(f"trace: reading {name} from {path}")
        module = read_netlist(path).get(name)
        if module is None:
            raise TraceError(f"{path} holds no module {name}")
        for partition, partition_module in modules.items():
            directions[partition] = {port: kind for port, (kind, _) in partition_module.ports.items()}
        tracer = Tracer(module, directions, chains_of, check_enables)
        flops = sum(1 for cell, _, _ in module.instances if tracer.is_scan_flop(cell))
        say(f"trace: {name} has {len(module.instances)} instances and {flops} scan flops")
        chains, errors = tracer.trace_all()
        for chain in chains:
            if chain is not None:
                clocks = ",".join(sorted(chain.clocks)) or "none"
                say(f"trace: {name} chain {chain.index}: {chain.length} flops, {chain.buffers} buffers, "
                    f"{chain.inverters} inverters, {'odd' if chain.inverted else 'even'} inversions, clock {clocks}")
        for error in errors:
            say(f"trace: {name}: FAIL {error}")
        say(f"trace: {name} done in {time.time() - started:.1f} s")
        if errors:
            raise TraceError(f"{len(errors)} chain faults in {name}, the first: {errors[0]}")
        for chain in chains:
            if len(chain.clocks) != 1:
                raise TraceError(f"{name} chain {chain.index} is on clocks {sorted(chain.clocks) or 'none'}")
            if chain.length == 0:
                raise TraceError(f"{name} chain {chain.index} holds no flop")
        chains_of[name] = chains
        modules[name] = module
    return modules[level], chains_of[level], tracer


def write_plan(path, chains, margin, seed):
    """Write the package that gives the harness each chain's length, inversion and clock."""
    unknown = [chain.index for chain in chains if next(iter(chain.clocks)) not in SHIFT_CLOCKS]
    if unknown:
        raise TraceError(f"chains {unknown} shift on a clock that the harness does not run")
    on_axi = [int(next(iter(chain.clocks)) == "axi_clk") for chain in chains]
    clk_lengths = [chain.length for chain, axi in zip(chains, on_axi) if not axi]
    axi_lengths = [chain.length for chain, axi in zip(chains, on_axi) if axi]
    lines = [
        "// Chain table of the scan shift harness",
        "",
        "`timescale 1ns/1ps",
        "",
        "package scan_shift_plan;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain.inverted) for chain in chains)}}};",
        f"  localparam bit ON_AXI_CLOCK [CHAINS] = '{{{', '.join(str(axi) for axi in on_axi)}}};",
        f"  localparam int CLK_CYCLES = {max(clk_lengths) + margin if clk_lengths else 0};",
        f"  localparam int AXI_CYCLES = {max(axi_lengths) + margin if axi_lengths else 0};",
        f"  localparam int MOST_CYCLES = {max(clk_lengths + axi_lengths) + margin};",
        f"  localparam int unsigned SEED = {seed};",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


def write_wiring(path, module):
    """Write the module that ties the level's inputs for shift and exposes its chains."""
    count = module.bus_width("scan_in")
    connections = []
    for port, (kind, bits) in module.ports.items():
        if kind == "output":
            connections.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
            continue
        if port in ("clk", "axi_clk", "scan_in"):
            value = port
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines = [
        f"// Scan shift wiring of {module.name}",
        "",
        "module scan_shift_design (",
        "  input  logic clk,",
        "  input  logic axi_clk,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def stop_group(process_id):
    """Stop a simulation that ran past its time, with every process that it started."""
    try:
        os.killpg(process_id, signal.SIGKILL)
    except ProcessLookupError:
        pass


def simulate(simulator, work, files, top, log_path):
    """Run the simulator on a file list, echo its output, and return its lines and status."""
    if not simulator:
        raise RuntimeError("no simulator command: give --simulator or set SIMULATOR")
    if "{top}" not in simulator or "{files}" not in simulator:
        raise RuntimeError("the simulator command needs the fields {top} and {files}")
    file_list = work / f"{top}.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = shlex.split(simulator.format(top=top, files=file_list.resolve()))
    say(f"simulate: {len(files)} files in {work}")
    lines = []
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        watchdog = threading.Timer(SIMULATION_TIMEOUT_S, stop_group, (process.pid,))
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("shift:", "chain ", "SCAN SHIFT", "reset:", "RESET")) or re.search(r"error", line, re.I):
                say(f"  {line.rstrip()}")
        status = process.wait()
        watchdog.cancel()
    say(f"simulate: exit status {status} after {time.time() - started:.1f} s, log {log_path}")
    return lines, status


RESULT = re.compile(r"chain (\d+) clock (\S+) length (\d+) parity (\S+) compared (\d+) mismatches (\d+) unknown (\d+)")


def run_level(level, netlists, arguments, work, check_enables=True):
    """Trace and simulate one level; return the failures found."""
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Trace the chains
    cell_files = prepare_cell_models(arguments.build / "dft" / "models")
    directions = read_pin_directions(cell_files + macro_model_files())
    module, chains, _ = trace_level(level, netlists, directions, check_enables)

    # Write the harness inputs and simulate
    plan = work / "scan_shift_plan.sv"
    wiring = work / "scan_shift_design.sv"
    write_plan(plan, chains, arguments.margin, arguments.seed)
    write_wiring(wiring, module)
    netlist_files = [netlists[name] for name in LEVELS[level] + [level]]
    files = [plan] + cell_files + macro_model_files() + netlist_files + [wiring, ROOT / "tb" / "scan" / "scan_shift_tb.sv"]
    lines, status = simulate(arguments.simulator, work, files, "scan_shift_tb", work / "simulation.log")

    # Compare the harness's counts with the traced chains
    failures = []
    results = {}
    for line in lines:
        match = RESULT.search(line)
        if match:
            results[int(match.group(1))] = match.groups()
    say(f"result: {level}")
    say(f"  {'chain':>5} {'clock':>7} {'length':>6} {'parity':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain in chains:
        result = results.get(chain.index)
        if result is None:
            failures.append(f"chain {chain.index} has no result")
            continue
        _, clock, length, parity, compared, mismatches, unknown = result
        say(f"  {chain.index:>5} {clock:>7} {length:>6} {parity:>6} {compared:>8} {mismatches:>10} {unknown:>7}")
        if int(mismatches) or int(unknown):
            failures.append(f"chain {chain.index}: {mismatches} mismatches, {unknown} unknown bits")
        if int(compared) == 0:
            failures.append(f"chain {chain.index} compared no bit")
    if status != 0:
        failures.append(f"the simulator exited with status {status}")
    if not any(line.startswith("SCAN SHIFT PASS") for line in lines):
        failures.append("the harness did not report a pass")
    say(f"result: {level} took {time.time() - started:.1f} s")
    return failures, chains, module


def damage_netlist(source, target, edits):
    """Copy a netlist with pin connections or cells of named instances replaced."""
    text = source.read_text()
    for instance, pin, value in edits:
        start = text.find(f" {instance} ")
        if start < 0:
            raise TraceError(f"no instance {instance} in {source}")
        start = text.rfind("\n", 0, start) + 1
        end = text.index(";", start)
        block = text[start:end]
        if pin is None:
            changed, count = re.subn(r"^(\s*)\S+", rf"\g<1>{value}", block, count=1)
        else:
            changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}({value} )", block, count=1)
        if count != 1:
            raise TraceError(f"instance {instance} has no connection of {pin}")
        text = text[:start] + changed + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def expect_trace_failure(level, netlists, damaged, directions):
    """Trace a damaged copy and return whether the trace refused it, with the reason."""
    try:
        trace_level(level, dict(netlists, **{level: damaged}), directions)
    except TraceError as error:
        return True, str(error)
    return False, "the trace passed"


def self_test(level, netlists, arguments):
    """Show the check failing on damaged copies of a partition's netlist."""
    if LEVELS[level]:
        raise RuntimeError("the self-test damages a partition's netlist: give hbp_lane or hbp_sched")
    base = arguments.build / "dft" / "scan" / f"{level}-self-test"
    cell_files = prepare_cell_models(arguments.build / "dft" / "models")
    directions = read_pin_directions(cell_files + macro_model_files())
    module, chains, tracer = trace_level(level, netlists, directions)
    chain = chains[0]
    first, middle, second = (chain.flops[chain.length * part // 6] for part in (2, 3, 4))
    name_of = {number: module.instances[number][1] for number in (first, middle, second)}
    scan_input = {number: module.net_names[module.instances[number][2]["SI"][0]] for number in (first, second)}
    outcomes = []

    # Swap the scan inputs of two flops of chain 0
    swapped = base / "swapped" / f"{level}.v"
    damage_netlist(netlists[level], swapped, [
        (name_of[first], "SI", scan_input[second]),
        (name_of[second], "SI", scan_input[first]),
    ])
    say(f"self-test: {swapped} swaps the scan inputs of {name_of[first]} and {name_of[second]}")
    outcomes.append(("swapped scan inputs", *expect_trace_failure(level, netlists, swapped, directions)))

    # Hold the scan enable of one flop of chain 0 low
    held = base / "held" / f"{level}.v"
    damage_netlist(netlists[level], held, [(name_of[middle], "SE", "1'b0")])
    say(f"self-test: {held} holds the scan enable of {name_of[middle]} low")
    outcomes.append(("scan enable held low", *expect_trace_failure(level, netlists, held, directions)))

    # Put a falling-edge flop into chain 0, which the trace accepts and the shift must not
    cell = module.instances[middle][0]
    falling_cell = cell.replace("SDFH", "SDFL")
    falling = base / "falling" / f"{level}.v"
    damage_netlist(netlists[level], falling, [(name_of[middle], None, falling_cell)])
    say(f"self-test: {falling} makes {name_of[middle]} a {falling_cell}")
    failures, _, _ = run_level(level, dict(netlists, **{level: falling}), arguments, base / "falling")
    caught = any(failure.startswith("chain 0:") for failure in failures)
    others = [failure for failure in failures if failure.startswith("chain ") and not failure.startswith("chain 0")]
    outcomes.append(("falling-edge flop", caught and not others, "; ".join(failures) or "the simulation passed"))

    # Hold low the test enable of a clock gate in front of chain 0, then simulate it without the enable check
    gate = next((tracer.clock_gate_of(number) for number in chain.flops if tracer.clock_gate_of(number) is not None), None)
    if gate is None:
        raise TraceError("no flop of chain 0 sits behind a clock gate")
    gated = base / "gated" / f"{level}.v"
    damage_netlist(netlists[level], gated, [(module.instances[gate][1], "SE", "1'b0")])
    say(f"self-test: {gated} holds the test enable of clock gate {module.instances[gate][1]} low")
    outcomes.append(("clock gate test enable held low, traced", *expect_trace_failure(level, netlists, gated, directions)))
    failures, _, _ = run_level(level, dict(netlists, **{level: gated}), arguments, base / "gated", check_enables=False)
    caught = any(failure.startswith("chain 0:") for failure in failures)
    outcomes.append(("clock gate test enable held low, shifted", caught, "; ".join(failures) or "the simulation passed"))

    say("self-test: results")
    for damage, expected, detail in outcomes:
        say(f"  {damage}: {'failed as it must' if expected else 'NOT CAUGHT'} ({detail})")
    return all(expected for _, expected, _ in outcomes)


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random stream through every scan chain of a routed level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command with the fields {top} and {files} (default: $SIMULATOR)")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--netlist", type=Path, help="netlist of the level in place of its routed one")
    parser.add_argument("--margin", type=int, default=MARGIN_CYCLES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="expect failures on damaged copies of the netlist")
    add_variant_options(parser)
    arguments = parser.parse_args()

    # Find the netlists
    netlists = {name: stepping_netlist(arguments, name) for name in LEVELS[arguments.level] + [arguments.level]}
    if arguments.netlist:
        netlists[arguments.level] = arguments.netlist
    for name, path in netlists.items():
        if path.is_file():
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
            say(f"scan: {name} netlist {path} of {stamp}")

    # Run the check or its self-test
    started = time.time()
    missing = [path for path in netlists.values() if not path.is_file()]
    if missing:
        for path in missing:
            say(f"FAIL: no netlist {path}")
        say(f"scan shift {arguments.level}: FAIL")
        return 1
    try:
        if arguments.self_test:
            passed = self_test(arguments.level, netlists, arguments)
            say(f"scan self-test: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
            return 0 if passed else 1
        failures, _, _ = run_level(arguments.level, netlists, arguments, arguments.build / "dft" / "scan" / work_name(arguments, arguments.level))
    except (TraceError, FileNotFoundError, RuntimeError) as error:
        failures = [str(error)]
    for failure in failures:
        say(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"scan shift {arguments.level}: {verdict} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
