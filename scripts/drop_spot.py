#!/usr/bin/env python3
"""Static drop at one spot of a rail, with the power and the grid around it.

Usage: drop_spot.py RUN [--net VDD] [--at X Y] [--box W H] [--window W H] [--bin UM]

RUN is the folder of a sign-off run that ran the power and ir checks. The
script reads the run's drop of each M1 pin (ir/NET.voltage.csv), its supply
(ir/NET.log), the current of each resistor of the grid (ir/NET.current.csv),
the power of each instance (power/instances.tsv) and the places of the cells
(layout/final.def). It prints the worst point, a map of the largest drop in
bins around the spot (the worst point unless --at is given), the power and
the cells in a box there by class, and the current that the vias of each
layer carry down inside the window. A missing file, section or column stops it
with exit code 1.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(text):
    print(f"drop spot: FAIL {text}")
    raise SystemExit(1)


def cell_class(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("PHY_EDGE", "TAP_")):
        return "physical"
    if master.startswith("tsu_ram"):
        return "memory"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf_", "ctree_")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if name.startswith(("rebuffer", "remap", "split", "wire", "max_cap", "max_length", "load_slew")):
        return "repair buffer"
    return "logic"


def read_def(path):
    units = None
    places = {}
    in_components = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                 int(match.group(4)))
    if units is None or not places:
        fail(f"no units or no placed components in {path}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--at", nargs=2, type=float)
    parser.add_argument("--box", nargs=2, type=float, default=[28.0, 45.0])
    parser.add_argument("--window", nargs=2, type=float, default=[60.0, 50.0])
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--nominal", type=float, default=0.7, help="supply that a ground net's drop is a share of")
    args = parser.parse_args()
    run = Path(args.run)
    paths = {key: run / rel for key, rel in {
        "voltage": f"ir/{args.net}.voltage.csv", "current": f"ir/{args.net}.current.csv",
        "log": f"ir/{args.net}.log", "power": "power/instances.tsv", "def": "layout/final.def"}.items()}
    for path in paths.values():
        if not path.is_file():
            fail(f"no {path}")

    supply = None
    for line in open(paths["log"], encoding="utf-8"):
        match = re.match(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", line)
        if match:
            supply = float(match.group(1))
    if supply is None:
        fail(f"no supply voltage in {paths['log']}")

    pins = []
    with open(paths["voltage"], encoding="utf-8") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                fail(f"cannot read {paths['voltage']} line {reader.line_num}")
    if not pins:
        fail(f"no pins in {paths['voltage']}")
    # A supply net's pins fall below its supply, a ground net's rise above 0 V
    drop_of = (lambda volts: supply - volts) if supply > 0 else (lambda volts: volts - supply)
    share = supply if supply > 0 else args.nominal
    worst = max(pins, key=lambda pin: drop_of(pin[3]))
    print(f"drop spot: {args.net} at {supply:.3f} V, worst {1000 * drop_of(worst[3]):.2f} mV "
          f"({100 * drop_of(worst[3]) / share:.2f}%) at ({worst[1]:.1f}, {worst[2]:.1f}) um, pin of "
          f"{worst[0].replace(chr(92), '')}")
    cx, cy = (args.at if args.at else (worst[1], worst[2]))

    # Map of the largest drop in bins around the spot
    half_w, half_h = args.window[0] / 2, args.window[1] / 2
    bins = defaultdict(float)
    for _, x, y, volts in pins:
        if abs(x - cx) <= half_w and abs(y - cy) <= half_h:
            key = (int((x - cx + half_w) // args.bin), int((y - cy + half_h) // args.bin))
            bins[key] = max(bins[key], 1000 * drop_of(volts))
    columns = int(args.window[0] // args.bin) + 1
    rows = int(args.window[1] // args.bin) + 1
    print(f"largest drop (mV) in {args.bin:.0f} um bins around ({cx:.1f}, {cy:.1f}) um, north up")
    print("      x " + " ".join(f"{cx - half_w + (i + 0.5) * args.bin:6.0f}" for i in range(columns)))
    for j in reversed(range(rows)):
        cells = " ".join(f"{bins[(i, j)]:6.2f}" if (i, j) in bins else "     -" for i in range(columns))
        print(f"y {cy - half_h + (j + 0.5) * args.bin:5.0f} {cells}")

    # Power and cells in the box, by class
    places = read_def(paths["def"])
    power = defaultdict(float)
    count = defaultdict(int)
    with open(paths["power"], encoding="utf-8") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{paths['power']} lacks the instance, cell or total_w column")
        missing = 0
        for row in reader:
            place = places.get(row["instance"])
            if place is None:
                missing += 1
                continue
            _, x, y = place
            if abs(x - cx) <= args.box[0] / 2 and abs(y - cy) <= args.box[1] / 2:
                kind = cell_class(row["instance"], row["cell"])
                power[kind] += float(row["total_w"])
                count[kind] += 1
    if missing:
        fail(f"{missing} instances of {paths['power']} have no place in {paths['def']}")
    total = sum(power.values())
    print(f"power in the box of {args.box[0]:.0f} x {args.box[1]:.0f} um: {1000 * total:.3f} mW")
    for kind in sorted(power, key=lambda k: -power[k]):
        print(f"  {kind:14s} {count[kind]:6d} cells {1000 * power[kind]:8.3f} mW")

    # Current down the vias inside the window, by layer pair
    via_current = defaultdict(float)
    via_count = defaultdict(int)
    with open(paths["current"], encoding="utf-8") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 7:
            fail(f"{paths['current']} has no header of seven columns")
        for row in reader:
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                    float(row[5]), abs(float(row[6]))
            except (IndexError, ValueError):
                fail(f"cannot read {paths['current']} line {reader.line_num}")
            if layer0 == layer1 or abs(x0 - cx) > half_w or abs(y0 - cy) > half_h:
                continue
            pair = "-".join(sorted([layer0, layer1]))
            via_current[pair] += amps
            via_count[pair] += 1
    print(f"via current inside the window of {args.window[0]:.0f} x {args.window[1]:.0f} um")
    for pair in sorted(via_current):
        print(f"  {pair:8s} {via_count[pair]:7d} cuts {1000 * via_current[pair]:8.3f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
