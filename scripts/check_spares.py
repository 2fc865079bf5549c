#!/usr/bin/env python3
"""Spare cells of a placed or final DEF against the spare list"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, fail, need_file  # noqa: E402

CHECK = "spares"

# Kinds of every group and their cells
KINDS = {
    "inv": "INVx1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R", "nand3": "NAND3x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R", "nor3": "NOR3x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R", "xnor2": "XNOR2x1_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R", "flop2": "SDFHx1_ASAP7_75t_R",
    "icg": "ICGx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
}
TIE_OUTPUTS = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}
SUPPLY = {"PD_MAIN": "VDD", "PD_TEL": "VDD_TEL"}
TEL_REGION = "PD_TEL"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
HEADER = ["group", "instance", "kind", "cell", "domain", "x_um", "y_um", "orient"]
NAME = re.compile(r"^spare_g(\d+)_(\w+)$")

# Limits, derived in the specification's floorplan section
REACH_UM = 40.0
MEMORY_HALO_UM = 2.16


def read_list(path):
    spares = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CheckError(f"{path}: header {' '.join(header)!r}, expected {' '.join(HEADER)!r}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != len(HEADER):
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            group, name, kind, cell, domain, x, y, orient = words
            match = NAME.match(name)
            if not match or match.group(1) != group or match.group(2) != kind:
                raise CheckError(f"{path}:{number}: {name} is not named spare_g{group}_{kind}")
            if kind not in KINDS or KINDS[kind] != cell:
                raise CheckError(f"{path}:{number}: {name} is a {cell}, kind {kind} is a {KINDS.get(kind)}")
            if domain not in SUPPLY:
                raise CheckError(f"{path}:{number}: domain {domain} is neither of {', '.join(SUPPLY)}")
            try:
                place = (float(x), float(y))
            except ValueError:
                raise CheckError(f"{path}:{number}: place {x} {y} is not a number pair") from None
            if name in spares:
                raise CheckError(f"{path}:{number}: {name} is listed twice")
            spares[name] = {"group": int(group), "kind": kind, "cell": cell, "domain": domain,
                            "place": place, "orient": orient}
    if not spares:
        raise CheckError(f"{path}: no spares")
    return spares


def lef_pins(paths):
    """Size, class and signal pins (name: direction) of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        direction = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        macros[name]["pins"][pin] = direction
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(handle, end):
    """Yield the word lists of a DEF section's statements up to its END line."""
    words = []
    for line in handle:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise CheckError(f"no {end} line")


