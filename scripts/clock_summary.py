#!/usr/bin/env python3
"""Clock tree breakdown by part, gate group, level, layer and power."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, need_file  # noqa: E402
from power_breakdown import read_power  # noqa: E402

CHECK = "clock breakdown"
CELL_COLUMNS = ["cell", "master", "kind", "x_um", "y_um", "level", "parent", "gates_above", "in_net", "out_net",
                "in_arrival_ps", "in_slew_ps", "out_arrival_ps", "out_slew_ps", "fanout", "load_ff", "wire_ff"]
SINK_COLUMNS = ["pin", "master", "kind", "x_um", "y_um", "level", "driver", "gate", "arrival_ps", "slew_ps", "edge"]
NUMBERS = {"x_um", "y_um", "in_arrival_ps", "in_slew_ps", "out_arrival_ps", "out_slew_ps", "load_ff", "wire_ff",
           "arrival_ps", "slew_ps"}
INTEGERS = {"level", "gates_above", "fanout"}
PARTS = ["above the gates", "the gates", "between gates", "below the gates"]


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(columns):
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            row = dict(zip(columns, words))
            try:
                for key in columns:
                    if key in INTEGERS:
                        row[key] = int(row[key])
                    elif key in NUMBERS and row[key] != "NA":
                        row[key] = float(row[key])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def def_wires(path, wanted):
    """Length by layer (um) and via count of each wanted net in the DEF's NETS section."""
    unescape = lambda name: name.replace("\\", "")
    wanted = {unescape(name) for name in wanted}
    found = {}
    units = None
    in_nets = False
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not statement and not text.startswith("- "):
                raise CheckError(f"{path}:{number}: cannot parse {text[:80]!r}")
            statement.append(text)
            if not text.endswith(";"):
                continue
            tokens = " ".join(statement).split()
            statement = []
            name = unescape(tokens[1])
            if name in wanted:
                found[name] = route_length(tokens, units, path, name)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_nets:
        raise CheckError(f"{path}: no NETS section")
    missing = sorted(wanted - set(found))
    if missing:
        raise CheckError(f"{path}: {len(missing)} clock nets are not in the NETS section, such as {missing[0]}")
    unrouted = sorted(name for name, (lengths, vias) in found.items() if not lengths and not vias)
    if unrouted:
        raise CheckError(f"{path}: {len(unrouted)} clock nets have no routing, such as {unrouted[0]}")
    return found


def route_length(tokens, units, path, name):
    lengths = collections.Counter()
    vias = collections.Counter()
    index = 2
    routing = False
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            keyword = tokens[index + 1]
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routing:
                layer, last = tokens[index], None
                index += 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, last = tokens[index + 1], None
            index += 2
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise CheckError(f"{path}: net {name}: cannot parse a RECT")
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise CheckError(f"{path}: net {name}: cannot parse point {' '.join(values)}")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = close + 1
        elif re.fullmatch(r"VIA\w*|\w+_VIA\w*|via\w*", token):
            vias[token] += 1
            index += 1
        else:
            raise CheckError(f"{path}: net {name}: cannot parse {token!r}")
    return lengths, vias


