#!/usr/bin/env python3
"""Layout targets beyond sign-off"""

import argparse
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import TARGETS as FLOORPLAN  # noqa: E402
from check_floorplan import UTILIZATION_ABOVE, UTILIZATION_BELOW, read_def, read_lefs, side_of  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ("hbp_lane", "hbp_sched")
TOP = "hbp_slice"
ROW_UM = 0.27

# Default inputs by level
FINAL_DEF = os.path.join(ROOT, "build/{0}/layout/results/asap7/{0}/base/6_final.def")
SIGNOFF_IR = os.path.join(ROOT, "build/signoff/{0}/ir")

# Targets of each level
PARTITION_TARGETS = ["utilization", "slvt", "spares", "pins", "ir"]
LEVEL_TARGETS = {"hbp_lane": PARTITION_TARGETS, "hbp_sched": PARTITION_TARGETS,
                 "hbp_slice": ["channels", "aspect", "slvt", "spares", "pins", "ir"]}

# Utilization at placement
UTILIZATION = {"hbp_lane": 52.0, "hbp_sched": 54.0}

# Cells that the clock tree and hold repair add after placement
LATE_CELL = re.compile(r"clkbuf_|clkload|macro_clock_|hold\d")

CHANNEL_UM = 12.0

# The lane's height moves in 8-row steps of 2.16 um, so rounding can shift each
# of the four lanes by 1.08 um, and the lane's width moves against it. With the
# die's own snaps to 2.16 um and 0.432 um, that moves the aspect by up to 0.03.
ASPECT = 1.4
ASPECT_TOLERANCE = 0.03

SLVT_SHARE = 0.32
SLVT_SUFFIX = "_SL"

# Spare kinds and their masters
SPARE_NAME = re.compile(r"spare_\d+_(\w+)")
SPARE_MASTERS = {"flop": "SDF", "inv": "INV", "nand": "NAND", "nor": "NOR",
                 "aoi": "AOI", "oai": "OAI", "ao": "AO22", "xor": "XOR"}
SPARE_SHARE = 0.02
SPARE_REACH_UM = 25.0

# Static drop at TT
SUPPLY_VOLTS = 0.70
RAILS = {"VDD": SUPPLY_VOLTS, "VSS": 0.0}
IR_SHARE_PCT = 1.0
IR_TOTAL_PCT = 2.0

PIN_EDGE_UM = 1.0

misses = []


def judge(text, met):
    """Print a figure against its limit, and keep it if it misses."""
    print(f"  {'ok  ' if met else 'MISS'} {text}")
    if not met:
        misses.append(text)


def load_layout(def_path, lefs_path=None):
    """Read a DEF with the LEF files listed beside it, and sort its instances."""
    lef_list = lefs_path or os.path.splitext(def_path)[0] + ".lefs"
    folder = os.path.dirname(os.path.abspath(lef_list))
    with open(lef_list) as handle:
        lef_paths = [os.path.join(folder, os.path.expandvars(line.strip())) for line in handle if line.strip()]
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    layout = {"path": def_path, "design": design, "masters": masters, "boxes": {},
              "cells": [], "taps": [], "macros": []}
    for name, (master, x, y, orient, _) in design["components"].items():
        if master not in masters:
            raise ValueError(f"no LEF gives {master} of {name}")
        if x is None:
            raise ValueError(f"{name} is not placed")
        width, height = masters[master]["size"][::-1 if orient in ("E", "W", "FE", "FW") else 1]
        layout["boxes"][name] = (x, y, x + width, y + height)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            layout["macros"].append(name)
        elif kind.startswith(("CORE WELLTAP", "ENDCAP")):
            layout["taps"].append(name)
        elif kind.startswith("CORE") and not kind.startswith("CORE SPACER"):
            layout["cells"].append(name)
    return layout


def master_of(layout, name):
    return layout["design"]["components"][name][0]


