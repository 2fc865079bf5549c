#!/usr/bin/env python3
"""Frozen outline one row taller"""

import argparse
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "scripts"))
from check_outline import frozen_outline  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", default=root / "tests/cases/outline_square.def")
    parser.add_argument("--out", default=root / "tests/cases/outline_tall.def")
    args = parser.parse_args()

    lines = Path(args.template).read_text().splitlines()
    units = None
    rows = []
    for line in lines:
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            rows.append(words)
    if units is None or len(rows) < 2:
        sys.exit(f"outline tall: no UNITS or fewer than two rows in {args.template}")

    # Take the site, step and row height from the template's rows
    site = rows[0][2]
    step = int(rows[0][11])
    row_height = int(rows[1][4]) - int(rows[0][4])
    print(f"outline tall: site {site}, step {step}, rows {row_height / units:.3f} um apart")

    # Grow the frozen die and core by one row
    (width, height), core = frozen_outline(root / "flow/config.mk", root / "flow/floorplan.tcl", 2.0)
    die = (round(width * units), round(height * units) + row_height)
    x0, y0, x1, y1 = (round(value * units) for value in core)
    y1 += row_height
    row_count = (y1 - y0) // row_height
    sites = (x1 - x0) // step
    print(f"outline tall: die {die[0] / units:.3f} x {die[1] / units:.3f} um, {row_count} rows of {sites} sites")

    # Write the header, the new outline and the template's components
    text = []
    for line in lines:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            text.append(f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;")
            for index in range(row_count):
                orient = "FS" if index % 2 else "N"
                text.append(f"ROW ROW_{index} {site} {x0} {y0 + index * row_height} {orient} "
                            f"DO {sites} BY 1 STEP {step} 0 ;")
        elif words[:1] != ["ROW"]:
            text.append(line)
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"outline tall: wrote {args.out}")


if __name__ == "__main__":
    main()
