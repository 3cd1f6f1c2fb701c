#!/usr/bin/env python3
# Static drop of the slice's top grid

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time
import tomllib

import numpy as np

try:
    import scipy.sparse
    import scipy.sparse.csgraph
    import scipy.sparse.linalg
    import scipy.spatial
except ImportError:
    sys.exit("usage error: ir_top.py solves with scipy, which is missing: python3 -m pip install scipy")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "hbp_slice"
PARTITIONS = ("hbp_lane", "hbp_sched")
NETS = ("VDD", "VSS")
WIRE_LAYERS = ("M6", "M7", "M8", "M9")
CUT_LAYERS = ("V6", "V7", "V8")
PIN_LAYER = "M6"
ORIENTATIONS = ("N", "S", "FN", "FS")

# Resistances of the ASAP7 kit's technology files, which the sign-off's drop analysis takes
# M6 and M7 are the kit's resistance per um at the layer's minimum width (11.86 and 12.53
# ohm/um at 0.032 um). The kit gives M8 and M9 no figure, and they take M7's.
KIT_SHEET_OHMS = {"M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
KIT_CUT_OHMS = {"V6": 8.2, "V7": 8.2, "V8": 6.3}

# Tie each pin shape's centre to its instance's terminal, as the sign-off's analysis does
TIE_OHMS = 1e-3

# Hold every node within this distance of a feed point, along both axes, at the supply
# The sign-off's analysis makes each feed point a 2 um square pin.
FEED_HALF_UM = 1.0

# Split each via array into this many parts along each of its two straps
# The sign-off's analysis joins a via array to each strap at several points across the crossing.
VIA_PARTS = 3


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def elapsed(start):
    return f"{time.time() - start:.1f} s"


# Read the flow's resistances
def read_resistance(flow_home, wire_rc, tech_lef):
    values = {}
    for path in (need(os.path.join(flow_home, "platforms/asap7/setRC.tcl")), need(wire_rc)):
        for line in open(path):
            tokens = line.split("#")[0].split()
            if tokens[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(tokens[1::2], tokens[2::2]))
            layer = options.get("-layer") or options.get("-via")
            if layer and "-resistance" in options:
                values[layer] = float(options["-resistance"]) * 1000.0
    widths, layer = {}, None
    for line in open(need(tech_lef)):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
    sheet, cut = {}, {}
    for layer in WIRE_LAYERS:
        if layer not in values or layer not in widths:
            raise CheckError(f"no resistance or minimum width for {layer}")
        sheet[layer] = values[layer] * widths[layer]
    for layer in CUT_LAYERS:
        if layer not in values:
            raise CheckError(f"no via resistance for {layer}")
        cut[layer] = values[layer]
    return sheet, cut


# Read the grid and placements from the DEF
def read_def(path, wanted_instances):
    dbu, section, statement = None, None, ""
    via_defs, placements, instances = {}, [], {}
    straps = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    net, skipped = None, 0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(need(path), buffering=1 << 24):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith(("VIAS ", "COMPONENTS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("NETS "):
                break
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "VIAS" or section == "COMPONENTS":
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            tokens = text.split(None, 3) if section == "COMPONENTS" else text.split()
            if section == "VIAS":
                if "LAYERS" in tokens:
                    at = tokens.index("LAYERS")
                    bottom, cut, top = tokens[at + 1:at + 4]
                    rows, columns = (int(v) for v in tokens[tokens.index("ROWCOL") + 1:][:2]) if "ROWCOL" in tokens else (1, 1)
                    count = rows * columns
                else:
                    layers = [tokens[at + 1] for at, token in enumerate(tokens) if token == "RECT"]
                    cut = next(layer for layer in layers if layer.startswith("V"))
                    bottom, top = sorted({layer for layer in layers if layer != cut}, key=lambda name: int(name[1:]))
                    count = layers.count(cut)
                via_defs[tokens[1]] = (bottom, cut, top, count)
                continue
            name, master = tokens[1].replace("\\", ""), tokens[2]
            if master not in PARTITIONS and name not in wanted_instances:
                continue
            tokens = text.split()
            at = next(at for at, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER"))
            x, y, orientation = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
            if master in PARTITIONS:
                placements.append((name, master, x, y, orientation))
            else:
                instances[name] = (x, y)
            continue
        tokens = line.split(";")[0].split()
        if tokens[:1] == ["-"]:
            net = tokens[1]
            continue
        if net not in NETS or not tokens or tokens[0] not in ("NEW", "+"):
            continue
        at = 1 if tokens[0] == "NEW" else 2
        layer = tokens[at]
        points = [(match.group(1), match.group(2)) for match in point.finditer(line)]
        via = tokens[-1] if tokens[-1] in via_defs else None
        if via is None and layer not in WIRE_LAYERS:
            continue
        if via is not None and via_defs[via][1] not in CUT_LAYERS:
            continue
        if not points:
            raise CheckError(f"unparsed SPECIALNETS line: {line.strip()}")
        coordinates, last = [], (None, None)
        for x, y in points:
            last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            coordinates.append(last)
        if via is not None:
            vias[net].append((*coordinates[-1], *via_defs[via]))
        width = int(tokens[at + 1])
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            if y1 == y2:
                straps[net].append((layer, True, y1, min(x1, x2), max(x1, x2), width, None))
            elif x1 == x2:
                straps[net].append((layer, False, x1, min(y1, y2), max(y1, y2), width, None))
            else:
                raise CheckError(f"diagonal supply wire: {line.strip()}")
        if len(coordinates) == 1 and via is None:
            skipped += 1
    if dbu is None or not placements or not all(straps.values()) or not all(vias.values()):
        raise CheckError(f"{path} has no units, partitions, or supply straps and vias on {', '.join(WIRE_LAYERS)}")
    if skipped:
        raise CheckError(f"{skipped} supply wires in {path} with one point and no via")
    return dbu, straps, vias, placements, instances


# Read a partition's supply pins
def read_lef(path, macro):
    size, pin, layer, shapes = None, None, None, {net: [] for net in NETS}
    inside = False
    for line in open(need(path)):
        tokens = line.replace(";", " ").split()
        if tokens[:2] == ["MACRO", macro]:
            inside = True
        elif not inside or not tokens:
            continue
        elif tokens[0] == "SIZE":
            size = (float(tokens[1]), float(tokens[3]))
        elif tokens[0] == "PIN":
            pin = tokens[1] if tokens[1] in NETS else None
        elif tokens[0] == "OBS" or tokens[:2] == ["END", pin]:
            pin = None
        elif tokens[0] == "LAYER":
            layer = tokens[1]
        elif tokens[0] == "RECT" and pin and layer == PIN_LAYER:
            shapes[pin].append(tuple(float(value) for value in tokens[1:5]))
        elif tokens[:2] == ["END", macro]:
            break
    if size is None or not all(shapes.values()):
        raise CheckError(f"{path} gives no size or no {PIN_LAYER} shapes of {' and '.join(NETS)} for {macro}")
    return size, shapes


# Place the pins at the top
def place_pins(placement, size, shapes, dbu, straps):
    name, master, x, y, orientation = placement
    if orientation not in ORIENTATIONS:
        raise CheckError(f"{name} is placed {orientation}, which this check does not turn")
    width, height = (round(value * dbu) for value in size)
    for net in NETS:
        for shape in shapes[net]:
            x1, y1, x2, y2 = (round(value * dbu) for value in shape)
            if orientation in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orientation in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            if x2 - x1 >= y2 - y1:
                straps[net].append((PIN_LAYER, True, y + (y1 + y2) // 2, x + x1, x + x2, y2 - y1, name))
            else:
                straps[net].append((PIN_LAYER, False, x + (x1 + x2) // 2, y + y1, y + y2, x2 - x1, name))


# Find the straps under a point
def straps_at(table, layer, x, y):
    centre, half, low, high, horizontal = table[layer]
    along = np.where(horizontal, x, y)
    across = np.where(horizontal, y, x)
    return np.nonzero((np.abs(across - centre) <= half) & (along >= low) & (along <= high))[0]


# Build one net's resistor network
# terminals maps an instance to its pin shapes (strap indices) and the point where its terminal is reported.
def build_network(straps, vias, sources, terminals, sheet, cut, dbu):
    table = {}
    for layer in WIRE_LAYERS:
        ids = np.array([index for index, strap in enumerate(straps) if strap[0] == layer], dtype=int)
        columns = np.array([straps[index][1:6] for index in ids], dtype=float).reshape(-1, 5)
        table[layer] = (columns[:, 1], columns[:, 4] / 2, columns[:, 2], columns[:, 3], columns[:, 0].astype(bool))
        table[layer + "ids"] = ids
    positions = [set() for _ in straps]

    def attach(layer, x, y):
        found = table[layer + "ids"][straps_at(table, layer, x, y)]
        for index in found:
            positions[index].add(x if straps[index][1] else y)
        return [(index, x if straps[index][1] else y) for index in found]

    # Spread each via array over the crossing of its two straps
    # The array stands in as VIA_PARTS by VIA_PARTS smaller arrays, so that the
    # current leaves a wide strap over its whole crossing, not at its centre line.
    links, unmatched = [], 0
    for x, y, bottom, layer, top, count in vias:
        below = table[bottom + "ids"][straps_at(table, bottom, x, y)]
        above = table[top + "ids"][straps_at(table, top, x, y)]
        if not len(below) or not len(above):
            unmatched += 1
        for lower in below:
            for upper in above:
                parts = VIA_PARTS if straps[lower][1] != straps[upper][1] else 1
                steps = [(2 * step + 1 - parts) / (2 * parts) for step in range(parts)]
                lower_places = {round((x if straps[lower][1] else y) + step * straps[upper][5]) for step in steps}
                upper_places = {round((x if straps[upper][1] else y) + step * straps[lower][5]) for step in steps}
                positions[lower].update(lower_places)
                positions[upper].update(upper_places)
                ohms = cut[layer] / count * len(lower_places) * len(upper_places)
                links += [((lower, a), (upper, b), ohms, layer) for a in lower_places for b in upper_places]
    if unmatched:
        raise CheckError(f"{unmatched} vias lie on no strap of their layers")
    feeds, missed = [], []
    for layer, x, y in sources:
        found = attach(layer, round(x * dbu), round(y * dbu))
        (feeds.append((layer, round(x * dbu), round(y * dbu))) if found else missed.append((x, y)))
    if not feeds:
        raise CheckError("no feed point lies on a strap of the net")
    centres = {}
    for name, (indices, _) in terminals.items():
        for index in indices:
            centres[index] = (straps[index][3] + straps[index][4]) // 2
            positions[index].add(centres[index])
    bare = sum(1 for strap, places in zip(straps, positions) if strap[6] and not places)
    if bare:
        raise CheckError(f"{bare} partition pin stripes are joined by no via")

    # Number the nodes along each strap
    node, coordinates, layers, owners = {}, [], [], []
    for index, places in enumerate(positions):
        layer, horizontal, centre = straps[index][:3]
        for place in sorted(places):
            node[(index, place)] = len(coordinates)
            coordinates.append((place, centre) if horizontal else (centre, place))
            layers.append(layer)
            owners.append(straps[index][6] or "")
    edges, kinds = [], []
    for index, places in enumerate(positions):
        layer, width = straps[index][0], straps[index][5]
        ordered = sorted(places)
        edges += [(node[(index, a)], node[(index, b)], sheet[layer] * (b - a) / width) for a, b in zip(ordered, ordered[1:])]
        kinds += [layer] * (len(ordered) - 1)
    edges += [(node[a], node[b], ohms) for a, b, ohms, _ in links]
    kinds += [layer for *_, layer in links]

    # Add a terminal for each instance, tied to the centre of every pin shape
    terminal_nodes = {}
    for name, (indices, point) in terminals.items():
        terminal_nodes[name] = len(coordinates)
        coordinates.append(point)
        layers.append(PIN_LAYER)
        owners.append(name)
        edges += [(terminal_nodes[name], node[(index, centres[index])], TIE_OHMS) for index in indices]
        kinds += ["tie"] * len(indices)

    # Hold every node of the net's feed layer near a feed point at the supply
    xy = np.array(coordinates, dtype=float)
    feed_nodes = set()
    half = round(FEED_HALF_UM * dbu)
    layer_names = np.array(layers)
    for layer in {layer for layer, _, _ in feeds}:
        candidates = np.nonzero(layer_names == layer)[0]
        tree = scipy.spatial.cKDTree(xy[candidates])
        points = [(x, y) for name, x, y in feeds if name == layer]
        for found in tree.query_ball_point(points, half, p=np.inf):
            feed_nodes.update(candidates[found].tolist())
    return {"straps": straps, "node": node, "xy": xy / dbu, "layers": layers, "owners": np.array(owners),
            "edges": np.array(edges), "kinds": np.array(kinds), "feeds": sorted(feed_nodes), "missed": missed,
            "positions": positions, "terminals": terminal_nodes}


# Spread a current by length
def spread(network, straps, chosen, amps, currents):
    lengths = sum(straps[index][4] - straps[index][3] for index in chosen)
    for index in chosen:
        low, high = straps[index][3:5]
        places = sorted(network["positions"][index])
        bounds = [low] + [(a + b) / 2 for a, b in zip(places, places[1:])] + [high]
        for place, start, end in zip(places, bounds, bounds[1:]):
            currents[network["node"][(index, place)]] += amps * (end - start) / lengths


# Solve with the feed points at zero drop
def solve(network, currents):
    count = len(network["xy"])
    a, b, ohms = network["edges"][:, 0].astype(int), network["edges"][:, 1].astype(int), network["edges"][:, 2]
    conductance = scipy.sparse.coo_matrix((np.concatenate([1 / ohms, 1 / ohms]), (np.concatenate([a, b]), np.concatenate([b, a]))),
                                          shape=(count, count)).tocsr()
    _, labels = scipy.sparse.csgraph.connected_components(conductance, directed=False)
    fed = np.isin(labels, labels[network["feeds"]])
    stranded = currents[~fed].sum()
    if stranded > 0:
        raise CheckError(f"{stranded * 1e3:.3f} mA of load has no path to a feed point")
    laplacian = scipy.sparse.diags(np.asarray(conductance.sum(axis=1)).ravel()) - conductance
    free = fed.copy()
    free[network["feeds"]] = False
    drop = np.zeros(count)
    drop[free] = scipy.sparse.linalg.spsolve(laplacian[free][:, free].tocsc(), currents[free])
    supplied = -(laplacian[network["feeds"]][:, free] @ drop[free]).sum()
    if abs(supplied - currents.sum()) > 1e-6 * max(currents.sum(), 1e-12):
        raise CheckError(f"the feed points supply {supplied * 1e3:.3f} mA against {currents.sum() * 1e3:.3f} mA of load")
    drop[~fed] = np.nan
    return drop


# Read every input
def read_inputs(args):
    start = time.time()
    config = tomllib.load(open(need(args.config), "rb"))
    limit_pct = tomllib.load(open(need(os.path.join(ROOT, f"signoff/{TOP}.limits.toml")), "rb"))["limits"]["ir_drop_pct"]
    power = config.get("power", {})
    sources = {net: power.get("sources", {}).get(net) for net in NETS}
    if not all(sources.values()):
        raise CheckError(f"{args.config} lists no [power] sources for {' and '.join(NETS)}")

    # Take the supply voltage
    volts = power.get("volts", {}).get("VDD")
    if volts is None:
        corner = power.get("corner", "TT")
        libraries = sorted(glob.glob(os.path.join(args.flow_home, f"platforms/asap7/lib/NLDM/*INVBUF_RVT_{corner}_*.lib*")))
        if not libraries:
            raise CheckError(f"no {corner} Liberty of the kit gives the supply")
        text = (gzip.open if libraries[0].endswith(".gz") else open)(libraries[0], "rt").read(20000)
        volts = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        print(f"ir-top: supply {volts} V, the nominal voltage of the kit's {corner} Liberty {os.path.basename(libraries[0])}")
    if args.resistance == "kit":
        sheet, cut, origin = KIT_SHEET_OHMS, KIT_CUT_OHMS, "the kit's"
    else:
        sheet, cut = read_resistance(args.flow_home, os.path.join(ROOT, f"flow/{TOP}/wire_rc.tcl"),
                                     os.path.join(args.flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
        origin = "the flow's"
    print(f"ir-top: {origin} sheet resistance " + ", ".join(f"{layer} {value:.3f}" for layer, value in sheet.items())
          + " ohm/sq; " + ", ".join(f"{layer} {value:.1f}" for layer, value in cut.items()) + " ohm per cut")

    # Take the partitions' power
    partition_mw = {}
    for level in PARTITIONS:
        partition_mw[level] = json.load(open(need(os.path.join(args.build, f"signoff/{level}/report.json")))).get("figures", {}).get("power_mw")
        if partition_mw[level] is None:
            raise CheckError(f"the sign-off report of {level} gives no power_mw")

    # Take the top's own power
    instances_tsv = os.path.join(args.build, f"signoff/{TOP}/power/instances.tsv")
    top_report = os.path.join(args.build, f"signoff/{TOP}/report.json")
    top_total = json.load(open(top_report)).get("figures", {}).get("power_mw") if os.path.isfile(top_report) else None
    instance_watts = {}
    if args.top_mw is None and os.path.isfile(instances_tsv):
        for row in open(instances_tsv).read().splitlines()[1:]:
            fields = row.split("\t")
            if float(fields[5]) > 0 and fields[1] not in PARTITIONS:
                instance_watts[fields[0]] = float(fields[5])
    elif args.top_mw is None and top_total is None and not args.self_test:
        raise CheckError(f"the top's own power is missing: neither {instances_tsv} nor power_mw in {top_report}")

    print(f"ir-top: reading {args.def_path}")
    dbu, straps, vias, placements, instances = read_def(args.def_path, set(instance_watts))
    if len(instances) < len(instance_watts):
        raise CheckError(f"{len(instance_watts) - len(instances)} powered instances of {instances_tsv} are not in the DEF")
    lefs = {level: read_lef(os.path.join(args.build, f"{level}/views/{level}.lef"), level) for level in PARTITIONS}
    for placement in placements:
        place_pins(placement, *lefs[placement[1]], dbu, straps)
    top_mw, top_note = args.top_mw, f"{args.top_mw} mW from the command line"
    if instance_watts:
        top_mw, top_note = None, f"{sum(instance_watts.values()) * 1e3:.2f} mW over {len(instance_watts)} instances of {instances_tsv}"
    elif args.top_mw is None and top_total is not None:
        top_mw = top_total - sum(partition_mw[master] for _, master, *_ in placements)
        top_note = f"{top_mw:.2f} mW, the top's {top_total:.2f} mW less its partitions'"
        if top_mw < 0:
            raise CheckError(top_note)
    elif args.top_mw is None:
        top_note = "not written yet, so left out"

    for net in NETS:
        counted = {layer: sum(1 for strap in straps[net] if strap[0] == layer and not strap[6]) for layer in WIRE_LAYERS}
        print(f"ir-top: {net} straps " + ", ".join(f"{layer} {value}" for layer, value in counted.items())
              + f", {sum(1 for strap in straps[net] if strap[6])} partition pin stripes, {len(vias[net])} vias on {', '.join(CUT_LAYERS)}")
    print("ir-top: partitions " + ", ".join(f"{name} {partition_mw[master]:.2f} mW" for name, master, *_ in placements)
          + f"; top's own cells {top_note}")
    print(f"ir-top: read in {elapsed(start)}")
    return {"dbu": dbu, "straps": straps, "vias": vias, "placements": placements, "lefs": lefs, "instances": instances,
            "instance_watts": instance_watts, "top_mw": top_mw, "partition_mw": partition_mw, "sources": sources,
            "volts": volts, "sheet": sheet, "cut": cut, "limit_pct": limit_pct, "load": args.load, "signoff_ir": args.signoff_ir,
            "def_digest": digest(args.def_path)}


# Load and solve one net
def run_net(inputs, net, scale=1.0, leave_out=(), shift_sources=0.0):
    sources = [(layer, x + shift_sources, y) for layer, x, y in inputs["sources"][net]]
    straps = [strap for strap in inputs["straps"][net] if strap[0] not in leave_out]
    vias = [via for via in inputs["vias"][net] if via[2] not in leave_out and via[4] not in leave_out]
    dbu, volts = inputs["dbu"], inputs["volts"]

    # Give each partition one terminal on all of its pin shapes
    # The terminal is reported at the centre of the shape nearest the partition's centre.
    terminals = {}
    if inputs["load"] == "shapes":
        for name, master, x, y, _ in inputs["placements"]:
            width, height = (round(value * dbu) for value in inputs["lefs"][master][0])
            indices = [index for index, strap in enumerate(straps) if strap[6] == name]
            nearest = straps[min(indices, key=lambda index: abs(straps[index][2] - y - height // 2))]
            middle = (nearest[3] + nearest[4]) // 2
            terminals[name] = (indices, (middle, nearest[2]) if nearest[1] else (nearest[2], middle))
    network = build_network(straps, vias, sources, terminals, inputs["sheet"], inputs["cut"], dbu)

    # Load each partition at its terminal, or spread its power over its pins by length
    currents = np.zeros(len(network["xy"]))
    for name, master, *_ in inputs["placements"]:
        amps = scale * inputs["partition_mw"][master] * 1e-3 / volts
        if terminals:
            currents[network["terminals"][name]] += amps
        else:
            spread(network, straps, [index for index, strap in enumerate(straps) if strap[6] == name], amps, currents)

    # Load the top's own cells
    # The cells feed through M1 followpins and M5, which this check leaves out, so each
    # instance goes to the nearest M6 node, or the whole figure is spread over M6 by length.
    own = [index for index, strap in enumerate(straps) if strap[0] == PIN_LAYER and not strap[6] and network["positions"][index]]
    if inputs["instance_watts"]:
        own_nodes = np.array([network["node"][(index, place)] for index in own for place in network["positions"][index]])
        names = list(inputs["instance_watts"])
        distance, nearest = scipy.spatial.cKDTree(network["xy"][own_nodes]).query(
            np.array([inputs["instances"][name] for name in names], dtype=float) / dbu)
        np.add.at(currents, own_nodes[nearest], scale * np.array([inputs["instance_watts"][name] for name in names]) / volts)
        network["top"] = f"top's own cells on their nearest top {PIN_LAYER} node, at most {distance.max():.1f} um away"
    elif inputs["top_mw"]:
        spread(network, straps, own, scale * inputs["top_mw"] * 1e-3 / volts, currents)
        network["top"] = f"top's own cells spread over the top's {PIN_LAYER} straps by length"
    else:
        network["top"] = "top's own cells left out"
    return network, currents, solve(network, currents)


# Split the drop at one node over the layers
# A unit current from the node to the feed points weighs each resistor's drop,
# and the weighted drops add up to the node's own drop.
def split_by_layer(network, drop, node):
    unit = np.zeros(len(drop))
    unit[node] = 1.0
    flow_drop = solve(network, unit)
    a, b, ohms = network["edges"][:, 0].astype(int), network["edges"][:, 1].astype(int), network["edges"][:, 2]
    weighted = (flow_drop[a] - flow_drop[b]) / ohms * (drop[a] - drop[b])
    order = WIRE_LAYERS + CUT_LAYERS + ("tie",)
    return {kind: weighted[network["kinds"] == kind].sum() for kind in order if (network["kinds"] == kind).any()}


# Read the sign-off's voltage at each partition's terminal, from a run on the same DEF
def read_signoff_terminals(folder, net, names, def_digest):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report) or def_digest not in json.load(open(report)).get("inputs", {}).values():
        return None
    found = {}
    path = need(os.path.join(folder, f"{net}.voltage.csv"))
    with open(path) as handle:
        for line in handle:
            fields = line.split(",")
            if fields[0] in names:
                found[fields[0]] = float(fields[-1])
    return found


# Solve and judge both nets
def check(inputs, quiet=False, **damage):
    passed, worst_pct, results = True, 0.0, {}
    for net in NETS:
        start = time.time()
        network, currents, drop = run_net(inputs, net, **damage)
        results[net] = (network, drop)
        owners = network["owners"]
        worst = int(np.nanargmax(drop))
        share = 100 * drop[worst] / inputs["volts"]
        x, y = network["xy"][worst]
        where = "the terminal" if worst in network["terminals"].values() else "a pin stripe"
        print(f"{net}: worst drop {drop[worst] * 1e3:.2f} mV ({share:.3f}% of {inputs['volts']} V) at ({x:.3f}, {y:.3f}) "
              f"on {network['layers'][worst]}" + (f", {where} of {owners[worst]}" if owners[worst] else ""))
        for name, *_ in ([] if quiet else inputs["placements"]):
            pins = owners == name
            terminal = f"terminal {drop[network['terminals'][name]] * 1e3:.2f} mV, " if name in network["terminals"] else ""
            print(f"{net}:   {name}: {terminal}pins worst {np.nanmax(drop[pins]) * 1e3:.2f} mV, mean {np.nanmean(drop[pins]) * 1e3:.2f} mV, "
                  f"{currents[pins].sum() * 1e3:.2f} mA")
        if network["missed"]:
            raise CheckError(f"{net}: {len(network['missed'])} of {len(inputs['sources'][net])} feed points lie on no M9 strap "
                             f"of the net, such as {network['missed'][0]}")
        print(f"{net}: {currents.sum() * 1e3:.2f} mA into {len(network['feeds'])} feed nodes; {network['top']}; "
              f"{len(drop)} nodes solved in {elapsed(start)}")
        if not quiet:
            parts = split_by_layer(network, drop, worst)
            print(f"{net}: the worst drop by layer: " + ", ".join(f"{kind} {value * 1e3:.2f}" for kind, value in parts.items()) + " mV")
        if not quiet and inputs["signoff_ir"] and network["terminals"]:
            rail = inputs["volts"] if net == "VDD" else 0.0
            theirs = read_signoff_terminals(inputs["signoff_ir"], net, set(network["terminals"]), inputs["def_digest"])
            if theirs is None:
                print(f"{net}: no comparison, since the sign-off run of {inputs['signoff_ir']} read another DEF")
            for name, node in ([] if theirs is None else network["terminals"].items()):
                there = f"{abs(rail - theirs[name]) * 1e3:.2f} mV" if name in theirs else "missing"
                print(f"{net}:   {name}'s terminal: {drop[node] * 1e3:.2f} mV here, {there} in {inputs['signoff_ir']}")
        print(f"{'PASS' if share <= inputs['limit_pct'] else 'FAIL'} {net}: worst drop {share:.3f}% against the limit of {inputs['limit_pct']}%")
        passed &= share <= inputs["limit_pct"]
        worst_pct = max(worst_pct, share)
    return passed, worst_pct, results


# Write each node's voltage, named by the partition whose pin or terminal it is
# The layout of the files follows the sign-off's drop folders, so that the
# target check reads either, and report.json names the DEF that was read.
def write_results(inputs, results, out):
    os.makedirs(os.path.join(out, "ir"), exist_ok=True)
    for net, (network, drop) in results.items():
        rail = inputs["volts"] if net == "VDD" else 0.0
        sign = -1.0 if net == "VDD" else 1.0
        with open(os.path.join(out, "ir", f"{net}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for node, ((x, y), layer, owner) in enumerate(zip(network["xy"], network["layers"], network["owners"])):
                if np.isnan(drop[node]):
                    continue
                handle.write(f"{owner or 'grid'},{net},{layer},{x:.4f},{y:.4f},{rail + sign * drop[node]:.6f}\n")
    with open(os.path.join(out, "report.json"), "w") as handle:
        json.dump({"inputs": {"def": inputs["def_digest"]}}, handle, indent=1)
    print(f"ir-top: wrote the voltage of every node to {os.path.join(out, 'ir')}")


# Show the check failing on damage
def self_test(inputs):
    print("ir-top: the real case")
    worst_pct = check(inputs, quiet=True)[1]
    below = 0.9 * inputs["limit_pct"] / worst_pct
    cases = [(f"currents scaled by {below:.3f}, which puts the worst drop at 90% of the limit", {"scale": below}, True),
             (f"currents scaled by {10 * below:.3f}, ten times that", {"scale": 10 * below}, False),
             ("the grid without its M8 straps and their vias", {"leave_out": ("M8",)}, False),
             ("the feed points 3.2 um east of their straps", {"shift_sources": 3.2}, False)]
    misses = 0
    for text, damage, expected in cases:
        print(f"ir-top: {text}, which must {'pass' if expected else 'fail'}")
        try:
            outcome = check(inputs, quiet=True, **damage)[0]
        except CheckError as error:
            print(f"ERROR ir-top: {error}")
            outcome = False
        print(f"ir-top: {'ok' if outcome == expected else 'MISS'}, the check {'passed' if outcome else 'failed'}")
        misses += outcome != expected
    print(f"ir-top self-test: {len(cases) - misses} passed, {misses} failed")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="Static drop of the slice's top grid at the partitions' supply pins")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_path", help="final DEF of the top (default: the one in the build folder)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--config", default=os.path.join(ROOT, f"signoff/{TOP}.toml"),
                        help="sign-off configuration whose [power] sources feed the grid")
    parser.add_argument("--top-mw", type=float, help="power of the top's own cells, in place of the top's sign-off report")
    parser.add_argument("--resistance", choices=("kit", "flow"), default="kit",
                        help="the kit's resistances, as the sign-off takes them (default), or the flow's set_layer_rc values")
    parser.add_argument("--load", choices=("shapes", "spread"), default="shapes",
                        help="each partition's current at one terminal tied to the centre of every pin shape, as the sign-off "
                             "loads it (default), or spread over its pins by length")
    parser.add_argument("--signoff-ir", help="a sign-off run's ir folder, whose partition terminals are compared with these")
    parser.add_argument("--self-test", action="store_true", help="require the check to fail on damaged cases")
    parser.add_argument("--out", help="folder for the voltage files (default: BUILD/ir_top)")
    args = parser.parse_args()
    args.out = args.out or os.path.join(args.build, "ir_top")
    args.def_path = args.def_path or os.path.join(args.build, f"{TOP}/layout/results/asap7/{TOP}/base/6_final.def")
    start = time.time()
    print(f"ir-top: {', '.join(WIRE_LAYERS)} straps and {', '.join(CUT_LAYERS)} via arrays of the top, and the partitions' "
          f"{PIN_LAYER} supply pins, with nodes at vias and feed points; M1 to M5 "
          "and the partitions' own grids are left out")
    print("ir-top: " + ("each partition's current at one terminal tied to the centre of each of its pin shapes" if args.load == "shapes"
                        else "each partition's current spread over its pins by length"))
    try:
        inputs = read_inputs(args)
        if args.self_test:
            passed = self_test(inputs)
        else:
            passed, _, results = check(inputs)
            write_results(inputs, results, args.out)
    except CheckError as error:
        print(f"ERROR ir-top: {error}")
        sys.exit(1)
    print(f"ir-top: {'passed' if passed else 'FAILED'} in {elapsed(start)}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
