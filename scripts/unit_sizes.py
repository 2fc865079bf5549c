#!/usr/bin/env python3
"""Cells, flops and clock gating of each unit in the synthesized netlist.

Usage: unit_sizes.py NETLIST LEF... [--rst FILE] [--part NAME=PREFIX]...

Synthesis flattens the design. Registers, clamps and the telemetry domain keep
their module paths, but most logic gets flat names. A flat cell is given to the
unit that reaches it first through the netlist, the unit with the most
neighbours winning a tie, and nets with more than 32 loads (clocks, resets,
enables) are not followed. The cell counts of each unit are therefore an
estimate. Flop and clock-gate counts come from names and are exact.

--part counts the cells under an instance path (such as
"Window delay line=u_realign.u_window_delay") in a row of their own, ahead of
the unit that holds them.

Bad input, seen to fail: a netlist in which no cell carries a unit's name
(make unit-sizes-case, tests/cases/unit_sizes_unnamed.v).
"""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, lef_macros, need_file, read_netlist  # noqa: E402

CHECK = "unit sizes"
UNITS = [
    ("Ingress", ("u_ingress",)),
    ("Beat buffer", ("u_beat_buffer",)),
    ("Parser and checksum", ("u_parser", "u_csum")),
    ("Realigner and egress", ("u_realign", "u_egress")),
    ("Statistics pipe", ("u_stat_pipe",)),
    ("APB, registers, resets and power control", ("u_apb_bridge", "u_regs", "u_apb_reset", "u_core_reset",
                                                  "u_power_ctrl")),
    ("Telemetry extractor (u_tel)", ("u_tel",)),
    ("Record port and clamps", ("u_rec_port", "u_clamp")),
]
FANOUT_LIMIT = 32


def unit_of(name, units):
    name = name.lstrip("\\")
    for unit, prefixes in units:
        for prefix in prefixes:
            if name == prefix or name.startswith((prefix + ".", prefix + "/", prefix + "_", prefix + "[")):
                return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    parser.add_argument("--part", action="append", default=[], metavar="NAME=PREFIX",
                        help="count the cells under an instance path in a row of their own")
    args = parser.parse_args()

    # Put each part ahead of the units, so that its prefix wins
    units = []
    for part in args.part:
        name, _, prefix = part.partition("=")
        if not name or not prefix:
            fail(CHECK, f"--part {part} is not NAME=PREFIX")
        units.append((name, (prefix,)))
    units += UNITS

    need_file(CHECK, args.netlist)
    for lef in args.lefs:
        need_file(CHECK, lef)
    macros = lef_macros(args.lefs)
    print(f"{CHECK}: reading {args.netlist}", flush=True)
    try:
        netlist = read_netlist(args.netlist, {name: macro["outputs"] for name, macro in macros.items()})
    except CheckError as error:
        fail(CHECK, str(error))

    # Name the units of named cells
    owner = {}
    for instance, (cell_type, _) in netlist.cells.items():
        if (macros.get(cell_type, {}).get("class") or "").startswith("BLOCK"):
            continue
        unit = unit_of(instance, units)
        if unit:
            owner[instance] = unit
    if not owner:
        fail(CHECK, "no cell carries the name of a unit")
    named = len(owner)

    # Give each clock gate the unit of the registers it clocks
    for instance, (cell_type, pins) in netlist.cells.items():
        if instance in owner or not cell_type.startswith("ICG"):
            continue
        clocked = collections.Counter(owner.get(load) for net in pins.get("GCLK", []) for load, _ in netlist.loads.get(net, []))
        clocked.pop(None, None)
        if clocked:
            owner[instance] = clocked.most_common(1)[0][0]

    # Link every cell to its neighbours over nets of modest fanout
    neighbours = collections.defaultdict(set)
    for net, loads in netlist.loads.items():
        if len(loads) > FANOUT_LIMIT:
            continue
        driver = netlist.drivers.get(net, (None, None))[0]
        members = {load for load, _ in loads}
        if driver:
            members.add(driver)
        for member in members:
            neighbours[member].update(members - {member})

    # Grow the units outwards, one ring of cells at a time
    frontier = set(owner)
    rounds = 0
    while frontier:
        rounds += 1
        claims = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for neighbour in neighbours[instance]:
                if neighbour not in owner and neighbour in netlist.cells:
                    claims[neighbour][owner[instance]] += 1
        frontier = set()
        for instance, votes in claims.items():
            owner[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.add(instance)
    print(f"{CHECK}: {named} cells named by unit, the rest given by connection in {rounds} rounds", flush=True)

    # Count by unit
    counts = {unit: collections.Counter() for unit, _ in units}
    left = collections.Counter()
    for instance, (cell_type, pins) in netlist.cells.items():
        macro = macros.get(cell_type)
        if macro is None:
            fail(CHECK, f"cell type {cell_type} of {instance} is in no LEF")
        if (macro["class"] or "").startswith("BLOCK"):
            row = counts[owner[instance]] if instance in owner else left
            row["memories"] += 1
            continue
        row = counts[owner[instance]] if instance in owner else left
        row["cells"] += 1
        row["area"] += macro["size"][0] * macro["size"][1]
        if cell_type.startswith(("DFF", "SDF")):
            row["flops"] += 1
            clock = pins.get("CLK", [None])[0]
            driver = netlist.drivers.get(clock, (None, None))[0]
            if driver and netlist.cells[driver][0].startswith("ICG"):
                row["gated"] += 1
        elif cell_type.startswith("ICG"):
            row["gates"] += 1

    total = collections.Counter()
    for row in list(counts.values()) + [left]:
        total.update(row)
    if total["cells"] == 0 or total["flops"] == 0:
        fail(CHECK, "the netlist holds no standard cells or no flops")

    lines = []
    header = ("Unit", "Cells", "Share", "Flops", "Clock-gated flops", "Clock gates", "Cell area (um2)", "Memories")
    rows = [(unit, counts[unit]) for unit, _ in units] + [("Not reached by connection", left), ("Total", total)]
    print(f"{CHECK}: " + " | ".join(header), flush=True)
    for unit, row in rows:
        gated = f"{row['gated']} ({100.0 * row['gated'] / row['flops']:.1f}%)" if row["flops"] else "0"
        values = (unit, str(row["cells"]), f"{100.0 * row['cells'] / total['cells']:.1f}%", str(row["flops"]), gated,
                  str(row["gates"]), f"{row['area']:.1f}", str(row["memories"]))
        lines.append(values)
        print(f"{CHECK}: " + " | ".join(values), flush=True)

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(".. Written by scripts/unit_sizes.py from the synthesized netlist\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for values in [header] + lines:
                handle.write(f"   * - {values[0]}\n")
                for value in values[1:]:
                    handle.write(f"     - {value}\n")
        print(f"{CHECK}: table written to {args.rst}", flush=True)
    gated_share = 100.0 * total["gated"] / total["flops"]
    print(f"{CHECK}: PASS {total['cells']} cells, {total['flops']} flops, {gated_share:.2f}% of flops clock-gated, "
          f"{left['cells']} cells not reached")


if __name__ == "__main__":
    main()
