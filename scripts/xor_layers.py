#!/usr/bin/env python3
"""XOR of two streams on every layer up to a metal"""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def upper_layers(lyp, top):
    """Layer and datatype pairs above a metal, named in the kit's layer properties"""
    level = int(top[1:])
    upper = set()
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\w+)", name) or re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\w+)", source)
        if not match:
            continue
        layer, datatype, layer_name = int(match.group(1)), int(match.group(2)), match.group(3)
        kind = re.match(r"^(M|V)(\d+)$", layer_name)
        if (kind and (int(kind.group(2)) > level or (kind.group(1) == "V" and int(kind.group(2)) == level))) \
                or layer_name.lower() == "pad":
            upper.add((layer, datatype))
    if not upper:
        raise SystemExit("xor: no layer above %s found in %s" % (top, lyp))
    return upper


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("xor: %s has %d top cells, one is needed" % (path, len(tops)))
    return layout, tops[0]


def move_one(source, target):
    """Write a copy of a stream with its first logic cell moved by one site"""
    layout, top = read(source)
    for instance in top.each_inst():
        name = instance.cell.name
        if re.search(r"_ASAP7_75t_(R|L|SL)$", name) and not re.match(r"(FILLER|TAPCELL|DECAP)", name):
            print("xor: moving %s by 0.054 um in the copy" % instance.cell.name)
            instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
            break
    layout.write(target)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    parser.add_argument("--top", default="M1", help="highest layer compared, a metal")
    parser.add_argument("--lyp", help="the kit's KLayout layer properties, which name the layers")
    parser.add_argument("--move-one", metavar="COPY", help="write a copy of FIRST with one cell moved, and stop")
    args = parser.parse_args()
    if args.move_one:
        return move_one(args.first, args.move_one)
    if not args.second or not args.lyp:
        parser.error("two streams and --lyp are needed")

    skip = upper_layers(args.lyp, args.top)
    start = time.time()
    print("xor: reading %s and %s" % (args.first, args.second), flush=True)
    first, first_top = read(args.first)
    second, second_top = read(args.second)
    if first_top.name != second_top.name:
        print("xor: FAIL top cells %s and %s differ" % (first_top.name, second_top.name))
        return 1

    # Compare in one deep store, so that unchanged cells are compared once
    store = db.DeepShapeStore()
    store.threads = 3
    pairs = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    differences = 0
    compared = 0
    for layer, datatype in pairs:
        if (layer, datatype) in skip:
            continue
        compared += 1
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        count = (regions[0] ^ regions[1]).count()
        if count:
            print("xor: FAIL layer %d/%d differs in %d shapes" % (layer, datatype, count), flush=True)
            differences += 1
        else:
            print("xor: layer %d/%d equal" % (layer, datatype), flush=True)
    print("xor: %d layers through %s compared, %d layers above it left out, %.0f s" %
          (compared, args.top, len([pair for pair in pairs if pair in skip]), time.time() - start))
    if differences or compared == 0:
        print("xor: FAILED, %d layers differ" % differences)
        return 1
    print("xor: passed, no difference on any layer through %s" % args.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