def spread(values):
    values = sorted(values)
    return values[0], statistics.median(values), values[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-flops", type=int, default=64)
    parser.add_argument("--latest", type=int, default=10)
    parser.add_argument("--no-derate", action="store_true", help="the tables were timed without the derates")
    args = parser.parse_args()
    tables = Path(args.tables)
    for path in [tables / "tree_cells.tsv", tables / "sinks.tsv", args.power, args.def_path]:
        need_file(CHECK, str(path))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        print(f"{CHECK}: reading {tables}", flush=True)
        cells = {row["cell"]: row for row in read_table(tables / "tree_cells.tsv", CELL_COLUMNS)}
        sinks = read_table(tables / "sinks.tsv", SINK_COLUMNS)
        print(f"{CHECK}: reading {args.power}", flush=True)
        power = read_power(args.power)
        nets = [row["out_net"] for row in cells.values()]
        print(f"{CHECK}: reading {len(nets)} clock nets of {args.def_path}", flush=True)
        wires = def_wires(args.def_path, nets)
    except CheckError as error:
        fail(CHECK, str(error))

    if "port" not in cells:
        fail(CHECK, "the tree table has no port row")
    for name, row in cells.items():
        if row["parent"] not in cells and name != "port":
            fail(CHECK, f"{name} hangs from {row['parent']}, which is not in the tree table")
    net_length = {net.replace("\\", ""): sum(lengths.values()) for net, (lengths, vias) in wires.items()}
    for row in cells.values():
        row["wire_um"] = net_length[row["out_net"].replace("\\", "")]
    tree = [row for row in cells.values() if row["kind"] != "port"]
    missing = [row["cell"] for row in tree if row["cell"] not in power]
    if missing:
        fail(CHECK, f"{len(missing)} of {len(tree)} tree cells have no row in the power table, such as {missing[0]}")
    others = [row for row in sinks if row["kind"] == "other"]
    timed = [row for row in sinks if row["kind"] != "other"]
    untimed = [row["pin"] for row in timed if row["arrival_ps"] == "NA"]
    if untimed:
        fail(CHECK, f"{len(untimed)} sinks have no arrival, such as {untimed[0]}")

    # Mark buffers below a gate that still feed a gate
    feeds_gate = set()
    for row in cells.values():
        if row["kind"] == "gate":
            parent = row["parent"]
            while parent != "port" and cells[parent]["kind"] != "gate":
                feeds_gate.add(parent)
                parent = cells[parent]["parent"]

    def part_of(row):
        if row["kind"] == "port":
            return "above the gates"
        if row["kind"] == "gate":
            return "the gates"
        if row["gates_above"] == 0:
            return "above the gates"
        return "between gates" if row["cell"] in feeds_gate else "below the gates"

    # Split each sink's arrival at its nearest gate's output
    # The part above runs from the pin to the gate's output, so it holds the
    # gate and any gate higher up, such as the telemetry domain's entry gate.
    def chain(driver):
        stages = []
        while driver != "port":
            stages.append(cells[driver])
            driver = cells[driver]["parent"]
        return stages[::-1]

    split_rows = []
    for sink in timed:
        stages = chain(sink["driver"])
        gate = sink["gate"]
        above = {"cells": 0.0, "wires": 0.0, "gate": 0.0, "single": 0, "single_ps": 0.0}
        below = {"cells": 0.0, "wires": 0.0}
        previous = 0.0
        part = above
        for stage in stages:
            part["wires"] += stage["in_arrival_ps"] - previous
            delay = stage["out_arrival_ps"] - stage["in_arrival_ps"]
            if stage["cell"] == gate:
                above["gate"] += delay
                part = below
            else:
                part["cells"] += delay
                if part is above and stage["fanout"] == 1 and stage["kind"] != "gate":
                    above["single"] += 1
                    above["single_ps"] += delay
            previous = stage["out_arrival_ps"]
        part["wires"] += sink["arrival_ps"] - previous
        gate_row = cells.get(gate)
        gate_out = gate_row["out_arrival_ps"] if gate_row else None
        split_rows.append({
            "sink": sink, "gated": gate != "-",
            "above": gate_out if gate_row else sink["arrival_ps"],
            "below": sink["arrival_ps"] - gate_out if gate_row else 0.0,
            "levels_above": gate_row["level"] if gate_row else sink["level"],
            "levels_below": sink["level"] - gate_row["level"] if gate_row else 0,
            "above_parts": above, "below_parts": below,
        })
    with open(out / "sink_parts.tsv", "w") as handle:
        handle.write("pin\tkind\tgate\tarrival_ps\tabove_ps\tbelow_ps\tlevels_above\tlevels_below\n")
        for row in split_rows:
            sink = row["sink"]
            handle.write(f"{sink['pin']}\t{sink['kind']}\t{sink['gate']}\t{sink['arrival_ps']:.2f}\t{row['above']:.2f}\t"
                         f"{row['below']:.2f}\t{row['levels_above']}\t{row['levels_below']}\n")

    # Insertion delay by part
    gated = [row for row in split_rows if row["gated"]]
    ungated = [row for row in split_rows if not row["gated"]]
    derate = "without the derates" if args.no_derate else "late derate included"
    print(f"\ninsertion delay of {len(timed)} sinks at the slow corner, {derate} (ps)")
    print(f"{'part':44s} {'sinks':>6s} {'min':>7s} {'median':>7s} {'max':>7s}")
    lines = [
        ("all sinks, whole", timed, lambda row: row["arrival_ps"]),
        ("memory clock pins, whole", [s for s in timed if s["kind"] == "memory"], lambda row: row["arrival_ps"]),
        ("gated, above (pin to gate output)", gated, lambda row: row["above"]),
        ("gated, of which the gate itself", gated, lambda row: row["above_parts"]["gate"]),
        ("gated, below (gate output to sink)", gated, lambda row: row["below"]),
        ("gated, whole", gated, lambda row: row["sink"]["arrival_ps"]),
        ("ungated, whole", ungated, lambda row: row["sink"]["arrival_ps"]),
    ]
    for label, rows, value in lines:
        if rows:
            low, middle, high = spread(value(row) for row in rows)
            print(f"{label:44s} {len(rows):6d} {low:7.1f} {middle:7.1f} {high:7.1f}")

    print(f"\nwhere the delay goes, median over the sinks (ps)")
    print(f"{'sinks':10s} {'wire above':>10s} {'cells above':>11s} {'gate':>6s} {'wire below':>10s} "
          f"{'cells below':>11s} {'levels above':>12s} {'levels below':>12s}")
    for label, rows in (("gated", gated), ("ungated", ungated)):
        if not rows:
            continue
        medians = [statistics.median(row[side][key] for row in rows) for side, key in
                   (("above_parts", "wires"), ("above_parts", "cells"), ("above_parts", "gate"),
                    ("below_parts", "wires"), ("below_parts", "cells"))]
        levels = [statistics.median(row[key] for row in rows) for key in ("levels_above", "levels_below")]
        print(f"{label:10s} {medians[0]:10.1f} {medians[1]:11.1f} {medians[2]:6.1f} {medians[3]:10.1f} "
              f"{medians[4]:11.1f} {levels[0]:12.1f} {levels[1]:12.1f}")
    print(f"\nbuffers that drive a single pin above the gate (median over the sinks)")
    print(f"{'sinks':10s} {'buffers':>7s} {'cell ps':>7s} {'sinks with any':>14s}")
    for label, rows in (("gated", gated), ("ungated", ungated)):
        if rows:
            count = statistics.median(row["above_parts"]["single"] for row in rows)
            delay = statistics.median(row["above_parts"]["single_ps"] for row in rows)
            print(f"{label:10s} {count:7.1f} {delay:7.1f} {sum(row['above_parts']['single'] > 0 for row in rows):14d}")
    singles = collections.Counter(part_of(row) for row in cells.values()
                                  if row["kind"] == "buffer" and row["fanout"] == 1)
    print("tree buffers that drive a single pin: " +
          ", ".join(f"{singles[part]} {part}" for part in PARTS if part != "the gates"))

    # Gate groups
    groups = collections.defaultdict(list)
    for row in split_rows:
        if row["gated"] and row["sink"]["kind"] == "register":
            groups[row["sink"]["gate"]].append(row)
    large = sorted((gate for gate, rows in groups.items() if len(rows) > args.gate_flops),
                   key=lambda gate: -len(groups[gate]))
    with open(out / "gate_groups.tsv", "w") as handle:
        handle.write("gate\tflops\tgate_x_um\tgate_y_um\tspan_x_um\tspan_y_um\tgate_to_center_um\t"
                     "gate_in_ps\tlevels_below\tbelow_min_ps\tbelow_max_ps\n")
        print(f"\nclock gates of more than {args.gate_flops} flops: {len(large)} gates, "
              f"{sum(len(groups[gate]) for gate in large)} flops")
        print(f"{'gate':56s} {'flops':>5s} {'gate at':>15s} {'span x y um':>13s} {'to center':>9s} "
              f"{'in ps':>6s} {'levels':>6s} {'below ps':>13s}")
        for gate in large:
            rows = groups[gate]
            xs = [row["sink"]["x_um"] for row in rows]
            ys = [row["sink"]["y_um"] for row in rows]
            span_x, span_y = max(xs) - min(xs), max(ys) - min(ys)
            center_x, center_y = (max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2
            cell = cells[gate]
            distance = abs(cell["x_um"] - center_x) + abs(cell["y_um"] - center_y)
            levels = sorted({row["levels_below"] for row in rows})
            level_text = f"{levels[0]}" if len(levels) == 1 else f"{levels[0]}-{levels[-1]}"
            below = [row["below"] for row in rows]
            handle.write(f"{gate}\t{len(rows)}\t{cell['x_um']:.1f}\t{cell['y_um']:.1f}\t{span_x:.1f}\t{span_y:.1f}\t"
                         f"{distance:.1f}\t{cell['in_arrival_ps']:.1f}\t{level_text}\t{min(below):.1f}\t"
                         f"{max(below):.1f}\n")
            print(f"{gate:56s} {len(rows):5d} {cell['x_um']:7.1f},{cell['y_um']:6.1f} {span_x:6.1f} {span_y:6.1f} "
                  f"{distance:9.1f} {cell['in_arrival_ps']:6.1f} {level_text:>6s} {min(below):6.1f}-{max(below):6.1f}")
        if large:
            spans = [max(r["sink"]["x_um"] for r in groups[g]) - min(r["sink"]["x_um"] for r in groups[g]) +
                     max(r["sink"]["y_um"] for r in groups[g]) - min(r["sink"]["y_um"] for r in groups[g])
                     for g in large]
            low, middle, high = spread(spans)
            print(f"half perimeter of the spans: min {low:.1f}, median {middle:.1f}, max {high:.1f} um")

    # Levels, masters and loads
    by_level = collections.defaultdict(list)
    for row in tree:
        by_level[row["level"]].append(row)
    print(f"\ntree levels from the pin (level 1 is driven by the pin)")
    print(f"{'level':>5s} {'buffers':>7s} {'gates':>5s} {'fanout med':>10s} {'fanout max':>10s} {'load med fF':>11s} "
          f"{'load sum fF':>11s} {'cell ps med':>11s} {'wire um':>9s}")
    for level in sorted(by_level):
        rows = by_level[level]
        fanouts = [row["fanout"] for row in rows]
        loads = [row["load_ff"] for row in rows]
        delays = [row["out_arrival_ps"] - row["in_arrival_ps"] for row in rows]
        print(f"{level:5d} {sum(row['kind'] != 'gate' for row in rows):7d} "
              f"{sum(row['kind'] == 'gate' for row in rows):5d} {statistics.median(fanouts):10.1f} {max(fanouts):10d} "
              f"{statistics.median(loads):11.2f} {sum(loads):11.1f} {statistics.median(delays):11.1f} "
              f"{sum(row['wire_um'] for row in rows):9.0f}")
    print(f"\ntree cells by master and part")
    masters = collections.Counter((row["master"], part_of(row)) for row in tree)
    names = sorted({master for master, _ in masters})
    print(f"{'master':24s} " + " ".join(f"{part:>15s}" for part in PARTS) + f" {'total':>6s}")
    for master in names:
        counts = [masters[(master, part)] for part in PARTS]
        print(f"{master:24s} " + " ".join(f"{count:15d}" for count in counts) + f" {sum(counts):6d}")

    # Wire by layer
    by_layer = collections.defaultdict(lambda: collections.Counter())
    via_count = collections.Counter()
    net_part = {row["out_net"].replace("\\", ""): part_of(row) for row in cells.values()}
    for net, (lengths, vias) in wires.items():
        for layer, length in lengths.items():
            by_layer[layer][net_part[net]] += length
        via_count[net_part[net]] += sum(vias.values())
    print(f"\nrouted wire of the clock nets by layer (um), nets by the part that drives them")
    print(f"{'layer':6s} " + " ".join(f"{part:>15s}" for part in PARTS) + f" {'total':>9s}")
    layers = sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    for layer in layers:
        values = [by_layer[layer][part] for part in PARTS]
        print(f"{layer:6s} " + " ".join(f"{value:15.0f}" for value in values) + f" {sum(values):9.0f}")
    totals = [sum(by_layer[layer][part] for layer in layers) for part in PARTS]
    print(f"{'total':6s} " + " ".join(f"{value:15.0f}" for value in totals) + f" {sum(totals):9.0f}")
    print(f"{'vias':6s} " + " ".join(f"{via_count[part]:15d}" for part in PARTS) + f" {sum(via_count.values()):9d}")

    # Power by part
    by_part = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in tree:
        cell_type, internal, switching, leakage = power[row["cell"]]
        if cell_type != row["master"]:
            fail(CHECK, f"{row['cell']} is {row['master']} in the layout but {cell_type} in the power table")
        entry = by_part[part_of(row)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    print(f"\npower of the tree of the clock by part (mW)")
    print(f"{'part':20s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for part in PARTS:
        count, internal, switching, leakage = by_part[part]
        print(f"{part:20s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.3f} "
              f"{(internal + switching + leakage) * 1e3:8.3f}")
    sums = [sum(entry[index] for entry in by_part.values()) for index in range(4)]
    print(f"{'total':20s} {sums[0]:6d} {sums[1] * 1e3:9.3f} {sums[2] * 1e3:9.3f} {sums[3] * 1e3:8.3f} "
          f"{sum(sums[1:]) * 1e3:8.3f}")

    # Latest sinks stage by stage
    latest = sorted(timed, key=lambda sink: -sink["arrival_ps"])[:args.latest]
    with open(out / "latest_paths.tsv", "w") as handle:
        handle.write("sink\tstage\tcell\tmaster\tx_um\ty_um\tin_ps\tcell_ps\tout_slew_ps\twire_ps\tnet_um\tfanout\n")
        print(f"\nthe {len(latest)} latest sinks stage by stage (wire: to the next stage's input)")
        for sink in latest:
            stages = chain(sink["driver"])
            print(f"{sink['pin']} ({sink['master']} at {sink['x_um']:.1f}, {sink['y_um']:.1f}): "
                  f"{sink['arrival_ps']:.1f} ps, gate {sink['gate']}")
            print(f"  {'stage':>5s} {'cell':44s} {'master':20s} {'place':>14s} {'in':>6s} {'cell':>6s} "
                  f"{'slew':>6s} {'wire':>6s} {'net um':>7s} {'fanout':>6s}")
            arrivals = [stage["in_arrival_ps"] for stage in stages[1:]] + [sink["arrival_ps"]]
            for index, (stage, next_in) in enumerate(zip(stages, arrivals), start=1):
                delay = stage["out_arrival_ps"] - stage["in_arrival_ps"]
                wire = next_in - stage["out_arrival_ps"]
                print(f"  {index:5d} {stage['cell'][:44]:44s} {stage['master'][:20]:20s} "
                      f"{stage['x_um']:6.1f},{stage['y_um']:6.1f} {stage['in_arrival_ps']:6.1f} {delay:6.1f} "
                      f"{stage['out_slew_ps']:6.1f} {wire:6.1f} {stage['wire_um']:7.1f} {stage['fanout']:6d}")
                handle.write(f"{sink['pin']}\t{index}\t{stage['cell']}\t{stage['master']}\t{stage['x_um']:.1f}\t"
                             f"{stage['y_um']:.1f}\t{stage['in_arrival_ps']:.2f}\t{delay:.2f}\t"
                             f"{stage['out_slew_ps']:.2f}\t{wire:.2f}\t{stage['wire_um']:.1f}\t{stage['fanout']}\n")
            port = cells["port"]
            print(f"  from the pin at ({port['x_um']:.1f}, {port['y_um']:.1f}): wire {stages[0]['in_arrival_ps']:.1f} ps, "
                  f"net {port['wire_um']:.1f} um")

    print(f"{CHECK}: done, {len(tree)} tree cells, {len(timed)} sinks, {len(others)} other pins on the tree")


if __name__ == "__main__":
    main()