def read_def(path, spare_names):
    layout = {"units": None, "rows": [], "regions": {}, "components": {}, "supplies": {},
              "nets": {}, "pin_nets": {}, "groups": {}, "blockages": []}
    watched = set(spare_names)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                layout["units"] = int(words[3])
            elif head == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                try:
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse {line.strip()}") from None
            elif head == "REGIONS":
                for statement in statements(handle, "END REGIONS"):
                    numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
                    layout["regions"][statement[1]] = numbers[:4]
            elif head == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    name, cell = statement[1], statement[2]
                    place = None
                    for status in ("FIXED", "PLACED", "FIRM", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            place = (status, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                    layout["components"][name] = (cell, place)
            elif head == "BLOCKAGES":
                for statement in statements(handle, "END BLOCKAGES"):
                    if "PLACEMENT" in statement and "+" not in statement:
                        numbers = [int(word) for word in statement if word.lstrip("-").isdigit()]
                        layout["blockages"].append(numbers[:4])
            elif head == "SPECIALNETS":
                for statement in statements(handle, "END SPECIALNETS"):
                    net = statement[1]
                    for index, word in enumerate(statement):
                        if word == "(" and statement[index + 1] in watched:
                            layout["supplies"].setdefault(statement[index + 1], set()).add(net)
            elif head == "NETS":
                read_nets(handle, layout, watched)
            elif head == "GROUPS":
                for statement in statements(handle, "END GROUPS"):
                    members = []
                    for word in statement[2:]:
                        if word.startswith("+") or word == ";":
                            break
                        members.append(word)
                    layout["groups"][statement[1]] = set(members)
    if layout["units"] is None or not layout["rows"] or not layout["components"]:
        raise CheckError(f"{path}: missing UNITS, ROW or COMPONENTS")
    return layout


def read_nets(handle, layout, watched):
    """Connections and use of every net that touches a spare or its tie."""
    name = None
    pins = []
    use = "SIGNAL"
    listing = False

    def close():
        if name is not None and any(inst in watched for inst, _ in pins):
            layout["nets"][name] = {"pins": pins, "use": use}
            for inst, pin in pins:
                layout["pin_nets"][(inst, pin)] = name

    for line in handle:
        if line.startswith("END NETS"):
            close()
            return
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and line.startswith("    - "):
            close()
            name, pins, use, listing = words[1], [], "SIGNAL", True
            words = words[2:]
        if listing:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    close_at = words.index(")", index)
                    pins.append((words[index + 1], words[index + 2]))
                    index = close_at + 1
                    continue
                if word.startswith("+") or word == ";":
                    listing = False
                    break
                index += 1
        if "USE" in words:
            use = words[words.index("USE") + 1]
    raise CheckError("no END NETS line")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def inside(box, other):
    return box[0] >= other[0] and box[1] >= other[1] and box[2] <= other[2] and box[3] <= other[3]


def farthest_on_row(x0, x1, cones):
    """Largest Manhattan distance from a point of a row to its nearest group.

    Each cone is (x, cost): a group's x and its distance in y from the row.
    Cones that another cone covers wholly are left out, and the farthest
    point then lies at an end of the row or where two neighbours meet.
    """
    useful = []
    for index, (x, cost) in enumerate(cones):
        covered = False
        for other, (other_x, other_cost) in enumerate(cones):
            reach = other_cost + abs(x - other_x)
            if other != index and (reach < cost or (reach == cost and other < index)):
                covered = True
                break
        if not covered:
            useful.append((x, cost))
    useful.sort()
    points = [x0, x1]
    for (left_x, left_cost), (right_x, right_cost) in zip(useful, useful[1:]):
        meet = (left_x + right_x + right_cost - left_cost) / 2
        if x0 < meet < x1:
            points.append(meet)
    best = (-1.0, None)
    for x in points:
        distance = min(cost + abs(x - cone_x) for cone_x, cost in cones)
        if distance > best[0]:
            best = (distance, x)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spare_list")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--chains", help="scan chain list; no spare may be on it")
    args = parser.parse_args()

    for path in [args.def_file, args.spare_list] + args.lefs + ([args.chains] if args.chains else []):
        need_file(CHECK, path)

    print(f"{CHECK}: reading {args.spare_list}", flush=True)
    try:
        spares = read_list(args.spare_list)
    except CheckError as error:
        fail(CHECK, str(error))
    groups = {}
    for name, spare in spares.items():
        groups.setdefault(spare["group"], []).append(name)
    print(f"{CHECK}: {len(spares)} spares in {len(groups)} groups", flush=True)

    print(f"{CHECK}: reading {len(args.lefs)} LEF files", flush=True)
    macros = lef_pins(args.lefs)
    print(f"{CHECK}: reading {args.def_file}", flush=True)
    try:
        layout = read_def(args.def_file, spares)
    except CheckError as error:
        fail(CHECK, str(error))
    except (IndexError, ValueError) as error:
        fail(CHECK, f"{args.def_file}: cannot parse a statement ({error})")
    units = layout["units"]
    if TEL_REGION not in layout["regions"] or TEL_REGION not in layout["groups"]:
        fail(CHECK, f"{args.def_file}: no {TEL_REGION} region or group")
    tel_box = layout["regions"][TEL_REGION]
    tel_members = layout["groups"][TEL_REGION]
    problems = []

    # Check every group holds every kind once
    for group, names in sorted(groups.items()):
        kinds = sorted(spares[name]["kind"] for name in names)
        if kinds != sorted(KINDS):
            missing = sorted(set(KINDS) - set(kinds))
            problems.append(f"group {group} lacks {', '.join(missing) or 'nothing'} and has {len(kinds)} spares")
        if len({spares[name]["domain"] for name in names}) != 1:
            problems.append(f"group {group} spans both domains")

    # Check each spare's cell, place, domain and pins
    boxes = {}
    tie_nets = set()
    for name, spare in sorted(spares.items()):
        if name not in layout["components"]:
            problems.append(f"{name} is not in the layout")
            continue
        cell, place = layout["components"][name]
        if cell != spare["cell"]:
            problems.append(f"{name} is a {cell}, the list says {spare['cell']}")
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        status, x, y, orient = place
        listed = tuple(round(value * units) for value in spare["place"])
        if status != "FIXED":
            problems.append(f"{name} is {status}, not FIXED")
        if (x, y) != listed or orient != spare["orient"]:
            problems.append(f"{name} is at {x / units:.3f} {y / units:.3f} {orient}, the list says "
                            f"{listed[0] / units:.3f} {listed[1] / units:.3f} {spare['orient']}")
        width, height = macros[cell]["size"]
        box = (x, y, x + round(width * units), y + round(height * units))
        boxes[name] = box

        # Domain: group, fence and supply
        in_tel = spare["domain"] == "PD_TEL"
        supplies = layout["supplies"].get(name, set())
        if supplies != {SUPPLY[spare["domain"]]}:
            problems.append(f"{name} of {spare['domain']} has its VDD pin on "
                            f"{', '.join(sorted(supplies)) or 'no supply'}, not {SUPPLY[spare['domain']]}")
        if in_tel != (name in tel_members):
            problems.append(f"{name} of {spare['domain']} is {'not ' if in_tel else ''}in the {TEL_REGION} group")
        if in_tel and not inside(box, tel_box):
            problems.append(f"{name} of PD_TEL stands outside the {TEL_REGION} fence")
        if not in_tel and overlaps(box, tel_box):
            problems.append(f"{name} of PD_MAIN stands in the {TEL_REGION} fence")

        # Inputs tied to a tie cell that only spares share, outputs open
        for pin, direction in macros[cell]["pins"].items():
            net = layout["pin_nets"].get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(layout["nets"][net]["pins"]) > 1:
                    others = [f"{inst}/{other}" for inst, other in layout["nets"][net]["pins"] if inst != name]
                    problems.append(f"{name}/{pin} is an output connected to {others[0]} on net {net}")
                continue
            if net is None:
                problems.append(f"{name}/{pin} is an input on no net")
                continue
            entry = layout["nets"][net]
            drivers = [(inst, other) for inst, other in entry["pins"]
                       if inst != "PIN" and TIE_OUTPUTS.get(layout["components"].get(inst, ("",))[0]) == other]
            loads = [(inst, other) for inst, other in entry["pins"] if (inst, other) not in drivers]
            if entry["use"] == "CLOCK":
                problems.append(f"{name}/{pin} is on clock net {net}")
            elif len(drivers) != 1 or drivers[0][0] in spares:
                problems.append(f"{name}/{pin} is on net {net}, which no tie cell of its own drives")
            elif any(inst not in spares or macros[spares[inst]["cell"]]["pins"].get(other) != "INPUT"
                     for inst, other in loads):
                stranger = next(f"{inst}/{other}" for inst, other in loads
                                if inst not in spares or macros[spares[inst]["cell"]]["pins"].get(other) != "INPUT")
                problems.append(f"{name}/{pin} shares its tie net {net} with {stranger}")
            else:
                tie_nets.add(net)

    # Check no spare is on a scan chain
    if args.chains:
        with open(args.chains) as handle:
            header = handle.readline().split()
            if header[:3] != ["chain", "position", "instance"]:
                fail(CHECK, f"{args.chains}: unexpected header {' '.join(header)}")
            for line in handle:
                words = line.split()
                if len(words) >= 3 and words[2] in spares:
                    problems.append(f"{words[2]} is on scan chain {words[0]}")

    # Check the spares stand clear of the memories, their halos and the blockages
    halo = round(MEMORY_HALO_UM * units)
    keep_out = [list(blockage) for blockage in layout["blockages"]]
    for name, (cell, place) in layout["components"].items():
        if place and macros.get(cell, {}).get("class") == "BLOCK":
            width, height = macros[cell]["size"]
            keep_out.append([place[1] - halo, place[2] - halo, place[1] + round(width * units) + halo,
                             place[2] + round(height * units) + halo])
    for name, box in sorted(boxes.items()):
        if any(overlaps(box, other) for other in keep_out):
            problems.append(f"{name} stands on a memory, its halo or a placement blockage")

    # Place each group at the centre of its cells
    centres = {}
    for group, names in groups.items():
        placed = [boxes[name] for name in names if name in boxes]
        if placed:
            centres[group] = (spares[names[0]]["domain"],
                              (min(b[0] for b in placed) + max(b[2] for b in placed)) / 2 / units,
                              (min(b[1] for b in placed) + max(b[3] for b in placed)) / 2 / units)

    # Check every point of a row lies within reach of a group of its domain
    # Distance is Manhattan, from the row's far edge to the group's centre.
    worst = {}
    row_counts = {}
    for x, y, count, step in layout["rows"]:
        x0, x1 = x / units, (x + count * step) / units
        low, high = y / units, y / units + 0.27
        domain = "PD_TEL" if inside((x, y, x + count * step, y + 1), tel_box) else "PD_MAIN"
        row_counts[domain] = row_counts.get(domain, 0) + 1
        cones = [(gx, max(abs(low - gy), abs(high - gy))) for d, gx, gy in centres.values() if d == domain]
        if not cones:
            problems.append(f"{domain} has rows and no spare group")
            break
        distance, at = farthest_on_row(x0, x1, cones)
        if distance > worst.get(domain, (-1,))[0]:
            worst[domain] = (distance, at, low)
    for domain in SUPPLY:
        if domain not in worst:
            problems.append(f"no row of {domain} found")
            continue
        distance, at, row_y = worst[domain]
        groups_here = sum(1 for d, _, _ in centres.values() if d == domain)
        print(f"{CHECK}: {domain} {groups_here} groups, {row_counts[domain]} rows, farthest row point "
              f"{at:.3f} {row_y:.3f} um is {distance:.1f} um from a group (at most {REACH_UM:.0f})")
        if distance > REACH_UM:
            problems.append(f"the {domain} row point at {at:.3f} {row_y:.3f} um is {distance:.1f} um from "
                            f"the nearest group, over {REACH_UM:.0f} um")

    # Count the spares against the placed cells
    spare_area = sum(macros[spare["cell"]]["size"][0] * macros[spare["cell"]]["size"][1] for spare in spares.values())
    cell_area = 0.0
    for name, (cell, place) in layout["components"].items():
        if cell in macros and macros[cell]["class"] == "CORE" and not cell.startswith(PHYSICAL):
            cell_area += macros[cell]["size"][0] * macros[cell]["size"][1]
    print(f"{CHECK}: {len(spares)} spares, {spare_area:.2f} um2, {100 * spare_area / cell_area:.2f}% of the "
          f"{cell_area:.1f} um2 of standard cells; {len(tie_nets)} tie nets")

    if problems:
        for problem in problems[:20]:
            print(f"{CHECK}:   {problem}")
        fail(CHECK, f"{len(problems)} problem{'' if len(problems) == 1 else 's'}, first: {problems[0]}")
    print(f"{CHECK}: PASS {len(spares)} spares in {len(groups)} groups at their listed places, "
          f"inputs tied, outputs open, none on a chain or clock net, every row within {REACH_UM:.0f} um of a group")


if __name__ == "__main__":
    main()
