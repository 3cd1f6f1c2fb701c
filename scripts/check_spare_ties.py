#!/usr/bin/env python3
"""Spare input ties above M1"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FINAL_DEF = os.path.join(ROOT, "build/{0}/layout/results/asap7/{0}/base/6_final.def")
LEVELS = ("hbp_lane", "hbp_sched", "hbp_slice")

# The spare script names each cluster's tie net spare_N_low and its tie cell spare_N_tie
TIE_NET = re.compile(r"^spare_\d+_low$")
TIE_CELL = re.compile(r"^spare_\d+_tie$")


def kit_lefs(flow_home):
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    tech = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cells = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    return tech, cells


def read_widths(tech_lef):
    """Default wire width of each routing layer, in microns"""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH":
                widths.setdefault(layer, float(words[1]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def read_pins(cell_lefs):
    """Pin rectangles of each master by layer, in microns, and each master's size"""
    pins = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    sizes = {}
    for path in cell_lefs:
        master = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and words[0] == "OBS":
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    pins[master][pin][layer].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return pins, sizes


def place(rect, origin, size, orient):
    """Move a master's rectangle to its placed position, in DEF units"""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError("orientation %s is not handled" % orient)
    ox, oy = origin
    return (ox + x1, oy + y1, ox + x2, oy + y2)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def read_def(path):
    """Spare cells, and the pins and wiring of every spare tie net"""
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[1] if len(statement) > 1 else ""
            if section == "COMPONENTS" and name.startswith("spare_"):
                at = next(i for i, word in enumerate(statement) if word in ("FIXED", "PLACED", "FIRM"))
                cells[name] = (statement[2], (int(statement[at + 2]), int(statement[at + 3])), statement[at + 5])
            elif section == "NETS" and TIE_NET.match(name):
                nets[name] = parse_net(statement)
            statement = []
    return units, cells, nets


def parse_net(words):
    """Pins, wire segments, vias and patches of one net"""
    pins = []
    wiring = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer:
            x = words[index + 1]
            y = words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                wiring.append(("wire", layer, last, (x, y)))
            last = (x, y)
            index += 3
            while words[index] != ")":
                index += 1
            index += 1
            continue
        if word == "RECT" and layer and last is not None:
            dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 4, 5))
            wiring.append(("patch", layer, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
            index += 7
            continue
        if layer and last is not None and re.match(r"^(VIA|via)", word):
            wiring.append(("via", layer, word, last))
        index += 1
    return pins, wiring


def wire_rect(kind, start, end, half):
    if kind == "patch":
        return (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def check_level(name, def_path, lef_pins, sizes, widths):
    """Return the count of checked pins and the list of failures"""
    print("ties: reading %s" % def_path, flush=True)
    units, cells, nets = read_def(def_path)
    failures = []
    checked = 0
    if not nets:
        failures.append("%s: no spare tie net spare_N_low in %s" % (name, def_path))
        return checked, failures
    for net_name, (pins, wiring) in sorted(nets.items()):
        m1_wires = []
        v1_points = []
        m2_shapes = []
        for item in wiring:
            if item[0] in ("wire", "patch"):
                half = widths.get(item[1], 0.0) * units / 2
                rect = wire_rect(item[0], item[2], item[3], half)
                if item[1] == "M1":
                    m1_wires.append(rect)
                elif item[1] == "M2":
                    m2_shapes.append(rect)
            elif item[0] == "via" and item[1] == "M1":
                v1_points.append(item[3])
            elif item[0] == "via" and item[1] == "M2":
                m2_shapes.append((item[3][0], item[3][1], item[3][0], item[3][1]))
        for instance, pin in pins:
            if TIE_CELL.match(instance):
                continue
            if instance not in cells:
                failures.append("%s: %s ties %s/%s, which is no spare cell" % (name, net_name, instance, pin))
                continue
            master, origin, orient = cells[instance]
            size = tuple(value * units for value in sizes[master])
            shapes = {layer: [place(tuple(value * units for value in rect), origin, size, orient) for rect in rects]
                      for layer, rects in lef_pins[master][pin].items()}
            checked += 1
            on_m1 = [rect for rect in shapes.get("M1", []) if any(overlaps(rect, wire) for wire in m1_wires)]
            through_v1 = any(contains(rect, x, y) for rect in shapes.get("M1", []) for x, y in v1_points)
            through_m2 = any(overlaps(rect, shape) for rect in shapes.get("M2", []) for shape in m2_shapes)
            if on_m1:
                failures.append("%s: %s/%s is tied by an M1 wire of %s" % (name, instance, pin, net_name))
            elif not (through_v1 or through_m2):
                failures.append("%s: %s/%s has no via or M2 wire of %s on it" % (name, instance, pin, net_name))
    print("ties: %s has %d tie nets and %d tied spare inputs, %d through M1" %
          (name, len(nets), checked, sum(1 for failure in failures if "M1 wire" in failure)), flush=True)
    return checked, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels whose final DEF is read")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="DEF to read instead, LEVEL=PATH")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    tech, cell_lefs = kit_lefs(args.flow_home)
    widths = read_widths(tech)
    lef_pins, sizes = read_pins(cell_lefs)
    inputs = [(level, FINAL_DEF.format(level)) for level in args.levels] if not args.defs else \
        [tuple(item.split("=", 1)) for item in args.defs]

    failures = []
    for level, path in inputs:
        if not os.path.exists(path):
            failures.append("%s: no DEF at %s" % (level, path))
            continue
        failures += check_level(level, path, lef_pins, sizes, widths)[1]

    for failure in failures[:50]:
        print("ties: FAIL %s" % failure)
    if failures:
        print("ties: FAILED, %d spare inputs are not tied through M2 or above" % len(failures))
        return 1
    print("ties: passed, every spare input is tied through M2 or above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
