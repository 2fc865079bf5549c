#!/usr/bin/env python3
# Run figures from the layout logs

import argparse
import re
import sys
from pathlib import Path

LOGS = {
    "cts": "orfs/logs/asap7/kamakura_tsu/base/4_1_cts.log",
    "grt": "orfs/logs/asap7/kamakura_tsu/base/5_1_grt.log",
    "eco": "eco/eco.log",
}

# Figures by log, with the last match or the sum of all matches taken
WANTED = [
    ("grt", "route_overflow_first", "last"),
    ("grt", "route_overflow_edges", "last"),
    ("grt", "route_overflow_tracks", "last"),
    ("cts", "hold_buffers", "sum"),
    ("grt", "hold_buffers", "sum"),
    ("eco", "hold_buffers", "sum"),
    ("eco", "delay_cells", "last"),
]

# Printed by flow/eco.tcl
OWN_LINES = {"delay_cells": re.compile(r"^eco: (\d+) hold ends padded with delay cells\s*$")}


def read_patterns(path, problems):
    patterns = dict(OWN_LINES)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"cannot read the log lines ({error})")
        return patterns
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        try:
            pattern = re.compile(fields[1].strip())
        except (IndexError, re.error) as error:
            problems.append(f"{path} line {number}: no pattern ({error})")
            continue
        if pattern.groups != 1 and not fields[0].endswith("_none"):
            problems.append(f"{path} line {number}: the pattern must have one group")
            continue
        patterns[fields[0]] = pattern
    return patterns


def read_figures(log, path, wanted, patterns, problems):
    print(f"run figures: reading {path}", flush=True)
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        problems.append(f"cannot read the {log} log ({error})")
        return {}
    figures = {}
    for figure, take in wanted:
        if figure not in patterns:
            problems.append(f"no pattern for {figure}")
            continue
        values = []
        for line in lines:
            match = patterns[figure].search(line)
            if match:
                values.append(int(match.group(1)))
        if not values and f"{figure}_none" in patterns:
            if any(patterns[f"{figure}_none"].search(line) for line in lines):
                values = [0]
        if not values:
            problems.append(f"{figure} not found in {path}")
            continue
        figures[figure] = sum(values) if take == "sum" else values[-1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Print the global-route overflow and the hold buffers of a layout build.")
    parser.add_argument("--lines", required=True, help="the router's log lines, one pattern for each figure")
    parser.add_argument("--flow", default="build/flow", help="the layout build's folder")
    for log in LOGS:
        parser.add_argument(f"--{log}-log", help=f"read this file as the {log} log")
    args = parser.parse_args()

    problems = []
    patterns = read_patterns(args.lines, problems)
    figures = {}
    for log, relative in LOGS.items():
        path = getattr(args, f"{log}_log") or str(Path(args.flow) / relative)
        wanted = [(figure, take) for source, figure, take in WANTED if source == log]
        figures[log] = read_figures(log, path, wanted, patterns, problems)

    if problems:
        for problem in problems:
            print(f"run figures: {problem}")
        print(f"run figures: FAIL ({len(problems)} figures or files missing)")
        return 1

    route, cts, eco = figures["grt"], figures["cts"], figures["eco"]
    print(f"global route: overflow {route['route_overflow_first']} tracks after the first route")
    print(f"global route: overflow {route['route_overflow_tracks']} tracks on {route['route_overflow_edges']} "
          f"gcell edges after repair (adjusted capacity)")
    print(f"hold buffers: {cts['hold_buffers']} after the clock tree")
    print(f"hold buffers: {route['hold_buffers']} at global route")
    print(f"hold buffers: {eco['hold_buffers']} in the ECO, and {eco['delay_cells']} delay cells")
    total = cts["hold_buffers"] + route["hold_buffers"] + eco["hold_buffers"] + eco["delay_cells"]
    print(f"hold buffers: {total} in all")
    print("run figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
