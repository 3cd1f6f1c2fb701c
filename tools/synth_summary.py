#!/usr/bin/env python3
"""Synthesis summary."""

import argparse
import re
import sys
from pathlib import Path


def cell_usage(path):
    """Count of each library cell in the synthesis cell report."""
    counts = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+[\d.]+\s+(\S+)", line)
        if match and match[2] != "cells":
            counts[match[2]] = counts.get(match[2], 0) + int(match[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--most-slvt", type=float, required=True, help="largest SLVT share of the standard cells, percent")
    parser.add_argument("folder", type=Path)
    parser.add_argument("top")
    arguments = parser.parse_args()

    # Read the reports
    print(f"Summarizing synthesis in {arguments.folder}")
    counts = cell_usage(arguments.folder / "cells.txt")
    results = (arguments.folder / "results.txt").read_text()
    log = (arguments.folder / "synth.log").read_text()
    standard = {name: count for name, count in counts.items() if "_ASAP7_75t_" in name}
    if not standard:
        sys.exit("error: the cell report lists no standard cell")

    # Count by kind
    total = sum(standard.values())
    buffers = sum(count for name, count in standard.items() if name.startswith(("BUF", "HB")))
    ties = sum(count for name, count in standard.items() if name.startswith("TIE"))
    inverters = sum(count for name, count in standard.items() if name.startswith("INV"))
    registers = sum(count for name, count in standard.items() if name.startswith(("DFF", "SDF", "DHL", "DLL")))
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))
    others = {name: count for name, count in counts.items() if name not in standard}
    share = 100.0 * slvt / total

    # Pick up the slack figures
    worst = re.search(r"^worst slack (\S+)", results, re.M)
    estimate = re.search(r"\[FLOW-04[012]\] (.*)", log)
    rows = [
        ("standard cells", total),
        ("registers", registers),
        ("buffers", buffers),
        ("inverters", inverters),
        ("ties", ties),
        ("cells without buffers and ties", total - buffers - ties),
        ("cells without buffers, ties and inverters", total - buffers - ties - inverters),
        ("SLVT cells", slvt),
        ("SLVT share (%)", f"{share:.1f}"),
        ("worst slack, ideal clocks (ps)", worst[1] if worst else "not reported"),
        ("estimate of the layout", estimate[1] if estimate else "not reported"),
    ]
    rows += [(f"instances of {name}", count) for name, count in sorted(others.items())]
    text = "".join(f"{label}: {value}\n" for label, value in rows)
    (arguments.folder / "summary.txt").write_text(text)
    print(text, end="")

    # Hold the SLVT share to its limit
    if share > arguments.most_slvt:
        sys.exit(f"error: SLVT is {share:.1f}% of the cells of {arguments.top}, above {arguments.most_slvt:g}%")
    print(f"SLVT share {share:.1f}% is within {arguments.most_slvt:g}%")


if __name__ == "__main__":
    main()