def area(layout, name):
    left, bottom, right, top = layout["boxes"][name]
    return (right - left) * (top - bottom)


def centre(layout, name):
    left, bottom, right, top = layout["boxes"][name]
    return ((left + right) / 2, (bottom + top) / 2)


def nearest(points, targets, size=SPARE_REACH_UM):
    """Give each point's distance to the nearest target, searching rings of buckets outwards."""
    buckets = defaultdict(list)
    for x, y in targets:
        buckets[(int(x // size), int(y // size))].append((x, y))
    distances = []
    for x, y in points:
        column, row = int(x // size), int(y // size)
        best = math.inf
        ring = 0

        # Stop when the next ring, at least ring - 1 widths away, cannot hold a nearer target
        while best > (ring - 1) * size:
            cells = {(column + dx, row + dy) for dx in range(-ring, ring + 1) for dy in (-ring, ring)}
            cells |= {(column + dx, row + dy) for dx in (-ring, ring) for dy in range(-ring, ring + 1)}
            for tx, ty in (point for cell in cells for point in buckets.get(cell, [])):
                best = min(best, math.hypot(x - tx, y - ty))
            ring += 1
        distances.append(best)
    return distances


def check_utilization(layout, arguments):
    rows = layout["design"]["rows"]
    if not rows:
        judge("the DEF has no rows, so its core is unknown", False)
        return

    # Take the core from the rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    fixed = sum(area(layout, name) for name in layout["taps"] + layout["macros"])
    late = [name for name in layout["cells"] if LATE_CELL.match(name)]
    late_area = sum(area(layout, name) for name in late)
    placed = sum(area(layout, name) for name in layout["cells"]) - late_area
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    if late:
        print(f"  {len(late)} clock tree and hold cells of {late_area:.0f} um2 take all cells to "
              f"{100 * (fixed + placed + late_area) / core_area:.1f}%")

    # Judge the placed population
    target = UTILIZATION[arguments.level]
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    utilization = 100 * (fixed + placed) / core_area
    judge(f"utilization {utilization:.1f}% of the core, target {target:g}% ({low:g} to {high:g})",
          low <= utilization <= high)


def check_channels(layout, arguments):
    boxes = {name: layout["boxes"][name] for name in layout["macros"] if master_of(layout, name) in PARTITIONS}
    if len(boxes) < 2:
        judge(f"{len(boxes)} partitions in the DEF, so no channel to measure", False)
        return

    # Measure to the nearest neighbours
    joined = set()
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        above = [(other[1] - top, other_name) for other_name, other in boxes.items()
                 if min(right, other[2]) > max(left, other[0]) and other[1] + other[3] > bottom + top]
        east = [(other[0] - right, other_name) for other_name, other in boxes.items()
                if min(top, other[3]) > max(bottom, other[1]) and other[0] + other[2] > left + right]
        for gap, other_name in filter(None, (min(above, default=None), min(east, default=None))):
            joined.update((name, other_name))
            judge(f"{name} to {other_name}: {gap:.2f} um, at most {CHANNEL_UM:g}", 0.0 <= gap <= CHANNEL_UM)

    # Fail an isolated partition
    for name in sorted(set(boxes) - joined):
        judge(f"{name} faces no other partition", False)


def check_aspect(layout, arguments):
    left, bottom, right, top = layout["design"]["die"]
    aspect = (top - bottom) / (right - left)
    judge(f"die {right - left:.2f} x {top - bottom:.2f} um, height over width {aspect:.3f}, "
          f"target {ASPECT:g} within {ASPECT_TOLERANCE:g}", abs(aspect - ASPECT) <= ASPECT_TOLERANCE)


def count_slvt(layout):
    masters = [master_of(layout, name) for name in layout["cells"]]
    return sum(1 for master in masters if master.endswith(SLVT_SUFFIX)), len(masters)


def check_slvt(layout, arguments):
    slvt, cells = count_slvt(layout)
    share = slvt / cells if cells else 1.0
    judge(f"{arguments.level}: {slvt} of {cells} cells SLVT, {100 * share:.1f}%, at most {100 * SLVT_SHARE:g}%",
          share <= SLVT_SHARE)
    if arguments.level != TOP:
        return

    # Weigh partitions by their instances
    total_slvt, total = slvt, cells
    for partition in PARTITIONS:
        instances = sum(1 for name in layout["macros"] if master_of(layout, name) == partition)
        part_def = arguments.part_def.get(partition, FINAL_DEF.format(partition))
        try:
            part_slvt, part_cells = count_slvt(load_layout(part_def, arguments.part_lefs.get(partition)))
        except (OSError, ValueError, AttributeError, IndexError) as error:
            judge(f"{partition}: cannot read {part_def}: {error}", False)
            return
        print(f"  {partition}: {part_slvt} of {part_cells} cells SLVT, {instances} instances in the top")
        if not instances:
            judge(f"no instance of {partition} in the top", False)
        total_slvt += instances * part_slvt
        total += instances * part_cells
    share = total_slvt / total
    judge(f"overall: {total_slvt} of {total} cells SLVT, {100 * share:.1f}%, at most {100 * SLVT_SHARE:g}%",
          share <= SLVT_SHARE)


def check_spares(layout, arguments):
    spares = defaultdict(list)
    spare_area = 0.0
    for name in layout["cells"]:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            continue
        spare_area += area(layout, name)
        kind = match.group(1)
        master = master_of(layout, name)
        if kind in SPARE_MASTERS and not master.startswith(SPARE_MASTERS[kind]):
            judge(f"{name} is a {master}, not a spare {kind}", False)
        elif kind in SPARE_MASTERS:
            spares[kind].append(centre(layout, name))

    # Weigh the spare area
    cell_area = sum(area(layout, name) for name in layout["cells"])
    share = spare_area / cell_area if cell_area else 0.0
    judge(f"{len(spares['flop'])} clusters, {spare_area:.1f} of {cell_area:.1f} um2, {100 * share:.2f}%, "
          f"at least {100 * SPARE_SHARE:g}%", share >= SPARE_SHARE)

    # Measure the reach of each kind
    points = [centre(layout, name) for name in layout["cells"]]
    for kind in SPARE_MASTERS:
        if not spares[kind]:
            judge(f"no spare {kind} at all", False)
            continue
        distances = nearest(points, spares[kind])
        worst = max(distances)
        beyond = sum(1 for distance in distances if distance > SPARE_REACH_UM)
        judge(f"spare {kind}: farthest cell {worst:.2f} um ({layout['cells'][distances.index(worst)]}), "
              f"{beyond} cells beyond {SPARE_REACH_UM:g} um", worst <= SPARE_REACH_UM)


def check_pins(layout, arguments):
    die = layout["design"]["die"]
    counts = defaultdict(int)
    wrong = []
    for name, (_, position) in sorted(layout["design"]["pins"].items()):
        wanted = next(side for pattern, side in FLOORPLAN[arguments.level]["sides"]
                      if fnmatch.fnmatchcase(name, pattern))
        counts[wanted] += 1
        if position is None:
            wrong.append(f"{name} (unplaced)")
            continue
        x, y = position
        inset = min(x - die[0], die[2] - x, y - die[1], die[3] - y)
        if side_of(position, die) != wanted or inset > PIN_EDGE_UM:
            wrong.append(f"{name} ({side_of(position, die)} at {inset:.2f} um, not {wanted})")
    print("  " + ", ".join(f"{count} pins {side}" for side, count in sorted(counts.items())))
    listed = ": " + ", ".join(wrong[:3]) if wrong else ""
    judge(f"{len(wrong)} of {sum(counts.values())} pins off their edge{listed}", counts and not wrong)


def read_drops(folder):
    """Read each instance's worst drop on each supply net, in percent of the supply."""
    drops = {}
    for net, rail in RAILS.items():
        path = os.path.join(folder, f"{net}.voltage.csv")
        worst = {}
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, [])
            if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
                raise ValueError(f"{path} has no Instance and Voltage columns")
            for row in reader:
                drop = 100 * abs(rail - float(row[-1])) / SUPPLY_VOLTS
                if len(row) != len(header) or not math.isfinite(drop):
                    raise ValueError(f"{path} line {reader.line_num} holds no voltage")
                worst[row[0]] = max(drop, worst.get(row[0], 0.0))
        if not worst:
            raise ValueError(f"{path} holds no voltage")
        drops[net] = worst
    return drops


def ran_on(folder, def_path):
    """Tell whether the sign-off run that wrote an IR folder read this DEF."""
    with open(os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")) as handle:
        inputs = json.load(handle).get("inputs", {})
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    return digest in inputs.values()


def check_ir(layout, arguments):
    runs = [(arguments.level, arguments.ir or SIGNOFF_IR.format(arguments.level), layout["path"])]
    if arguments.level == TOP:
        runs += [(part, arguments.part_ir.get(part, SIGNOFF_IR.format(part)),
                  arguments.part_def.get(part, FINAL_DEF.format(part))) for part in PARTITIONS]

    # Read each level's own drop
    own = {}
    for level, folder, def_path in runs:
        try:
            if not ran_on(folder, def_path):
                judge(f"{level}: the results in {folder} come from another layout than {def_path}", False)
                continue
            own[level] = read_drops(folder)
        except (OSError, ValueError, IndexError) as error:
            judge(f"{level}: cannot read the drop in {folder}: {error}", False)
            continue
        for net, worst in own[level].items():
            drop = max(worst.values())
            judge(f"{level} {net}: {drop:.3f}% drop, share {IR_SHARE_PCT:g}%", drop <= IR_SHARE_PCT)
    if arguments.level != TOP or TOP not in own:
        return

    # Add the drops along each path
    for name in sorted(layout["macros"]):
        partition = master_of(layout, name)
        for net in RAILS if partition in own else []:
            at_pins = own[TOP][net].get(name)
            if at_pins is None:
                judge(f"{name} {net}: the top's results hold no voltage at its pins", False)
                continue
            inside = max(own[partition][net].values())
            judge(f"{name} {net}: {at_pins:.3f}% in the top and {inside:.3f}% inside, "
                  f"{at_pins + inside:.3f}% of {IR_TOTAL_PCT:g}%", at_pins + inside <= IR_TOTAL_PCT)


CHECKS = {"utilization": check_utilization, "channels": check_channels, "aspect": check_aspect,
          "slvt": check_slvt, "spares": check_spares, "pins": check_pins, "ir": check_ir}

# Cases: label, target, options, DEF, IR folder, and the text of every missing line (None for a pass)
CASES = "tests/cases"
LANE = ["--level", "hbp_lane", "--lefs", f"{CASES}/targets_lane.lefs"]
SLICE = ["--level", "hbp_slice", "--lefs", f"{CASES}/targets_slice.lefs"] + [
    f"--part-{kind}={part}={CASES}/{path}" for part in PARTITIONS
    for kind, path in (("def", "targets_lane.def"), ("lefs", "targets_lane.lefs"), ("ir", "targets_ir_lane/ir"))]
SELF_TEST = [
    ("good lane", "all", LANE, "targets_lane.def", "targets_ir_lane", None),
    ("good slice", "all", SLICE, "targets_slice.def", "targets_ir_slice", None),
    ("lane without its memory", "utilization", LANE, "targets_utilization.def", None, "utilization"),
    ("lane 0 moved 4 um north", "channels", SLICE, "targets_channel.def", None, "u_lane1 to u_lane0"),
    ("die 10 um taller", "aspect", SLICE, "targets_aspect.def", None, "height over width"),
    ("lane with SLVT logic", "slvt", LANE, "targets_slvt.def", None, "SLVT"),
    ("lane with more logic than its spares serve", "spares", LANE, "targets_spare_share.def", None, "clusters"),
    ("lane without its spare XOR", "spares", LANE, "targets_spare_missing.def", None, "no spare xor"),
    ("lane with its spares in the north-west corner", "spares", LANE, "targets_spare_far.def", None, "beyond 25 um"),
    ("lane with an input on the east edge", "pins", LANE, "targets_pins.def", None, "in_valid"),
    ("drop of 1.3%", "ir", LANE, "targets_lane.def", "targets_ir_high", "VDD: 1.286%"),
    ("IR results without VSS", "ir", LANE, "targets_lane.def", "targets_ir_missing", "cannot read"),
    ("IR results with a voltage that is no number", "ir", LANE, "targets_lane.def", "targets_ir_broken", "cannot read"),
    ("IR results of another layout", "ir", LANE, "targets_lane.def", "targets_ir_stale", "another layout"),
]


def self_test():
    passed = 0
    for label, target, options, def_name, ir_folder, expected in SELF_TEST:
        command = [sys.executable, os.path.abspath(__file__), target, *options, "--def", f"{CASES}/{def_name}"]
        command += ["--ir", f"{CASES}/{ir_folder}/ir"] if ir_folder else []
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        missing = [line.strip() for line in result.stdout.splitlines() if line.startswith("  MISS")]

        # Judge the case
        if expected is None:
            good = result.returncode == 0 and not missing
        else:
            good = result.returncode == 1 and bool(missing) and all(expected in line for line in missing)
        passed += good
        print(f"{'PASS' if good else 'FAIL'}: {label}, exit {result.returncode}")
        for line in missing if good else (result.stdout + result.stderr).splitlines()[-12:]:
            print(f"    {line}")
    print(f"{passed} passed, {len(SELF_TEST) - passed} failed")
    return 0 if passed == len(SELF_TEST) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", nargs="?", choices=[*CHECKS, "all"])
    parser.add_argument("--level", choices=sorted(LEVEL_TARGETS))
    parser.add_argument("--def", dest="def_path", help="default: the level's 6_final.def")
    parser.add_argument("--lefs", help="file that lists the LEF files; default: the DEF's name with .lefs")
    parser.add_argument("--ir", help="ir folder of a whole sign-off run; default: build/signoff/LEVEL/ir")
    for option in ("def", "lefs", "ir"):
        parser.add_argument(f"--part-{option}", action="append", default=[], metavar=f"PARTITION={option.upper()}",
                            help=f"a partition's {option} for the top; default: as for --{option}")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/targets_*")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.level or arguments.target not in ["all", *LEVEL_TARGETS[arguments.level]]:
        levels = "; ".join(f"{level}: {', '.join(names)}" for level, names in LEVEL_TARGETS.items())
        parser.error(f"give --level and all or one of its targets ({levels}), or --self-test")
    for key in ("part_def", "part_lefs", "part_ir"):
        setattr(arguments, key, dict(item.split("=", 1) for item in getattr(arguments, key)))

    # Read the layout
    targets = LEVEL_TARGETS[arguments.level] if arguments.target == "all" else [arguments.target]
    def_path = arguments.def_path or FINAL_DEF.format(arguments.level)
    print(f"Checking {', '.join(targets)} of {arguments.level} in {def_path}")
    try:
        layout = load_layout(def_path, arguments.lefs)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL: cannot read {def_path}: {error}")
        return 1

    # Judge each target
    for target in targets:
        print(target)
        CHECKS[target](layout, arguments)
    if misses:
        print(f"FAIL: {len(misses)} figures of {arguments.level} miss their targets")
        return 1
    print(f"PASS: {arguments.level} meets its {', '.join(targets)} targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
