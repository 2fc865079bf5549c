#!/usr/bin/env python3
"""Small block with its abstract, DEF and grid log"""

import argparse
from pathlib import Path

UNITS = 1000
WIDTH, HEIGHT = 10800, 5400
PAD_RADIUS = 1.0
LAYERS = [f"M{index}" for index in range(1, 10)]

# Bump site and M9 strap piece of each supply
SUPPLIES = [("VDD", "POWER", 2700), ("VSS", "GROUND", 5400), ("VDD_TEL", "POWER", 8100)]
BUMP_Y = 2700
STRAP = (-800, -1250, 800, 1250)

# Signal pins: name, direction, layer, shape around the origin, origin
SIGNALS = [
    ("in_data", "INPUT", "M4", (-120, -12, 120, 12), (120, 2700)),
    ("out_data", "OUTPUT", "M5", (-12, -120, 12, 120), (5400, 5280)),
]

# Wiring of each signal net and of the grid
NET_WIRES = {
    "in_data": ["M4 ( 120 2700 ) ( 1200 * )", "M3 ( 1200 2700 ) ( * 3240 )", "M2 ( 1200 3240 ) ( 2160 * )",
                "M1 ( 2160 3240 ) ( * 3510 )"],
    "out_data": ["M5 ( 5400 5280 ) ( * 4320 )", "M6 ( 5400 4320 ) ( 6480 * )", "M7 ( 6480 4320 ) ( * 3780 )"],
}
GRID_WIRES = {
    "VDD": ["M8 1600 + SHAPE STRIPE ( 0 1620 ) ( 10800 1620 )", "M9 1600 + SHAPE STRIPE ( 2700 0 ) ( 2700 5400 )"],
    "VSS": ["M8 1600 + SHAPE STRIPE ( 0 3780 ) ( 10800 3780 )", "M9 1600 + SHAPE STRIPE ( 5400 0 ) ( 5400 5400 )"],
    "VDD_TEL": ["M9 1600 + SHAPE STRIPE ( 8100 0 ) ( 8100 5400 )"],
}


def um(value):
    return f"{value / UNITS:g}"


def lef_rect(shape, origin):
    x0, y0, x1, y1 = shape
    return f"RECT  {um(origin[0] + x0)} {um(origin[1] + y0)} {um(origin[0] + x1)} {um(origin[1] + y1)} ;"


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"    DATABASE MICRONS {UNITS} ;",
             "END UNITS", "", "MACRO kamakura_tsu", "  FOREIGN kamakura_tsu 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;"]
    for name, direction, layer, shape, origin in SIGNALS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        {lef_rect(shape, origin)}", "    END", f"  END {name}"]
    for name, use, x in SUPPLIES:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        {lef_rect(STRAP, (x, BUMP_Y))}", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in LAYERS:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {um(WIDTH)} {um(HEIGHT)} ;"]
    lines += ["  END", "END kamakura_tsu", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN kamakura_tsu ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             f"PINS {len(SIGNALS) + len(SUPPLIES)} ;"]
    for name, direction, layer, shape, origin in SIGNALS:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( {shape[0]} {shape[1]} ) ( {shape[2]} {shape[3]} )",
                  f"        + FIXED ( {origin[0]} {origin[1]} ) N ;"]
    for name, use, x in SUPPLIES:
        lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT",
                  f"        + LAYER M9 ( {STRAP[0]} {STRAP[1]} ) ( {STRAP[2]} {STRAP[3]} )",
                  f"        + FIXED ( {x} {BUMP_Y} ) N ;"]
    lines += ["END PINS", f"SPECIALNETS {len(GRID_WIRES)} ;"]
    for name, wires in GRID_WIRES.items():
        lines += [f"    - {name} ( PIN {name} ) + USE {'GROUND' if name == 'VSS' else 'POWER'}",
                  f"      + ROUTED {wires[0]}"] + [f"      NEW {wire}" for wire in wires[1:]]
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", f"NETS {len(NET_WIRES)} ;"]
    for name, wires in NET_WIRES.items():
        lines += [f"    - {name} ( PIN {name} ) + USE SIGNAL", f"      + ROUTED {wires[0]}"]
        lines += [f"      NEW {wire}" for wire in wires[1:]]
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_log(path):
    lines = [f"pdn: bump pads of radius {PAD_RADIUS} um"]
    lines += [f"bump: {name} M9 {um(x)} {um(BUMP_Y)}" for name, _, x in SUPPLIES]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / "small.lef")
    write_def(out / "small.def")
    write_log(out / "small_pdn.log")
    print(f"views small: wrote small.lef, small.def and small_pdn.log in {out}")


if __name__ == "__main__":
    main()
