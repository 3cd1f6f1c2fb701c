#!/usr/bin/env python3
"""Four-state reset check of control outputs"""

import argparse
import glob
import json
import os
import re
import sys
import time
from pathlib import Path

from scan_shift import (LEVELS, ROOT, TraceError, macro_model_files, prepare_cell_models, read_netlist, stepping_netlist,
                        add_variant_options, work_name,
                        say, simulate)

# Hold each reset for the specification's least number of cycles of its own clock
RESET_CYCLES = 8

# Check the outputs for this many clk cycles from the release of rst_n
CHECK_CYCLES = 100

# Name rules of control outputs; scan_out is left out, since function mode ties it low
CONTROL_OUTPUT = re.compile(r"(valid|ready|credit|release|resp|last)$|^event_")
EXCLUDED_OUTPUT = re.compile(r"^scan_out$")

# Idle inputs: valids and pulses low, readies high, configuration at its register reset values
IDLE_RULES = [
    (re.compile(r"^(scan_en|test_mode|scan_in)$"), "'0"),
    (re.compile(r"valid$"), "'0"),
    (re.compile(r"ready$"), "'1"),
    (re.compile(r"(credit|release)$"), "'0"),
    (re.compile(r"^cfg_enable$"), "'1"),
    (re.compile(r"^cfg_flush$"), "'0"),
    (re.compile(r"^cfg_idle_cycles$"), "16'd1024"),
]

# Payload inputs are unknown, since their valids stay low
PAYLOAD_VALUE = "'x"

# Register whose reset the self-test removes from a copy of its file
DAMAGED_FILE = "rtl/hbp_ingress.sv"
DAMAGED_REGISTER = "occupancy"

# Clock that each reset belongs to
RESET_CLOCKS = {"rst_n": "clk", "axi_rst_n": "axi_clk"}


