#!/usr/bin/env python3
"""Power by unit and cell class, hold buffer strings and clock gate use.

Usage: power_breakdown.py --netlist V --power TSV --activity TCL --out DIR LEF...

Reads a sign-off power run's table of instance power (internal, switching
and leakage, in watts), the activity it was computed with, and the final
netlist. Cells without a unit in their name (synthesis logic, repair and
tree buffers, clock gates) take the unit of the cells they drive. Writes
units.tsv, classes.tsv, hold_strings.tsv and clock_gates.tsv to DIR and prints
the tables.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, lef_macros, need_file, read_netlist  # noqa: E402

CHECK = "power breakdown"

UNITS = [
    ("window delay line", ("u_realign.u_window_delay.",)),
    ("ingress", ("u_ingress.",)),
    ("beat buffer", ("u_beat_buffer.",)),
    ("parser and checksum", ("u_parser.", "u_csum.")),
    ("realigner and egress", ("u_realign.", "u_egress.")),
    ("statistics pipe", ("u_stat_pipe.",)),
    ("APB and registers", ("u_apb_bridge.", "u_regs.", "u_apb_reset.", "u_core_reset.", "u_core_reset_pclk.",
                           "u_power_ctrl.")),
    ("telemetry (u_tel)", ("u_tel.",)),
    ("record port and clamps", ("u_rec_port.", "u_clamp_")),
]
CLASSES = ["memories", "flops", "clock gates", "clock tree", "hold buffers", "setup repair buffers",
           "port buffers", "logic"]
HOLD_PREFIXES = ("hold", "eco_hold")
SETUP_PREFIXES = ("rebuffer", "split")
PORT_PREFIXES = ("input", "output", "eco_port", "scan_in_buffer_", "scan_out_buffer_")
TREE_PREFIXES = ("clkbuf_", "clkload")


def unit_of_name(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def cell_class(name, cell_type):
    if cell_type.startswith("tsu_ram2p"):
        return "memories"
    if cell_type.startswith(("SDFH", "DFF")):
        return "flops"
    if cell_type.startswith("ICG"):
        return "clock gates"
    if name.startswith(TREE_PREFIXES):
        return "clock tree"
    if name.startswith(HOLD_PREFIXES) and cell_type.startswith(("BUF", "HB")):
        return "hold buffers"
    if name.startswith(SETUP_PREFIXES):
        return "setup repair buffers"
    if name.startswith(PORT_PREFIXES):
        return "port buffers"
    return "logic"


def read_power(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            table[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    if not table:
        raise CheckError(f"{path}: no instances")
    return table


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            raise CheckError(f"{path}: the annotation loop at its end is missing")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-flops", type=int, default=64)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    for path in [args.netlist, args.power, args.activity, *args.lefs]:
        need_file(CHECK, path)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sys.setrecursionlimit(100000)

    try:
        print(f"{CHECK}: reading {len(args.lefs)} LEF files", flush=True)
        macros = lef_macros(args.lefs)
        print(f"{CHECK}: reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist, {name: macro["outputs"] for name, macro in macros.items()})
        print(f"{CHECK}: reading {args.power}", flush=True)
        power = read_power(args.power)
        print(f"{CHECK}: reading {args.activity}", flush=True)
        activity = read_activity(args.activity)
    except CheckError as error:
        fail(CHECK, str(error))

    cells = {name.replace("\\", ""): value for name, value in netlist.cells.items()}
    loads = {net: [(instance.replace("\\", ""), pin) for instance, pin in pins]
             for net, pins in netlist.loads.items()}
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, (instance, pin) in netlist.drivers.items():
        if instance is not None:
            outputs[instance.replace("\\", "")].append(net)
    for net, pins in loads.items():
        for instance, pin in pins:
            inputs[instance].append((pin, net))
    drivers = {net: (instance.replace("\\", "") if instance else None, pin)
               for net, (instance, pin) in netlist.drivers.items()}

    missing = [name for name, value in power.items()
               if name not in cells and not value[0].startswith(("FILLER", "DECAP", "TAPCELL"))]
    if missing:
        fail(CHECK, f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # Give every cell a unit, from its name or from the cells it drives
    unit_memo = {}

    def unit_of(instance):
        if instance in unit_memo:
            return unit_memo[instance]
        unit_memo[instance] = None
        unit = unit_of_name(instance)
        if unit is None:
            votes = collections.Counter()
            for net in outputs.get(instance, []):
                for load, _ in loads.get(net, []):
                    load_unit = unit_of(load)
                    if load_unit:
                        votes[load_unit] += 1
            if votes:
                unit = votes.most_common(1)[0][0]
        if unit is None:
            for pin, net in inputs.get(instance, []):
                driver = drivers.get(net, (None, None))[0]
                if driver and unit_of_name(driver):
                    unit = unit_of_name(driver)
                    break
        unit_memo[instance] = unit or "ports and top level"
        return unit_memo[instance]

    # Sum power by unit and class
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_both = collections.defaultdict(float)
    total = [0.0, 0.0, 0.0]
    for name, (cell_type, internal, switching, leakage) in power.items():
        if cell_type.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit = unit_of(name)
        kind = cell_class(name, cell_type)
        for table, key in ((by_unit, unit), (by_class, kind)):
            table[key][0] += 1
            table[key][1] += internal
            table[key][2] += switching
            table[key][3] += leakage
        by_both[(unit, kind)] += internal + switching + leakage
        total[0] += internal
        total[1] += switching
        total[2] += leakage

    def write_table(path, title, table, order):
        with open(path, "w") as handle:
            handle.write(f"{title}\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            print(f"\n{title:28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
            for key in order:
                if key not in table:
                    continue
                count, internal, switching, leakage = table[key]
                row = [internal * 1e3, switching * 1e3, leakage * 1e3, (internal + switching + leakage) * 1e3]
                handle.write(f"{key}\t{count}\t" + "\t".join(f"{value:.3f}" for value in row) + "\n")
                print(f"{key:28s} {count:7d} " + " ".join(f"{value:9.3f}" for value in row))
            all_mw = [value * 1e3 for value in total]
            print(f"{'total':28s} {sum(row[0] for row in table.values()):7d} " +
                  " ".join(f"{value:9.3f}" for value in all_mw + [sum(all_mw)]))

    unit_order = [unit for unit, _ in UNITS] + ["ports and top level"]
    write_table(out / "units.tsv", "unit", by_unit, unit_order)
    write_table(out / "classes.tsv", "class", by_class, CLASSES)
    with open(out / "unit_classes.tsv", "w") as handle:
        handle.write("unit\t" + "\t".join(CLASSES) + "\n")
        for unit in unit_order:
            handle.write(unit + "\t" + "\t".join(f"{by_both[(unit, kind)] * 1e3:.3f}" for kind in CLASSES) + "\n")

    # Follow each string of hold buffers to the pins it pads
    def is_hold(instance):
        return instance in cells and cell_class(instance, cells[instance][0]) == "hold buffers"

    def output_net(instance):
        nets = outputs.get(instance, [])
        return nets[0] if nets else None

    def end_kind(instance, pin):
        if instance is None:
            return "output port"
        cell_type = cells[instance][0]
        if cell_type.startswith("tsu_ram2p"):
            return "memory input"
        if cell_type.startswith(("SDFH", "DFF")):
            return "scan input" if pin == "SI" else "flop data" if pin == "D" else f"flop {pin}"
        return "logic"

    port_bits = {bit for port, (direction, _) in netlist.ports.items() if direction == "output"
                 for bit in netlist.bits(port)}
    strings = []
    for name in cells:
        if not is_hold(name):
            continue
        source = None
        for pin, net in inputs.get(name, []):
            source = drivers.get(net, (None, None))[0]
        if source is not None and is_hold(source):
            continue
        # Walk the tree of hold buffers below this head
        count = 0
        depth = 0
        ends = []
        frontier = [(name, 1)]
        while frontier:
            instance, level = frontier.pop()
            count += 1
            depth = max(depth, level)
            net = output_net(instance)
            for load, pin in loads.get(net, []):
                if is_hold(load):
                    frontier.append((load, level + 1))
                else:
                    ends.append((load, pin))
            if net in port_bits:
                ends.append((None, net))
        kinds = collections.Counter(end_kind(instance, pin) for instance, pin in ends)
        kind = kinds.most_common(1)[0][0] if kinds else "output port"
        strings.append((name, count, depth, kind, ends))

    with open(out / "hold_strings.tsv", "w") as handle:
        handle.write("head\tbuffers\tdepth\tend_kind\tends\n")
        for name, count, depth, kind, ends in strings:
            end_names = ",".join(f"{instance}/{pin}" if instance else pin for instance, pin in ends)
            handle.write(f"{name}\t{count}\t{depth}\t{kind}\t{end_names}\n")
    print(f"\nhold buffer strings by the pin they pad")
    summary = collections.defaultdict(lambda: [0, 0, 0])
    for name, count, depth, kind, ends in strings:
        summary[kind][0] += 1
        summary[kind][1] += count
        summary[kind][2] += depth == 1
    print(f"{'end':16s} {'strings':>8s} {'buffers':>8s} {'one long':>8s}")
    for kind, (number, buffers, single) in sorted(summary.items(), key=lambda item: -item[1][1]):
        print(f"{kind:16s} {number:8d} {buffers:8d} {single:8d}")
    print(f"{'total':16s} {len(strings):8d} {sum(s[1] for s in strings):8d} "
          f"{sum(1 for s in strings if s[2] == 1):8d}")

    # Count the flops below each clock gate and its open share
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail(CHECK, "no activity on clk")
    rows = []
    for name, (cell_type, pins) in cells.items():
        if not cell_type.startswith("ICG"):
            continue
        flops = 0
        units = collections.Counter()
        frontier = [output_net(name)]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                load_type = cells[load][0]
                if load_type.startswith(("BUF", "INV", "HB")) and cell_class(load, load_type) == "clock tree":
                    frontier.append(output_net(load))
                elif load_type.startswith(("SDFH", "DFF")) and pin == "CLK":
                    flops += 1
                    units[unit_of(load)] += 1
        key = f"{name}.GCLK"
        if key not in activity:
            fail(CHECK, f"no activity for {key}")
        rate, duty = activity[key]
        rows.append((name, units.most_common(1)[0][0] if units else "-", flops, rate / clock_rate))
    rows.sort(key=lambda row: -row[2])
    with open(out / "clock_gates.tsv", "w") as handle:
        handle.write("gate\tunit\tflops\topen_share\n")
        for name, unit, flops, share in rows:
            handle.write(f"{name}\t{unit}\t{flops}\t{share:.4f}\n")
    large = [row for row in rows if row[2] > args.gate_flops]
    print(f"\nclock gates of more than {args.gate_flops} flops: {len(large)} gates, "
          f"{sum(row[2] for row in large)} flops")
    by_unit_gates = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, unit, flops, share in large:
        by_unit_gates[unit][0] += 1
        by_unit_gates[unit][1] += flops
        by_unit_gates[unit][2] += flops * share
    print(f"{'unit':28s} {'gates':>6s} {'flops':>7s} {'open share':>10s}")
    for unit in unit_order:
        if unit in by_unit_gates:
            number, flops, weighted = by_unit_gates[unit]
            print(f"{unit:28s} {number:6d} {flops:7d} {weighted / flops:10.3f}")
    print(f"{CHECK}: done, {len(power)} instances, {sum(total) * 1e3:.3f} mW of cells")


if __name__ == "__main__":
    main()
