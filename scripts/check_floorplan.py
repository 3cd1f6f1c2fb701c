#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

# Targets of each level
TARGETS = {
    "hbp_lane": {
        "utilization": 54.0,
        "layers": ("M2", "M6"),
        "sides": [("in_*", "west"), ("out_*", "west"), ("*", "east")],
        "chains": {"clk": [0, 1, 2, 3]},
        "supply_layer": "M6",
    },
    "hbp_sched": {
        "utilization": 54.0,
        "layers": ("M2", "M6"),
        "sides": [("rd_*", "west"), ("free_*", "west"), ("wdone_*", "west"), ("*", "east")],
        "chains": {"clk": [0, 1, 2, 3]},
        "supply_layer": "M6",
    },
    "hbp_slice": {
        "utilization": None,
        "layers": ("M2", "M7"),
        "sides": [("w_*", "west"), ("e_*", "east"), ("*", "north")],
        "chains": {"clk": [20, 21, 22, 23], "axi_clk": [24]},
        "partition_chains": {"u_lane0": 0, "u_lane1": 4, "u_lane2": 8, "u_lane3": 12, "u_sched": 16},
    },
}

# Let placement's buffers lift the utilization up to 4 points over its target
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 4.0

# Macros stand R0 or MY, with a channel of 8 um at least before their pin edge
ORIENTATIONS = {"N", "FN"}
PIN_CHANNEL_UM = 8.0

# Every cell lies within 25 um of each kind of spare, which take 2% of the cell area
SPARE_REACH_UM = 25.0
SPARE_SHARE = 0.02
SPARE_KINDS = ["flop", "tie", "inv", "nand", "nor", "aoi", "oai", "ao", "xor"]

failures = []


def fail(message):
    print(f"  FAIL: {message}")
    failures.append(message)


def read_lefs(paths):
    """Read each macro's size, class and pins from the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = ""
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    """Read the outline, rows, components, pins and nets of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "supply_pins": {}}
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    for item in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = item.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient, status)
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S).group(0)
    for item in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.M | re.S):
        name, _, rest = item.groups()
        if "+ SPECIAL" in rest:
            design["supply_pins"][name] = set(re.findall(r"\+ LAYER (\S+)", rest))
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        )
    section = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    if section:
        for item in re.finditer(r"^\s+- (\S+)(.*?);\s*$", section.group(0), re.M | re.S):
            name, rest = item.groups()
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    return design


