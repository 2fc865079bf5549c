#!/usr/bin/env python3
"""Outline and utilization of a placed or final DEF"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, lef_macros, need_file  # noqa: E402

CHECK = "outline"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Tolerances, derived in tests/README.rst
UTILIZATION_ABOVE = 0.5
ASPECT_RELATIVE = 0.005

# Utilization of the frozen outline
FREEZE_UTILIZATION = 48.0
RECORD_LAYOUT = "R23"
RECORD_UTILIZATION = 48.33


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    try:
                        x, y = int(words[3]), int(words[4])
                        count_x, count_y = int(words[7]), int(words[9])
                        step_x = int(words[11])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}: cannot parse row {line.strip()}") from None
                    rows.append((words[1], x, y, count_x, count_y, step_x))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = "ended"
                break
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise CheckError(f"{path}: cannot parse component {' '.join(statement)}")
                placed = "PLACED" in statement or "FIXED" in statement
                components.append((statement[1], statement[2], placed))
                statement = []
    if units is None or die is None or not rows or not components:
        raise CheckError(f"{path}: missing UNITS, DIEAREA, ROW or COMPONENTS")
    if section != "ended" or len(components) != declared:
        raise CheckError(f"{path}: {len(components)} of {declared} components read before END COMPONENTS")
    return units, die, rows, components


def setting(path, pattern, what):
    for line in Path(path).read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            return float(match.group(1))
    raise CheckError(f"{path}: no {what}")


def frozen_outline(config, floorplan, aspect):
    core_height = setting(config, r"^\s*export\s+KTSU_CORE_HEIGHT\s*\??=\s*([0-9.]+)\s*$", "KTSU_CORE_HEIGHT")
    margin = setting(floorplan, r"^\s*set\s+margin\s+([0-9.]+)\s*$", "set margin")
    die_height = core_height + 2 * margin
    die_width = aspect * die_height
    return (die_width, die_height), (margin, margin, die_width - margin, die_height - margin)


def microns(values, units):
    return " ".join(f"{value / units:.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--aspect", type=float, default=2.0)
    args = parser.parse_args()

    for path in [args.def_file, args.config, args.floorplan] + args.lefs:
        need_file(CHECK, path)

    # Derive the frozen outline
    print(f"{CHECK}: reading the frozen outline from {args.config} and {args.floorplan}", flush=True)
    try:
        (frozen_width, frozen_height), frozen_core = frozen_outline(args.config, args.floorplan, args.aspect)
    except CheckError as error:
        fail(CHECK, str(error))
    print(f"{CHECK}: frozen die {frozen_width:.3f} x {frozen_height:.3f} um "
          f"({frozen_width * frozen_height:.1f} um2), core {' '.join(f'{value:.3f}' for value in frozen_core)}",
          flush=True)

    print(f"{CHECK}: reading {len(args.lefs)} LEF files", flush=True)
    macros = lef_macros(args.lefs)
    print(f"{CHECK}: reading {args.def_file}", flush=True)
    try:
        units, die, rows, components = read_def(args.def_file)
    except CheckError as error:
        fail(CHECK, str(error))
    except (IndexError, ValueError) as error:
        fail(CHECK, f"{args.def_file}: cannot parse the header or COMPONENTS line ({error})")

    # Find the site size
    site_height = None
    for name, macro in macros.items():
        if macro["class"] == "CORE" and macro["size"]:
            site_height = round(macro["size"][1] * units)
            break
    if site_height is None:
        fail(CHECK, "no CORE cell in the LEF files")

    # Take the row pitch from the DEF
    row_ys = sorted({row[2] for row in rows})
    row_pitch = min((upper - lower for lower, upper in zip(row_ys, row_ys[1:])), default=site_height)

    # Core is the bounding box of the rows
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows), max(row[2] + row[4] * site_height for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    print(f"{CHECK}: die {die_width / units:.3f} x {die_height / units:.3f} um "
          f"({die_width * die_height / units ** 2:.1f} um2), rows {row_pitch / units:.3f} um apart", flush=True)
    print(f"{CHECK}: core {microns(core, units)} ({core_area:.1f} um2)", flush=True)

    # Sum cell and memory areas
    cell_area = 0.0
    memory_area = 0.0
    physical_area = 0.0
    counts = {"cells": 0, "memories": 0, "physical": 0, "unplaced": 0}
    for name, cell_type, placed in components:
        if cell_type not in macros or macros[cell_type]["size"] is None:
            fail(CHECK, f"cell type {cell_type} of {name} is in no LEF file")
        width, height = macros[cell_type]["size"]
        if not placed:
            counts["unplaced"] += 1
        if cell_type.startswith(PHYSICAL):
            physical_area += width * height
            counts["physical"] += 1
        elif macros[cell_type]["class"].startswith("BLOCK"):
            memory_area += width * height
            counts["memories"] += 1
        else:
            cell_area += width * height
            counts["cells"] += 1
    if counts["unplaced"]:
        fail(CHECK, f"{counts['unplaced']} components are not placed")

    utilization = 100.0 * (cell_area + memory_area) / core_area
    with_taps = 100.0 * (cell_area + memory_area + physical_area) / core_area
    aspect = die_width / die_height
    limit = FREEZE_UTILIZATION + UTILIZATION_ABOVE

    print(f"{CHECK}: {counts['cells']} cells {cell_area:.1f} um2, {counts['memories']} memories "
          f"{memory_area:.1f} um2, {counts['physical']} taps, fill and decaps {physical_area:.1f} um2")
    print(f"{CHECK}: utilization {utilization:.2f}% (with taps {with_taps:.2f}%), at most {limit:.1f}%")
    print(f"{CHECK}: frozen from {FREEZE_UTILIZATION:.0f}% utilization at RTL freeze, record {RECORD_UTILIZATION:.2f}% "
          f"(layout {RECORD_LAYOUT}), this layout {utilization - RECORD_UTILIZATION:+.2f} points on the record")
    print(f"{CHECK}: aspect ratio {aspect:.4f}, target {args.aspect:.1f} within {100 * ASPECT_RELATIVE:.1f}%")

    # Hold die and core to the frozen outline
    # Both are compared in DEF units, because the outline no longer moves with the cell area.
    failures = []
    frozen_die = (round(frozen_width * units), round(frozen_height * units))
    if (die_width, die_height) != frozen_die:
        rows_over = (die_height - frozen_die[1]) / row_pitch
        row_word = "row" if abs(rows_over) == 1 else "rows"
        failures.append(f"die {die_width / units:.3f} x {die_height / units:.3f} um is not the frozen "
                        f"{frozen_width:.3f} x {frozen_height:.3f} um (height {rows_over:+g} {row_word} of "
                        f"{row_pitch / units:.3f} um)")
    frozen_box = tuple(round(value * units) for value in frozen_core)
    if tuple(core) != frozen_box:
        failures.append(f"core {microns(core, units)} is not the frozen {microns(frozen_box, units)}")
    if utilization > limit:
        failures.append(f"utilization {utilization:.2f}% is over {limit:.1f}%")
    if abs(aspect / args.aspect - 1.0) > ASPECT_RELATIVE:
        failures.append(f"aspect ratio {aspect:.4f} is out of tolerance")
    if failures:
        fail(CHECK, ", ".join(failures))
    print(f"{CHECK}: PASS die and core as frozen, utilization {utilization:.2f}% "
          f"(record {RECORD_UTILIZATION:.2f}% on {RECORD_LAYOUT}), aspect ratio {aspect:.4f}")


if __name__ == "__main__":
    main()
