#!/usr/bin/env python3
"""One buffer at every port"""

import argparse
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, lef_macros, need_file, read_netlist  # noqa: E402

CHECK = "port buffers"
BUFFER_PREFIX = "BUFx"
DELAY_PREFIX = "HB"
TIE_PREFIX = "TIE"
STANDS = ("clock", "unread", "constant", "repeated")


def cell_kind(cell_type):
    return cell_type.split("_ASAP7")[0]


def read_exempt(path, netlist):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        fail(CHECK, f"{path}: {error}")
    entries = data.get("exempt")
    if not isinstance(entries, list) or not entries:
        fail(CHECK, f"{path}: no [[exempt]] entries")
    port_bits = {bit for name in netlist.ports for bit in netlist.bits(name)}
    exempt = {}
    for number, entry in enumerate(entries, 1):
        stands = entry.get("stands")
        ports = entry.get("ports")
        reason = entry.get("reason", "").strip()
        if stands not in STANDS:
            fail(CHECK, f"{path}: entry {number} stands '{stands}', not one of {', '.join(STANDS)}")
        if not isinstance(ports, list) or not ports:
            fail(CHECK, f"{path}: entry {number} lists no ports")
        if not reason:
            fail(CHECK, f"{path}: entry {number} gives no reason")
        for port in ports:
            if port not in port_bits:
                fail(CHECK, f"{path}: entry {number} lists {port}, which the netlist does not have")
            if port in exempt:
                fail(CHECK, f"{path}: {port} is listed twice")
            exempt[port] = stands
    return exempt


def def_pins(path):
    """Signal pins of a DEF with their places in microns."""
    pins = {}
    units = None
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif not inside:
                continue
            if words[0] == "-":
                name = words[1]
                pins[name] = None
            if name and "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                del pins[name]
                name = None
            if name and pins[name] is None and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                pins[name] = (float(words[at + 2]), float(words[at + 3]))
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not inside:
        raise CheckError(f"{path}: no PINS section")
    return {pin: (xy[0] / units, xy[1] / units) if xy else None for pin, xy in pins.items()}


