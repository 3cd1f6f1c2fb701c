#!/usr/bin/env python3
"""Routed level summary"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report"]


def last(pattern, text, default="missing"):
    """Return the groups of the last match of a pattern, or a default."""
    found = re.findall(pattern, text, re.M)
    if not found:
        return default
    return found[-1]


def total(pattern, text):
    """Return the sum of a count over every match of a pattern."""
    return str(sum(int(count) for count in re.findall(pattern, text, re.M)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--results", required=True, type=Path)
    options = parser.parse_args()

    # Read each stage's log
    logs = {}
    for stage in STAGES:
        path = options.logs / f"{stage}.log"
        if not path.is_file():
            print(f"error: no log {path}", file=sys.stderr)
            return 1
        logs[stage] = path.read_text(errors="replace")
    rows = []

    # Clock tree
    cts = logs["4_1_cts"]
    latency = last(r"CTS-0901\]\s+Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps", cts)
    if latency != "missing":
        rows.append(("cts_latency_ps", f"{latency[0]} to {latency[1]}"))
        rows.append(("cts_skew_ps", latency[2]))
    rows.append(("cts_clock_buffers", last(r"CTS-0018\]\s+Created (\d+) clock buffers", cts)))
    rows.append(("cts_hold_buffers", total(r"Inserted (\d+) hold buffers", cts)))

    # Timing lines of the stages' hooks
    for stage, name in (("4_1_cts", "cts"), ("5_1_grt", "grt"), ("6_report", "final")):
        for corner, setup, setup_total, hold, hold_total in re.findall(
                rf"^{name}: (\w+) setup (\S+) ps \(TNS (\S+) ps\), hold (\S+) ps \(TNS (\S+) ps\)",
                logs[stage], re.M):
            rows.append((f"{name}_{corner}_setup_ps", setup))
            rows.append((f"{name}_{corner}_setup_tns_ps", setup_total))
            rows.append((f"{name}_{corner}_hold_ps", hold))
            rows.append((f"{name}_{corner}_hold_tns_ps", hold_total))

    # Global route
    grt = logs["5_1_grt"]
    overflow = last(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", grt)
    if overflow == "missing" and "GRT-0096" in grt:
        overflow = ("0", "0")
    if overflow != "missing":
        rows.append(("grt_overflow_edges", overflow[0]))
        rows.append(("grt_overflow_tracks", overflow[1]))
    rows.append(("grt_hold_buffers", total(r"Inserted (\d+) hold buffers", grt)))
    rows.append(("grt_tightest", last(r"GRT-9011\] Tightest area (.*)$", grt)))

    # Detailed route
    route = logs["5_2_route"]
    rows.append(("route_violations", last(r"Number of violations = (\d+)", route)))
    rows.append(("route_wire_um", last(r"^Total wire length = (\d+) um", route)))

    # Final layout
    final = logs["6_report"]
    area = last(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", final)
    if area != "missing":
        rows.append(("final_area_um2", area[0]))
        rows.append(("final_utilization_pct", area[1]))
    for name in ("6_final.odb", "6_final.def", "6_final.gds", "6_final.spef"):
        rows.append((f"file_{name}", "yes" if (options.results / name).is_file() else "no"))

    # Run times
    for stage in STAGES:
        rows.append((f"time_{stage}", last(r"Elapsed time: ([\d:.]+)", logs[stage])))

    # Print the table
    for name, value in rows:
        print(f"{name:28} {value}")
    missing = [name for name, value in rows if value == "missing"]
    if missing:
        print(f"error: no figure for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
