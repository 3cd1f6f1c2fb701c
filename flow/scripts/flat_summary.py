#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import csv
import sys
from pathlib import Path


def read_rows(path):
    """Return the rows of one corner's table from the flat timing script."""
    with path.open() as table:
        return list(csv.DictReader(table, delimiter="\t"))


def worst(rows, mode, check, kind):
    """Return the row of least slack of one kind, or None."""
    found = [row for row in rows if row["mode"] == mode and row["check"] == check and row["kind"] == kind]
    return min(found, key=lambda row: float(row["slack_ps"]), default=None)


def path_text(row):
    """Describe a path row by its slack, start and end."""
    if row is None:
        return ""
    return f"{float(row['slack_ps']):+.1f} {row['start']} -> {row['end']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="folder of the flat runs")
    parser.add_argument("--own", nargs="*", default=[], type=Path,
                        help="folders of each partition's own runs, to compare with")
    parser.add_argument("--output", required=True, type=Path)
    options = parser.parse_args()

    # Read each corner's table; a missing one fails
    tables = {}
    for corner in options.corners:
        path = options.folder / f"{options.design}.{corner}.tsv"
        if not path.is_file():
            print(f"flat_summary: error: no table {path}; the run of corner {corner} did not finish", file=sys.stderr)
            return 1
        tables[corner] = read_rows(path)

    # Read the partitions' own tables by level and corner
    own = {}
    for folder in options.own:
        for path in sorted(folder.glob("*.tsv")):
            level, corner = path.name.split(".")[:2]
            own[level, corner] = read_rows(path)

    # Worst slack, TNS and the worst crossing path of each mode and corner
    summary = []
    comparison = []
    failed = []
    for mode in options.modes:
        for corner in options.corners:
            rows = tables[corner]
            setup = worst(rows, mode, "setup", "worst")
            hold = worst(rows, mode, "hold", "worst")
            if setup is None or hold is None:
                print(f"flat_summary: error: {mode} {corner} has no slack; the mode was not timed", file=sys.stderr)
                return 1
            crossing_setup = worst(rows, mode, "setup", "crossing")
            crossing_hold = worst(rows, mode, "hold", "crossing")
            seconds = [row["slack_ps"] for row in rows if row["kind"] == "seconds"]
            summary.append({
                "mode": mode,
                "corner": corner,
                "setup_ps": setup["slack_ps"],
                "hold_ps": hold["slack_ps"],
                "tns_ps": worst(rows, mode, "setup", "tns")["slack_ps"],
                "hold_tns_ps": worst(rows, mode, "hold", "tns")["slack_ps"],
                "crossing_setup": path_text(crossing_setup),
                "crossing_hold": path_text(crossing_hold),
                "corner_seconds": seconds[0] if seconds else "",
            })
            for check, row in (("setup", setup), ("hold", hold)):
                if float(row["slack_ps"]) < 0:
                    failed.append(f"{mode} {corner} {check} {float(row['slack_ps']):+.1f} ps")

            # Compare each instance's inside paths with its level timed alone
            for row in rows:
                if row["mode"] != mode or not row["kind"].startswith("inside:"):
                    continue
                _, instance, level = row["kind"].split(":")
                alone = own.get((level, corner))
                alone_row = worst(alone, mode, row["check"], f"inside:top:{level}") if alone and instance != "top" else None
                own_ps = float(alone_row["slack_ps"]) if alone_row else None
                comparison.append({
                    "mode": mode,
                    "corner": corner,
                    "instance": instance,
                    "level": level,
                    "check": row["check"],
                    "flat_ps": row["slack_ps"],
                    "alone_ps": "" if own_ps is None else f"{own_ps:.2f}",
                    "flat_minus_alone_ps": "" if own_ps is None else f"{float(row['slack_ps']) - own_ps:.2f}",
                    "path": f"{row['start']} -> {row['end']}",
                })

    # Write both tables
    with options.output.open("w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(summary[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(summary)
    instances = options.output.with_name(options.output.stem + "_instances.tsv")
    with instances.open("w", newline="") as output:
        fields = ["mode", "corner", "instance", "level", "check", "flat_ps", "alone_ps", "flat_minus_alone_ps", "path"]
        writer = csv.DictWriter(output, fieldnames=fields, delimiter="\t")
        writer.writeheader()
        writer.writerows(comparison)

    # Print the summary
    print(f"{'mode':6} {'corner':6} {'setup_ps':>9} {'hold_ps':>9} {'tns_ps':>11} {'seconds':>8}  worst crossing setup path")
    for row in summary:
        print(f"{row['mode']:6} {row['corner']:6} {float(row['setup_ps']):9.1f} {float(row['hold_ps']):9.1f} "
              f"{float(row['tns_ps']):11.1f} {row['corner_seconds']:>8}  {row['crossing_setup'] or 'none'}")
    for row in comparison:
        alone = f", alone {float(row['alone_ps']):+.1f}, flat minus alone {float(row['flat_minus_alone_ps']):+.1f}" if row["alone_ps"] else ""
        print(f"{row['mode']} {row['corner']} inside {row['instance']} ({row['level']}) {row['check']} {float(row['flat_ps']):+.1f} ps{alone}")
    print(f"flat_summary: wrote {options.output} and {instances}")
    if failed:
        print("flat_summary: FAILED, negative slack: " + "; ".join(failed))
        return 1
    print("flat_summary: every mode and corner meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
