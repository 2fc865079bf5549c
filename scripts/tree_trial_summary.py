#!/usr/bin/env python3
"""Summary of a clock tree trial at the tree step.

Usage: tree_trial_summary.py TABLES_DIR

Reads tree_cells.tsv and sinks.tsv of scripts/clock_breakdown.tcl (placement
estimates, slow corner, late derate included) and prints the arrival at the
registers and memory clock pins, at the gates' inputs, below the gates, the
buffers, and the three latest sinks with the cells above them. A missing or
empty table stops it with exit code 1.
"""

import csv
import statistics
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        raise SystemExit(f"tree trial: FAIL no table {path}")
    with open(path, encoding="utf-8") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"tree trial: FAIL empty table {path}")
    return rows


def spread(values):
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    tables = Path(sys.argv[1])
    cells = {row["cell"]: row for row in read(tables / "tree_cells.tsv")}
    sinks = [row for row in read(tables / "sinks.tsv") if row["kind"] != "other"]
    print("figure (ps, min / median / max, late derate included)")
    print(f"sinks {len(sinks)}: {spread([float(row['arrival_ps']) for row in sinks])}")
    gates = [row for row in cells.values() if row["kind"] == "gate"]
    outer = [float(row["in_arrival_ps"]) for row in gates if row["gates_above"] == "0"]
    inner = [float(row["in_arrival_ps"]) for row in gates if row["gates_above"] != "0"]
    print(f"gate inputs, {len(outer)} outer gates: {spread(outer)}")
    if inner:
        print(f"gate inputs, {len(inner)} gates behind a gate: {spread(inner)}")
    below = [float(row["arrival_ps"]) - float(cells[row["gate"]]["out_arrival_ps"])
             for row in sinks if row["gate"] in cells]
    print(f"below the nearest gate's output: {spread(below)}")
    ungated = [float(row["arrival_ps"]) for row in sinks if row["gate"] == "-"]
    print(f"ungated sinks {len(ungated)}: {spread(ungated)}")
    buffers = [row for row in cells.values() if row["kind"] == "buffer"]
    single = sum(1 for row in buffers if row["fanout"] == "1")
    levels = max(int(row["level"]) for row in cells.values())
    print(f"tree buffers {len(buffers)}, driving one pin {single}, levels {levels}")
    for row in sorted(sinks, key=lambda r: -float(r["arrival_ps"]))[:3]:
        print(f"latest {row['pin']} {row['arrival_ps']}")
        chain = []
        name = row["driver"]
        while name in cells:
            cell = cells[name]
            chain.append(f"    {name} {cell['master'].split('_ASAP7')[0]} at ({float(cell['x_um']):.1f}, "
                         f"{float(cell['y_um']):.1f}) in {cell['in_arrival_ps']} fanout {cell['fanout']}")
            name = cell["parent"]
        print("\n".join(reversed(chain)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
