#!/usr/bin/env python3
"""Bump feed points of the sign-off configurations against the power grid script's

The slice's power grid script writes the feed points of its bumps for the
outline it builds. The sign-off configuration of each stepping carries a copy
under [power]. This check fails unless every copy names the same rails and,
for each rail, the same points on the same layers, in any order.
"""

import argparse
import sys
import tomllib

# Points are rounded to the database unit of the kit (1 nm) before comparing
DIGITS = 3


def read_sources(path, table):
    """Feed points of each rail, as a set of (layer, x, y)"""
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"feed points: cannot read {path}: {error}")
    if table:
        data = data.get(table)
        if data is None:
            sys.exit(f"feed points: {path} has no [{table}] table")
    sources = data.get("sources")
    if not isinstance(sources, dict) or not sources:
        sys.exit(f"feed points: {path} gives no sources")
    rails = {}
    for rail, points in sources.items():
        found = set()
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                sys.exit(f"feed points: {path}: {rail} has a point that is not [layer, x, y]: {point}")
            found.add((point[0], round(float(point[1]), DIGITS), round(float(point[2]), DIGITS)))
        if len(found) != len(points):
            sys.exit(f"feed points: {path}: {rail} names a point twice")
        rails[rail] = found
    return rails


def compare(grid, config, name):
    """Differences between the grid's points and a configuration's, as lines"""
    problems = []
    for rail in sorted(set(grid) | set(config)):
        if rail not in config:
            problems.append(f"{name}: rail {rail} has no feed points")
            continue
        if rail not in grid:
            problems.append(f"{name}: rail {rail} is not in the grid's output")
            continue
        missing = sorted(grid[rail] - config[rail])
        extra = sorted(config[rail] - grid[rail])
        for point in missing[:5]:
            problems.append(f"{name}: {rail} lacks {list(point)}")
        for point in extra[:5]:
            problems.append(f"{name}: {rail} has {list(point)}, which the grid does not write")
        if len(missing) > 5 or len(extra) > 5:
            problems.append(f"{name}: {rail}: {len(missing)} missing and {len(extra)} extra in all")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="feed points that the power grid script wrote")
    parser.add_argument("configs", nargs="+", help="sign-off configurations to compare")
    args = parser.parse_args()

    grid = read_sources(args.grid, None)
    problems = []
    for path in args.configs:
        problems += compare(grid, read_sources(path, "power"), path)
    if problems:
        for line in problems:
            print(f"feed points: {line}")
        print("feed points: FAIL")
        return 1
    counts = ", ".join(f"{rail} {len(points)}" for rail, points in sorted(grid.items()))
    print(f"feed points: {len(args.configs)} configurations match the grid ({counts} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