def read_design(level):
    """Read a level's top, sources, clocks and resets from its design description."""
    path = ROOT / "designs" / f"{level}.json"
    if not path.is_file():
        raise FileNotFoundError(f"no design description {path}")
    design = json.loads(path.read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            raise FileNotFoundError(f"{pattern} of {path.name} matches no file")
        files.extend(Path(match) for match in matches)
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    return design["top"], files, clocks, resets


def read_rtl_ports(files, top):
    """Read the direction and width of each port of an ANSI module header."""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        ports = {}
        kind = None
        width = 1
        for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|,", match.group(2)):
            if word in ("input", "output", "inout"):
                kind = word
                width = 1
            elif word.startswith("["):
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", word)
                if not bounds:
                    raise TraceError(f"{path}: port range {word} is not numeric")
                width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            elif word in ("logic", "wire", "reg", "signed", "unsigned"):
                continue
            elif word == ",":
                continue
            else:
                ports[word] = (kind, width)
        return ports
    raise TraceError(f"no module {top} in the sources")


def read_netlist_ports(path, top):
    module = read_netlist(path).get(top)
    if module is None:
        raise TraceError(f"{path} holds no module {top}")
    return {name: (kind, len(bits)) for name, (kind, bits) in module.ports.items()}


def idle_value(port, clocks, resets):
    if port in clocks:
        return port
    if port in resets:
        return port
    for rule, value in IDLE_RULES:
        if rule.search(port):
            return value
    return PAYLOAD_VALUE


def control_bits(ports):
    """List the control output bits by the name rules, most significant first within a port."""
    bits = []
    for port, (kind, width) in ports.items():
        if kind != "output" or EXCLUDED_OUTPUT.search(port) or not CONTROL_OUTPUT.search(port):
            continue
        for index in range(width - 1, -1, -1):
            bits.append((port, index, width))
    return bits


def write_wiring(path, top, ports, clocks, resets, controls):
    """Write the module that holds the level's inputs idle and gathers its control outputs."""
    declarations = []
    connections = []
    for port, (kind, width) in ports.items():
        if kind == "output":
            if any(port == name for name, _, _ in controls):
                declarations.append(f"  logic [{width - 1}:0] {port};")
                connections.append(f"    .{port}({port})")
            else:
                connections.append(f"    .{port}()")
        else:
            connections.append(f"    .{port}({idle_value(port, clocks, resets)})")
    gathered = ", ".join(f"{port}[{index}]" for port, index, _ in reversed(controls))
    lines = [
        f"// Reset check wiring of {top}",
        "",
        "module reset_xcheck_design (",
        "  input  logic clk,",
        "  input  logic axi_clk,",
        "  input  logic rst_n,",
        "  input  logic axi_rst_n,",
        f"  output logic [{len(controls) - 1}:0] control",
        ");",
        "",
        *declarations,
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  assign control = {{{gathered}}};",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def write_plan(path, clocks, resets, controls, skipped, cycles):
    """Write the package that gives the harness its clocks, resets and output names."""
    clk_period = clocks["clk"]
    axi_period = clocks.get("axi_clk", clk_period)
    names = ", ".join(f'"{port}[{index}]"' if width > 1 else f'"{port}"' for port, index, width in controls)
    lines = [
        "// Settings of the reset check harness",
        "",
        "`timescale 1ns/1ps",
        "",
        "package reset_xcheck_plan;",
        f"  localparam real CLK_PERIOD_NS = {clk_period};",
        f"  localparam real AXI_PERIOD_NS = {axi_period};",
        f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
        f"  localparam int CHECK_CYCLES = {cycles};",
        f"  localparam bit SKIP_CLK_RESET = {int('rst_n' in skipped)};",
        f"  localparam bit SKIP_AXI_RESET = {int('axi_rst_n' in skipped)};",
        f"  localparam bit AXI_RESET_USED = {int('axi_rst_n' in resets)};",
        f"  localparam int CONTROLS = {len(controls)};",
        f"  localparam string CONTROL_NAMES [CONTROLS] = '{{{names}}};",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


OUTPUT_RESULT = re.compile(r"^output (\S+) value (\S+) unknown_cycles (\d+) first_unknown (-?\d+)")


def run_check(level, arguments, work, netlist=None, sources=None, skipped=()):
    """Simulate one level from unknown state through its resets; return the failures."""
    started = time.time()
    work.mkdir(parents=True, exist_ok=True)
    top, files, clocks, resets = read_design(level)
    if sources:
        files = sources
    unclocked = [reset for reset in resets if reset not in RESET_CLOCKS or RESET_CLOCKS[reset] not in clocks]
    if unclocked or "clk" not in clocks:
        raise TraceError(f"{level}: the harness has no clock for resets {unclocked or resets}")
    if netlist is not None:
        if not netlist.is_file():
            raise FileNotFoundError(f"no netlist {netlist}")
        partitions = [stepping_netlist(arguments, partition) for partition in LEVELS[level]]
        for path in partitions:
            if not path.is_file():
                raise FileNotFoundError(f"no netlist {path}")
        ports = read_netlist_ports(netlist, top)
        files = prepare_cell_models(arguments.build / "dft" / "models") + partitions + [netlist]
        say(f"reset: {level} netlist {netlist}" + (f" with {len(partitions)} partition netlists" if partitions else ""))
    else:
        ports = read_rtl_ports(files, top)
        say(f"reset: {level} RTL, {len(files)} files")
        files = prepare_cell_models(arguments.build / "dft" / "models") + files
    controls = control_bits(ports)
    if not controls:
        raise TraceError(f"{level} has no output that the control rules name")

    # List the control outputs and the idle inputs
    say(f"reset: control outputs of {top} by the rule /{CONTROL_OUTPUT.pattern}/, scan_out left out:")
    for port, (kind, width) in ports.items():
        if any(port == name for name, _, _ in controls):
            say(f"  {port}" + (f"[{width - 1}:0]" if width > 1 else ""))
    idle = {}
    for port, (kind, _) in ports.items():
        if kind == "input" and port not in clocks and port not in resets:
            idle.setdefault(idle_value(port, clocks, resets), []).append(port)
    for value, names in idle.items():
        say(f"reset: inputs held at {value}: {len(names)} ports, such as {', '.join(names[:4])}")
    say(f"reset: resets {', '.join(resets)} low for {RESET_CYCLES} cycles of their clocks"
        + (f", except {', '.join(skipped)}, which stay high" if skipped else ""))

    # Simulate
    plan = work / "reset_xcheck_plan.sv"
    wiring = work / "reset_xcheck_design.sv"
    write_plan(plan, clocks, resets, controls, skipped, arguments.cycles)
    write_wiring(wiring, top, ports, clocks, resets, controls)
    files = [plan] + files + macro_model_files() + [wiring, ROOT / "tb" / "reset" / "reset_xcheck_tb.sv"]
    lines, status = simulate(arguments.simulator, work, files, "reset_xcheck_tb", work / "simulation.log")

    # Read the results
    failures = []
    results = [OUTPUT_RESULT.match(line).groups() for line in lines if OUTPUT_RESULT.match(line)]
    unknown_ports = {}
    for name, value, cycles, first in results:
        if int(cycles):
            port = name.split("[")[0]
            unknown_ports.setdefault(port, []).append((name, cycles, first))
    say(f"result: {level}: {len(results)} control output bits checked for {arguments.cycles} cycles")
    for port, entries in unknown_ports.items():
        name, cycles, first = entries[0]
        say(f"  unknown: {port}, {len(entries)} bits, {name} unknown in {cycles} cycles from cycle {first}")
        failures.append(f"{port} is unknown after reset ({len(entries)} bits)")
    if len(results) != len(controls):
        failures.append(f"the harness reported {len(results)} of {len(controls)} control output bits")
    if status != 0:
        failures.append(f"the simulator exited with status {status}")
    if not any(line.startswith("RESET XCHECK PASS") for line in lines) and not failures:
        failures.append("the harness did not report a pass")
    say(f"result: {level} took {time.time() - started:.1f} s")
    return failures


def remove_reset(source, target, register):
    """Copy an RTL file without the reset assignment of one register."""
    lines = source.read_text().splitlines(keepends=True)
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\belse\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{register}\s*<=", line):
            del lines[number]
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("".join(lines))
            return line.strip()
    raise TraceError(f"{source} has no reset assignment of {register}")


def self_test(level, arguments, netlist=None):
    """Show the check failing with each reset skipped, and on RTL with one register's reset removed."""
    _, files, _, resets = read_design(level)
    view = "netlist" if netlist else "rtl"
    base = arguments.build / "dft" / "reset" / f"{level}-{view}-self-test"
    cases = [[reset] for reset in resets]
    if len(resets) > 1:
        cases.append(list(resets))
    outcomes = []
    for skipped in cases:
        say(f"self-test: {level} {view} with {', '.join(skipped)} never asserted")
        failures = run_check(level, arguments, base / ("skip-" + "-".join(skipped)), netlist=netlist, skipped=skipped)
        outcomes.append((f"{', '.join(skipped)} skipped", bool(failures), "; ".join(failures[:3]) or "the check passed"))

    # Remove the reset of the ingress occupancy count, which in_ready reads
    source = ROOT / DAMAGED_FILE
    if netlist is None and source in files:
        damaged = base / "damaged" / source.name
        removed = remove_reset(source, damaged, DAMAGED_REGISTER)
        say(f"self-test: {damaged} lacks the line '{removed}'")
        sources = [damaged if path == source else path for path in files]
        failures = run_check(level, arguments, base / "damaged", sources=sources)
        outcomes.append((f"reset of {DAMAGED_REGISTER} removed", bool(failures), "; ".join(failures[:3]) or "the check passed"))

    say("self-test: results")
    for name, caught, detail in outcomes:
        say(f"  {name}: {'failed as it must' if caught else 'NOT CAUGHT'} ({detail})")
    return all(caught for _, caught, _ in outcomes)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a level is unknown after reset.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command with the fields {top} and {files} (default: $SIMULATOR)")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--routed", action="store_true", help="simulate the level's routed netlist in place of its RTL")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist of the level in place of its RTL")
    parser.add_argument("--cycles", type=int, default=CHECK_CYCLES)
    parser.add_argument("--skip-reset", action="append", default=[], help="never assert this reset")
    parser.add_argument("--self-test", action="store_true", help="expect failures with the resets skipped")
    add_variant_options(parser)
    arguments = parser.parse_args()

    started = time.time()
    try:
        netlist = arguments.netlist or (stepping_netlist(arguments, arguments.level) if arguments.routed else None)
        if arguments.self_test:
            passed = self_test(arguments.level, arguments, netlist)
            say(f"reset self-test: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
            return 0 if passed else 1
        view = "netlist" if netlist else "rtl"
        work = arguments.build / "dft" / "reset" / f"{work_name(arguments, arguments.level)}-{view}"
        if arguments.skip_reset:
            work = work.with_name(f"{work.name}-skip-{'-'.join(arguments.skip_reset)}")
        failures = run_check(arguments.level, arguments, work, netlist=netlist, skipped=arguments.skip_reset)
    except (TraceError, FileNotFoundError, RuntimeError) as error:
        failures = [str(error)]
    for failure in failures:
        say(f"FAIL: {failure}")
    say(f"reset check {arguments.level}: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
