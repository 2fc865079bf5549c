#!/usr/bin/env python3
"""Abstract pins and obstructions against the final layout"""

import argparse
import re
import sys
from pathlib import Path

CHECK = "views abstract"
SUPPLIES = {"VDD": "POWER", "VDD_TEL": "POWER", "VSS": "GROUND"}
SNAP = 0.0005
WIRING = re.compile(r"(?:^|\+ )(?:ROUTED|FIXED|COVER|NOSHIELD|NEW|RECT|POLYGON|SHIELD \S+) ([A-Za-z]\w*)")


def fail(message):
    print(f"{CHECK}: FAIL {message}", flush=True)
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing {path}")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > SNAP:
        return None
    return edge


def read_tech(path):
    grid = None
    routing = []
    layer = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer is not None and layer not in routing:
                routing.append(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if grid is None or not routing:
        fail(f"no MANUFACTURINGGRID or routing layer in {path}")
    return grid, routing


def rect_of(words, path, number, line):
    if words[1] == "MASK":
        words = words[:1] + words[3:]
    try:
        if len(words) != 6 or words[5] != ";":
            raise ValueError
        return tuple(float(word) for word in words[1:5])
    except ValueError:
        fail(f"cannot parse line {number} of {path}: {line.strip()}")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    obstructions = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if obstructions is not None:
                if words[0] == "END":
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                    obstructions.setdefault(layer, [])
                elif words[0] == "RECT" and layer is not None:
                    obstructions[layer].append(rect_of(words, path, number, line))
                else:
                    fail(f"cannot read line {number} of {path} in OBS: {line.strip()}")
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    rect = tuple(float(word) for word in words[-5:-1])
                except ValueError:
                    fail(f"cannot parse line {number} of {path}: {line.strip()}")
                pin["shapes"].append((layer, rect))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                obstructions = {}
                layer = None
    if size is None:
        fail(f"no SIZE in {path}")
    if obstructions is None:
        fail(f"no OBS section in {path}")
    return size, pins, obstructions


def read_def(path):
    units = None
    die = None
    pins = {}
    in_pins = False
    pin = None
    wiring = set()
    sections = set()
    section = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            # Collect the layers of the wiring
            if section is not None:
                text = line.strip()
                if text.startswith("NEW "):
                    wiring.add(text.split(None, 2)[1])
                elif text == f"END {section}":
                    sections.add(section)
                    section = None
                elif "+ " in text:
                    matches = list(WIRING.finditer(text))
                    if not matches and re.match(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text):
                        fail(f"cannot parse line {number} of {path}: {text}")
                    wiring.update(match.group(1) for match in matches)
                elif text.startswith("NEW"):
                    fail(f"cannot parse line {number} of {path}: {text}")
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins:
                if words[0] == "-":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "at": None}
                    pins[words[1]] = pin
                if pin is None:
                    continue
                text = " ".join(words)
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.search(r"\+ USE (\w+)", text)
                if match:
                    pin["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pin["shapes"].append((match.group(1), tuple(int(match.group(n)) for n in range(2, 6))))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    pin["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None or not pins:
        fail(f"no UNITS, DIEAREA or PINS in {path}")
    for name in ("SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"no complete {name} section in {path}")
    if not wiring:
        fail(f"no wiring in {path}")
    return units, die, pins, wiring


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_rect(shape, at, units, die):
    x, y, orient = at
    corners = [ORIENTS[orient](*shape[:2]), ORIENTS[orient](*shape[2:])]
    xs = sorted(x + cx for cx, _ in corners)
    ys = sorted(y + cy for _, cy in corners)
    return ((xs[0] - die[0]) / units, (ys[0] - die[1]) / units, (xs[1] - die[0]) / units, (ys[1] - die[1]) / units)


def open_area(rects, box):
    x0, y0, x1, y1 = box
    clipped = sorted((max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects)
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({x0, x1} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    area = 0
    spread = None
    active = []
    start = 0
    for left, right in zip(edges, edges[1:]):
        while start < len(clipped) and clipped[start][0] <= left:
            active.append(clipped[start])
            start += 1
        active = [rect for rect in active if rect[2] > left]
        gaps = []
        reach = y0
        for rect in sorted(active, key=lambda rect: rect[1]):
            if rect[1] > reach:
                gaps.append((reach, rect[1]))
            reach = max(reach, rect[3])
        if reach < y1:
            gaps.append((reach, y1))
        for bottom, top in gaps:
            area += (right - left) * (top - bottom)
            if spread is None:
                spread = [left, bottom, right, top]
            spread = [min(spread[0], left), min(spread[1], bottom), max(spread[2], right), max(spread[3], top)]
    return area, spread


def read_sites(path):
    sites = []
    radius = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"^bump: (\S+) M9 (-?[0-9.]+) (-?[0-9.]+)\s*$", line)
            if match:
                sites.append((match.group(1), float(match.group(2)), float(match.group(3))))
            match = re.match(r"^pdn: bump pads of radius ([0-9.]+) um", line)
            if match:
                radius = float(match.group(1))
    if not sites or radius is None:
        fail(f"no bump sites or pad radius in {path}")
    return sites, radius


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("bump_log")
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.bump_log, args.tech):
        need_file(path)

    # Read both views
    grid, routing = read_tech(args.tech)
    print(f"{CHECK}: reading {args.lef}", flush=True)
    (width, height), lef_pins, obstructions = read_lef(args.lef)
    print(f"{CHECK}: reading the pins and wiring of {args.def_file}", flush=True)
    units, die, def_pins, wiring = read_def(args.def_file)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    print(f"{CHECK}: abstract {width:g} x {height:g} um, layout {die_size[0]:g} x {die_size[1]:g} um, "
          f"{len(lef_pins)} and {len(def_pins)} pins", flush=True)
    problems = []
    if abs(width - die_size[0]) > SNAP or abs(height - die_size[1]) > SNAP:
        problems.append("the abstract's size differs from the die")

    # Compare the signal pins
    signals = {name for name, pin in def_pins.items() if name not in SUPPLIES}
    for name in sorted(signals - set(lef_pins)):
        problems.append(f"{name} is missing from the abstract")
    for name in sorted(set(lef_pins) - signals - set(SUPPLIES)):
        problems.append(f"{name} is in the abstract but not in the layout")
    edges = {}
    for name in sorted(signals & set(lef_pins)):
        layout = def_pins[name]
        abstract = lef_pins[name]
        if layout["at"] is None or len(layout["shapes"]) != 1:
            problems.append(f"{name} is not one placed shape in the layout")
            continue
        layer, shape = layout["shapes"][0]
        rect = def_rect(shape, layout["at"], units, die)
        expected = (layout["direction"], layer, edge_of(rect, *die_size))
        if len(abstract["shapes"]) != 1:
            problems.append(f"{name} has {len(abstract['shapes'])} shapes in the abstract")
            continue
        lef_layer, lef_rect = abstract["shapes"][0]
        found = (abstract["direction"], lef_layer, edge_of(lef_rect, width, height))
        if expected[2] is None:
            problems.append(f"{name} is not at an edge of the layout")
        elif found != expected:
            problems.append(f"{name} is {'/'.join(map(str, found))} in the abstract and "
                            f"{'/'.join(map(str, expected))} in the layout")
        elif any(abs(a - b) > SNAP for a, b in zip(lef_rect, rect)):
            problems.append(f"{name} lies at {lef_rect} in the abstract and {rect} in the layout")
        else:
            edges[(expected[2], layer)] = edges.get((expected[2], layer), 0) + 1
    for (edge, layer), count in sorted(edges.items()):
        print(f"{CHECK}: {count} pins match on the {edge} edge, {layer}", flush=True)

    # Find a supply pin at every bump site
    sites, radius = read_sites(args.bump_log)
    for net, use in SUPPLIES.items():
        pin = lef_pins.get(net)
        wanted = [(x, y) for site_net, x, y in sites if site_net == net]
        if pin is None:
            problems.append(f"supply pin {net} is missing from the abstract")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            problems.append(f"supply pin {net} is {pin['direction']} {pin['use']}, not INOUT {use}")
        shapes = [rect for layer, rect in pin["shapes"] if layer == "M9"]
        if len(shapes) != len(pin["shapes"]):
            problems.append(f"supply pin {net} has shapes off M9")
        covered = 0
        for x, y in wanted:
            if any(x0 <= x <= x1 and y0 <= y - radius + SNAP and y + radius - SNAP <= y1
                   for x0, y0, x1, y1 in shapes):
                covered += 1
            else:
                problems.append(f"no {net} pin on M9 under the pad at ({x:g}, {y:g})")
        if len(shapes) != len(wanted):
            problems.append(f"supply pin {net} has {len(shapes)} shapes for {len(wanted)} bump sites")
        print(f"{CHECK}: {net} pins at {covered} of {len(wanted)} bump sites", flush=True)

    # Cover the outline on every wired layer
    # Shapes grow and the outline shrinks by half a grid step, so that a gap of
    # up to one step between shapes or at the edge counts as covered.
    unknown = sorted(wiring - set(routing))
    if unknown:
        fail(f"wiring on {', '.join(unknown)}, which {args.tech} has no routing layer of")
    wired = [layer for layer in routing if layer in wiring]
    print(f"{CHECK}: wiring on {' '.join(wired)}, tolerance {grid:g} um (one manufacturing grid step)", flush=True)
    scale = 2 / grid
    outline = (0, 0, round(width * scale), round(height * scale))
    inner = (1, 1, outline[2] - 1, outline[3] - 1)
    outline_area = width * height
    for layer in wired:
        blocked = obstructions.get(layer, [])
        pin_shapes = [rect for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        shapes = [tuple(round(value * scale) for value in rect) for rect in blocked + pin_shapes]
        exact, spread = open_area(shapes, outline)
        grown = [(x0 - 1, y0 - 1, x1 + 1, y1 + 1) for x0, y0, x1, y1 in shapes]
        missed, _ = open_area(grown, inner)
        covered = 100 * (1 - exact / scale ** 2 / outline_area)
        print(f"{CHECK}: {layer} covered {covered:.3f}% ({counted(len(blocked), 'OBS rectangle')}, "
              f"{counted(len(pin_shapes), 'pin shape')})", flush=True)
        if missed:
            corners = ", ".join(f"{value / scale:g}" for value in spread)
            problems.append(f"{layer} leaves {exact / scale ** 2:.6g} um2 of the outline open, within ({corners}) um")

    for problem in problems[:20]:
        print(f"{CHECK}: ERROR {problem}", flush=True)
    if problems:
        fail(f"{len(problems)} differences between the abstract and the layout")
    print(f"{CHECK}: PASS {len(signals)} signal pins match the layout, supply pins at {len(sites)} bump sites, "
          f"outline obstructed on {len(wired)} wired layers", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