def def_places(path, names):
    """Places of the named components of a DEF, in microns."""
    places = {}
    units = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and words[1] in names:
                for mark in ("PLACED", "FIXED"):
                    if mark in words:
                        at = words.index(mark)
                        places[words[1]] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--exempt", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    need_file(CHECK, args.netlist)
    need_file(CHECK, args.exempt)
    for lef in args.lefs:
        need_file(CHECK, lef)
    outputs = {name: macro["outputs"] for name, macro in lef_macros(args.lefs).items()}

    print(f"{CHECK}: reading {args.netlist}", flush=True)
    try:
        netlist = read_netlist(args.netlist, outputs)
    except CheckError as error:
        fail(CHECK, str(error))
    exempt = read_exempt(args.exempt, netlist)

    def cell_type(instance):
        return netlist.cells[instance][0]

    def lone_load(net):
        loads = netlist.loads.get(net, [])
        return loads[0] if len(loads) == 1 else None

    problems = []
    buffers = {}
    kinds = Counter()
    behind = Counter()
    bits = [(bit, direction) for name, (direction, _) in netlist.ports.items() for bit in netlist.bits(name)]
    if not bits:
        fail(CHECK, "the netlist has no ports")

    # Check each signal port
    for bit, direction in bits:
        stands = exempt.get(bit)
        loads = netlist.loads.get(bit, [])
        if direction == "inout":
            problems.append(("inout", f"{bit} is an inout port"))
            continue
        if direction == "input":
            load_types = [cell_kind(cell_type(load)) for load, _ in loads]
            if stands == "clock":
                if any(kind.startswith(DELAY_PREFIX) for kind in load_types):
                    problems.append(("delay cell at a port", f"clock input {bit} feeds a delay cell"))
                kinds["input, clock"] += 1
                continue
            if stands == "unread":
                if loads:
                    problems.append(("listed wrongly", f"{bit} is listed as unread but feeds {len(loads)} cells"))
                kinds["input, unread"] += 1
                continue
            if stands == "constant":
                problems.append(("listed wrongly", f"input {bit} is listed as constant, which only an output can be"))
                continue
            if len(loads) != 1:
                problems.append(("more or less than one cell", f"input {bit} feeds {len(loads)} cells ({', '.join(sorted(set(load_types))) or 'none'})"))
                continue
            buffer = loads[0][0]
            kind = load_types[0]
            if kind.startswith(DELAY_PREFIX):
                problems.append(("delay cell at a port", f"input {bit} feeds delay cell {buffer} ({kind})"))
                continue
            if not kind.startswith(BUFFER_PREFIX):
                problems.append(("no buffer", f"input {bit} feeds {buffer} ({kind}), not a buffer"))
                continue
            inner_net = netlist.cells[buffer][1]["Y"][0]
            inner = lone_load(inner_net)
            if inner and cell_kind(cell_type(inner[0])).startswith(BUFFER_PREFIX) and stands != "repeated":
                problems.append(("two buffers", f"input {bit} has two buffers, {buffer} ({kind}) and "
                                                f"{inner[0]} ({cell_kind(cell_type(inner[0]))})"))
                continue
            if inner and cell_kind(cell_type(inner[0])).startswith(DELAY_PREFIX):
                behind["input, delay cell behind the buffer"] += 1
            kinds[f"input, {kind}" + (", repeated" if stands else "")] += 1
            buffers[bit] = buffer
            continue

        driver = netlist.drivers.get(bit)
        driver_type = cell_kind(cell_type(driver[0])) if driver and driver[0] else None
        if driver_type and driver_type.startswith(DELAY_PREFIX):
            problems.append(("delay cell at a port", f"output {bit} is driven by delay cell {driver[0]} ({driver_type})"))
            continue
        if stands == "constant":
            if not (driver_type and driver_type.startswith(TIE_PREFIX)):
                problems.append(("listed wrongly", f"{bit} is listed as constant but driven by {driver_type or 'nothing'}"))
            kinds["output, constant"] += 1
            continue
        if stands in ("clock", "unread"):
            problems.append(("listed wrongly", f"output {bit} is listed as {stands}, which only an input can be"))
            continue
        if driver is None:
            problems.append(("no buffer", f"output {bit} has no driver"))
            continue
        if driver[0] is None:
            problems.append(("no buffer", f"output {bit} is driven straight from input {driver[1]}"))
            continue
        buffer = driver[0]
        if not driver_type.startswith(BUFFER_PREFIX):
            problems.append(("no buffer", f"output {bit} is driven by {buffer} ({driver_type}), not a buffer"))
            continue
        if loads:
            problems.append(("more or less than one cell", f"output {bit}'s buffer {buffer} also drives {len(loads)} cells, such as {loads[0][0]}"))
            continue
        inner_net = netlist.cells[buffer][1]["A"][0]
        inner = netlist.drivers.get(inner_net)
        inner_type = cell_kind(cell_type(inner[0])) if inner and inner[0] else None
        if inner_type and inner_type.startswith(BUFFER_PREFIX) and lone_load(inner_net) and stands != "repeated":
            problems.append(("two buffers", f"output {bit} has two buffers, {inner[0]} ({inner_type}) and {buffer} ({driver_type})"))
            continue
        if inner_type and inner_type.startswith(DELAY_PREFIX) and lone_load(inner_net):
            behind["output, delay cell behind the buffer"] += 1
        kinds[f"output, {driver_type}" + (", repeated" if stands else "")] += 1
        buffers[bit] = buffer

    # Compare the pins with the layout
    if args.def_file:
        need_file(CHECK, args.def_file)
        print(f"{CHECK}: reading the pins of {args.def_file}", flush=True)
        try:
            pins = def_pins(args.def_file)
        except CheckError as error:
            fail(CHECK, str(error))
        port_bits = {bit for bit, _ in bits}
        only_def = sorted(set(pins) - port_bits)
        only_netlist = sorted(port_bits - set(pins))
        if only_def or only_netlist:
            fail(CHECK, f"the DEF and the netlist differ in {len(only_def)} and {len(only_netlist)} ports, "
                        f"such as {(only_def + only_netlist)[0]}")
        places = def_places(args.def_file, set(buffers.values()))
        distances = sorted((abs(places[buffer][0] - pins[bit][0]) + abs(places[buffer][1] - pins[bit][1]), bit)
                           for bit, buffer in buffers.items() if buffer in places and pins.get(bit))
        if len(distances) != len(buffers):
            fail(CHECK, f"{len(buffers) - len(distances)} port buffers or pins have no place in the DEF")
        if distances:
            middle = distances[len(distances) // 2][0]
            far, far_bit = distances[-1]
            print(f"{CHECK}: buffers stand {middle:.1f} um from their pins at the median, "
                  f"{far:.1f} um at most ({far_bit})")

    # Report
    for kind, count in sorted(kinds.items()):
        print(f"{CHECK}: {count:5d} {kind}")
    for kind, count in sorted(behind.items()):
        print(f"{CHECK}: {count:5d} {kind} (hold padding)")
    if problems:
        for category, count in sorted(Counter(category for category, _ in problems).items()):
            print(f"{CHECK}: {count:5d} failed with {category}")
        for _, problem in problems[:20]:
            print(f"{CHECK}:   {problem}")
        if len(problems) > 20:
            print(f"{CHECK}:   ... {len(problems) - 20} more")
        fail(CHECK, f"{len(problems)} of {len(bits)} ports")
    print(f"{CHECK}: PASS {len(buffers)} ports with one buffer each, {len(bits) - len(buffers)} without by design")


if __name__ == "__main__":
    main()
