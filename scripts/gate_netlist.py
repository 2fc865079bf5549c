# Flat netlist and DEF reader

import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINVDC")


class CheckError(Exception):
    pass


def fail(check, message):
    print(f"{check}: FAIL {message}", flush=True)
    sys.exit(1)


def need_file(check, path):
    if not path or not Path(path).is_file():
        fail(check, f"missing file {path}")
    return Path(path)


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{source}:{line}: cannot parse near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, output_pins):
    """Read the top module of a flat structural netlist.

    output_pins maps a cell type to the set of its output pins. A cell type
    missing from it stops the read, so no connection is guessed. With None,
    only the cells are read.
    """
    text = Path(path).read_text()
    tokens = tokenize(text, path)
    netlist = Netlist()
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: expected {value or kind}, found {token[1]!r}")
        index += 1
        return token[1]

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def net_reference():
        if peek() == "{":
            take(value="{")
            nets = []
            while True:
                nets.extend(net_reference())
                if peek() == ",":
                    take(value=",")
                    continue
                take(value="}")
                return nets
        if tokens[index][0] == "const":
            return [take("const")]
        name = take("name")
        if peek() == "[":
            take(value="[")
            high = take("number")
            if peek() == ":":
                raise CheckError(f"{path}: part select of {name} in a connection")
            take(value="]")
            return [f"{name}[{high}]"]
        if name in netlist.ports and netlist.ports[name][1] is not None:
            return netlist.bits(name)
        return [name]

    take("name", "module")
    netlist.top = take("name")
    take(value="(")
    while peek() != ")":
        take("name")
        if peek() == ",":
            take(value=",")
    take(value=")")
    take(value=";")

    while True:
        word = take("name")
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take(value="[")
                msb = int(take("number"))
                take(value=":")
                lsb = int(take("number"))
                take(value="]")
                width = (msb, lsb)
            names = [take("name")]
            while peek() == ",":
                take(value=",")
                names.append(take("name"))
            take(value=";")
            if word != "wire":
                for name in names:
                    netlist.ports[name] = (word, width)
            continue
        if word == "assign":
            raise CheckError(f"{path}: assign statements are not expected in a placed netlist")
        cell_type = word
        instance = take("name")
        take(value="(")
        pins = {}
        while peek() != ")":
            take(value=".")
            pin = take("name")
            take(value="(")
            pins[pin] = net_reference() if peek() != ")" else []
            take(value=")")
            if peek() == ",":
                take(value=",")
        take(value=")")
        take(value=";")
        netlist.cells[instance] = (cell_type, pins)
        if output_pins is None:
            continue
        if cell_type not in output_pins:
            raise CheckError(f"{path}: cell type {cell_type} of {instance} has no pin directions")
        outputs = output_pins[cell_type]
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if pin in outputs or pin_bit in outputs:
                    if net in netlist.drivers:
                        raise CheckError(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (instance, pin_bit)
                else:
                    netlist.loads.setdefault(net, []).append((instance, pin_bit))

    for name, (direction, _) in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(name):
                netlist.drivers[bit] = (None, bit)
    return netlist


def lef_macros(paths):
    """Size, class and output pins of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def is_buffer(cell_type):
    return cell_type.startswith(BUFFER_PREFIXES)


def is_inverter(cell_type):
    return cell_type.startswith(INVERTER_PREFIXES)


def def_group(path, group):
    """Members of one group in the GROUPS section of a DEF."""
    members = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("GROUPS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END GROUPS"):
                break
            words = line.replace(";", " ").split()
            if words and words[0] == "-":
                current = words[1]
                words = words[2:]
            for word in words:
                if word.startswith("+"):
                    current = None
                if current == group:
                    members.append(word.replace("\\", ""))
    if not inside:
        raise CheckError(f"{path}: no GROUPS section")
    return members


def trace_back(netlist, net):
    """Follow a net back through buffers and inverters to its source.

    Returns the source net, its driving instance (None for a port or an
    undriven net), the driving pin and the number of inversions on the way.
    """
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"loop of buffers at {net}")
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None:
            return net, None, None, inversions
        instance, pin = driver
        cell_type, pins = netlist.cells[instance]
        if not (is_buffer(cell_type) or is_inverter(cell_type)):
            return net, instance, pin, inversions
        if is_inverter(cell_type):
            inversions += 1
        net = pins["A"][0]


def kit_copy(netlist_path, copy_path):
    """Copy a netlist with every cell of the LVT and SLVT flavours renamed to RVT.

    The kit has simulation models for its RVT cells only, and the flavours
    share their logic.
    """
    flavour = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)")
    with open(netlist_path) as source, open(copy_path, "w") as target:
        for line in source:
            target.write(flavour.sub(r"\1R\2", line, count=1))