def read_settings(path):
    """Read the exported settings of a level's flow configuration."""
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(position, die):
    """Name the die edge that a point lies on."""
    x, y = position
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lefs", help="file that lists the LEF files; default: the DEF's name with .lefs")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]

    # Read the design and its settings
    print(f"Checking {arguments.level} in {arguments.def_path}")
    lef_list = arguments.lefs or os.path.splitext(arguments.def_path)[0] + ".lefs"
    with open(lef_list) as handle:
        lef_paths = [os.path.expandvars(line.strip()) for line in handle if line.strip()]
    masters = read_lefs(lef_paths)
    design = read_def(arguments.def_path)
    settings = read_settings(arguments.config)
    die = design["die"]
    components = design["components"]
    for name, (master, *_) in components.items():
        if master not in masters:
            sys.exit(f"error: no LEF gives {master} of {name}")

    def box(name):
        master, x, y, orient, _ = components[name]
        width, height = masters[master]["size"]
        return (x, y, x + width, y + height)

    def centre(name):
        left, bottom, right, top = box(name)
        return ((left + right) / 2, (bottom + top) / 2)

    macros = [name for name, item in components.items() if masters[item[0]]["class"].startswith("BLOCK")]
    taps = [name for name, item in components.items() if masters[item[0]]["class"] in ("CORE WELLTAP", "ENDCAP")]
    cells = [name for name, item in components.items()
             if masters[item[0]]["class"].startswith("CORE") and name not in taps
             and not masters[item[0]]["class"].startswith("CORE SPACER")]

    # Check that everything is placed
    print("Placement")
    unplaced = [name for name, item in components.items() if item[4] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are unplaced, {unplaced[0]} among them")
    else:
        print(f"  {len(components)} instances placed")

    # Check the utilization: cells, taps and macros over the core
    print("Utilization")
    if not design["rows"]:
        fail("the DEF has no rows, so the core is unknown")
        core = die
    else:
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
               for name in cells + taps + macros)
    utilization = 100.0 * used / core_area
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%")
    target = targets["utilization"]
    if target is not None:
        if settings.get("CORE_UTILIZATION") != f"{target:g}":
            fail(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {target:g}")
        if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
            fail(f"utilization {utilization:.1f}% is outside {target - UTILIZATION_BELOW:g} to {target + UTILIZATION_ABOVE:g}%")

    # Check the macros: orientation, halo and an open channel on the pin edge
    print("Macros")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    for name in macros:
        master, x, y, orient, status = components[name]
        left, bottom, right, top = box(name)
        if orient not in ORIENTATIONS:
            fail(f"macro {name} is placed {orient}, not R0 or MY")
        if not master.startswith("fake") and orient != "N":
            fail(f"partition {name} is placed {orient}, not R0")
        if status != "FIXED":
            fail(f"macro {name} is not fixed")
        if left < core[0] or bottom < core[1] - 0.01 or right > core[2] or top > core[3] + 0.01:
            fail(f"macro {name} leaves the core")
        if master.startswith("fake"):
            edge = left if orient == "N" else right
            facing = -1 if orient == "N" else 1
            for other in macros:
                if other == name:
                    continue
                other_box = box(other)
                overlap = min(top, other_box[3]) - max(bottom, other_box[1])
                gap = other_box[0] - edge if facing > 0 else edge - other_box[2]
                if overlap > 0 and -0.01 < gap < PIN_CHANNEL_UM:
                    fail(f"macro {name} faces {other} {gap:.1f} um away across its pin edge")
            if (edge - core[0] if facing < 0 else core[2] - edge) < PIN_CHANNEL_UM:
                fail(f"macro {name} turns its pin edge to the core edge")
    intruders = 0
    for name in cells:
        left, bottom, right, top = box(name)
        for macro in macros:
            m_left, m_bottom, m_right, m_top = box(macro)
            if left < m_right + halo_x - 0.001 and right > m_left - halo_x + 0.001 \
                    and bottom < m_top + halo_y - 0.001 and top > m_bottom - halo_y + 0.001:
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells stand inside a macro's halo of {halo_x:g} x {halo_y:g} um")
    print(f"  {len(macros)} macros, {intruders} cells inside their halos")

    # Check the pins' edges and layers
    print("Pins and layers")
    low, high = targets["layers"]
    if (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) != (low, high):
        fail(f"routing layers are {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not {low} to {high}")
    top_layer = int(high[1:])
    misplaced = []
    for name, (layer, position) in sorted(design["pins"].items()):
        wanted = next(side for pattern, side in targets["sides"] if re.fullmatch(pattern.replace("*", ".*"), name))
        if position is None or side_of(position, die) != wanted:
            misplaced.append(f"{name} ({side_of(position, die) if position else 'unplaced'}, not {wanted})")
        if layer is None or int(layer[1:]) > top_layer:
            fail(f"pin {name} is on {layer}, above {high}")
    if misplaced:
        fail(f"{len(misplaced)} pins on the wrong edge: {', '.join(misplaced[:5])}")
    supply_layer = targets.get("supply_layer")
    if supply_layer:
        for net in ("VDD", "VSS"):
            layers = design["supply_pins"].get(net)
            if layers != {supply_layer}:
                fail(f"supply pins of {net} are on {sorted(layers) if layers else 'no layer'}, not {supply_layer} alone")
        print(f"  supply pins checked on {supply_layer}")
    print(f"  {len(design['pins'])} pins checked against their edges, routing {low} to {high}")

    # Check the scan chains: one clock each, every scan flop in one, no synchronizer at an end
    print("Scan chains")
    pins_of = defaultdict(dict)
    driver_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pins_of[instance][pin] = net
            if instance == "PIN" or masters[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (instance, pin)

    def clock_root(net):
        seen = set()
        while net and net not in seen:
            seen.add(net)
            instance, pin = driver_of.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return pin
            inputs = [name for name, direction in masters[components[instance][0]]["pins"].items()
                      if direction == "INPUT" and name not in ("ENA", "SE")]
            net = pins_of[instance].get("CLK", pins_of[instance].get(inputs[0] if inputs else "", None))
        return None

    def through_buffers(net):
        """List the nets that a net reaches through buffers, itself first."""
        reached = [net]
        for current in reached:
            for instance, pin in design["nets"].get(current, []):
                if instance != "PIN" and re.match(r"(BUF|HB)", components[instance][0]) and pin == "A":
                    output = pins_of[instance].get("Y")
                    if output and output not in reached:
                        reached.append(output)
        return reached

    def feeds_one_flop(flop):
        """Tell whether a flop's output reaches one flop's D alone, through buffers and inverters, besides ports."""
        driver, net = flop, pins_of[flop].get("QN")
        while net is not None:
            loads = [(i, p) for i, p in design["nets"].get(net, []) if i not in ("PIN", driver)]
            if len(loads) != 1:
                return False
            instance, pin = loads[0]
            if pin == "D":
                return True
            if not re.match(r"(BUF|HB|INV)", components[instance][0]):
                return False
            driver, net = instance, pins_of[instance].get("Y")
        return False

    scan_flops = {name for name in components if "SI" in masters[components[name][0]]["pins"]}
    clock_ports = {"clk": "clk", "axi_clk": "axi_clk"}
    stitched = set()
    for clock, indexes in targets["chains"].items():
        for index in indexes:
            net = pins_of["PIN"].get(f"scan_in[{index}]")
            chain = []
            while net is not None:
                loads = [(i, p) for n in through_buffers(net) for i, p in design["nets"].get(n, [])
                         if p == "SI" and i in scan_flops]
                if len(loads) != 1:
                    break
                flop = loads[0][0]
                if flop in chain:
                    fail(f"chain {index} loops at {flop}")
                    break
                chain.append(flop)
                net = pins_of[flop].get("QN")
            out_net = pins_of["PIN"].get(f"scan_out[{index}]")
            if not chain or out_net not in through_buffers(net):
                fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
                continue
            clocks = {clock_root(pins_of[flop].get("CLK")) for flop in chain}
            if clocks != {clock_ports[clock]}:
                fail(f"chain {index} is clocked by {sorted(str(c) for c in clocks)}, not {clock} alone")
            last = chain[-1]
            d_driver = driver_of.get(pins_of[last].get("D"), (None, None))[0]
            while d_driver not in (None, "PIN") and re.match(r"(BUF|HB)", components[d_driver][0]):
                d_driver = driver_of.get(pins_of[d_driver].get("A"), (None, None))[0]
            if d_driver == "PIN" and feeds_one_flop(last):
                fail(f"chain {index} ends on {last}, a synchronizer's first stage")
            stitched.update(chain)
            print(f"  chain {index} on {clock}: {len(chain)} flops")
    for partition, first in targets.get("partition_chains", {}).items():
        for bit in range(4):
            for port, direction in (("scan_in", 1), ("scan_out", -1)):
                net = pins_of["PIN"].get(f"{port}[{first + bit}]")
                partner = pins_of[partition].get(f"{port}[{bit}]")
                joined = net and partner and (partner in through_buffers(net) if direction > 0
                                              else net in through_buffers(partner))
                if not joined:
                    fail(f"{port}[{first + bit}] does not reach {partition}/{port}[{bit}]")
        print(f"  {partition}: scan bits {first} to {first + 3}")
    loose = scan_flops - stitched
    if loose:
        fail(f"{len(loose)} scan flops are in no chain, {sorted(loose)[0]} among them")

    # Check the spares: their share, and every cell's reach to each kind
    print("Spares")
    spares = defaultdict(list)
    for name in cells:
        match = re.fullmatch(r"spare_\d+_(\w+)", name)
        if match and match.group(1) in SPARE_KINDS:
            spares[match.group(1)].append(centre(name))
    cell_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1] for name in cells)
    spare_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
                     for name in cells if name.startswith("spare_"))
    share = spare_area / cell_area if cell_area else 0.0
    print(f"  {len(spares['flop'])} clusters, {spare_area:.1f} um2, {100 * share:.2f}% of the standard-cell area")
    if share < SPARE_SHARE:
        fail(f"spares take {100 * share:.2f}% of the standard-cell area, under {100 * SPARE_SHARE:g}%")
    for kind in SPARE_KINDS:
        buckets = defaultdict(list)
        for x, y in spares[kind]:
            buckets[(int(x // SPARE_REACH_UM), int(y // SPARE_REACH_UM))].append((x, y))
        far = []
        for name in cells:
            x, y = centre(name)
            column, row = int(x // SPARE_REACH_UM), int(y // SPARE_REACH_UM)
            nearest = min((math.hypot(x - sx, y - sy)
                           for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for sx, sy in buckets.get((column + dx, row + dy), [])), default=math.inf)
            if nearest > SPARE_REACH_UM:
                far.append(name)
        if far:
            fail(f"{len(far)} cells lie over {SPARE_REACH_UM:g} um from a spare {kind}, {far[0]} among them")
    print(f"  every kind checked over {len(cells)} cells")

    # Report the verdict
    if failures:
        print(f"FAIL: {len(failures)} targets missed on {arguments.level}")
        return 1
    print(f"PASS: {arguments.level} meets its floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
