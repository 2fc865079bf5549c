#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist.

Usage: check_scan_shift.py NETLIST CHAIN_LIST LEF... --platform DIR --views DIR
       --out DIR --sim COMMAND [--chains N] [--seconds S] [--spares SPARE_LIST]

Every chain is traced in the netlist from scan_in through its flops, in the
order of the chain list, to scan_out, counting the inversions between them.
The bench then shifts 0011 into every chain at once with scan_en high and the
clamp pin high, checks each scan_out against the pattern after exactly the
chain's length, and checks every flop's value after the last edge. The spare
flops of the spare list stay off the chains: each must be in the netlist and
on no chain, and every other scan flop must be on one.

Bad input, seen to fail: tests/cases/small_bad.v with small_bad.chains, whose
chain 1 has a flop with scan enable tied low (make check-scan-shift
CHECK_NETLIST=tests/cases/small_bad.v CHECK_CHAINS=tests/cases/small_bad.chains).
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_netlist import (CheckError, fail, kit_copy, lef_macros, need_file,  # noqa: E402
                          read_netlist, trace_back)

CHECK = "scan shift"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "gate"


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            raise CheckError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            chain, position = int(words[0]), int(words[1])
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
            flops.append(words[2].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def read_spare_flops(path):
    """Instance names of the scan flops in a spare list."""
    flops = set()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["group", "instance", "kind", "cell"]:
            raise CheckError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) < 4:
                raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if words[3].startswith("SDF"):
                flops.add(words[1])
    return flops


def trace_to(netlist, net, expected):
    """Trace back to a source, passing clamp gates on their input from the expected source.

    A telemetry chain leaves the domain through a clamp gate, which the
    power control holds open while scan_en is high.
    """
    root, driver, pin, inversions = trace_back(netlist, net)
    if driver is not None and driver.startswith("u_clamp_"):
        cell_type, pins = netlist.cells[driver]
        if cell_type.startswith(("AND2", "OR2")):
            for data_pin in ("A", "B"):
                found = trace_back(netlist, pins[data_pin][0])
                if (found[1], found[2] if found[1] else found[0]) == expected:
                    return found[0], found[1], found[2], inversions + found[3]
    return root, driver, pin, inversions


def trace_chain(netlist, chain, flops):
    """Inversions from scan_in to each flop's QN, and to scan_out."""
    problems = []
    inverted = []
    parity = 0
    source = f"scan_in[{chain}]"
    for position, flop in enumerate(flops):
        if flop not in netlist.cells:
            problems.append(f"chain {chain} position {position}: {flop} is not in the netlist")
            return problems, inverted, parity
        cell_type, pins = netlist.cells[flop]
        if not cell_type.startswith("SDF") or "SI" not in pins:
            problems.append(f"chain {chain} position {position}: {flop} is a {cell_type}, no scan flop")
            return problems, inverted, parity
        expected = (None, source) if position == 0 else (flops[position - 1], "QN")
        root, driver, pin, inversions = trace_to(netlist, pins["SI"][0], expected)
        found = (driver, root if driver is None else pin)
        if found != expected:
            problems.append(f"chain {chain} position {position}: SI of {flop} comes from "
                            f"{found[0] or 'port'} {found[1]}, the list says {expected[0] or 'port'} {expected[1]}")
        parity = (parity + inversions + 1) % 2
        inverted.append(parity)
    root, driver, pin, inversions = trace_to(netlist, f"scan_out[{chain}]", (flops[-1], "QN"))
    if (driver, pin) != (flops[-1], "QN"):
        problems.append(f"chain {chain}: scan_out comes from {driver or root} {pin or ''}, "
                        f"the list ends at {flops[-1]}")
    return problems, inverted, (parity + inversions) % 2


def sv_name(instance):
    return f"dut.\\{instance} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--spares", help="spare list, whose flops stay off the chains")
    args = parser.parse_args()

    need_file(CHECK, args.netlist)
    need_file(CHECK, args.chain_list)
    for lef in args.lefs:
        need_file(CHECK, lef)
    models = gate_sim.model_files(CHECK, args.platform, args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"{CHECK}: reading {args.chain_list}", flush=True)
    try:
        chains = read_chain_list(args.chain_list)
    except CheckError as error:
        fail(CHECK, str(error))
    print(f"{CHECK}: reading {args.netlist}", flush=True)
    outputs = {name: macro["outputs"] for name, macro in lef_macros(args.lefs).items()}
    try:
        netlist = read_netlist(args.netlist, outputs)
    except CheckError as error:
        fail(CHECK, str(error))

    # Match the chains with the scan ports
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        fail(CHECK, "the netlist has no scan_in or scan_out port")
    width = len(netlist.bits("scan_in"))
    if sorted(chains) != list(range(width)) or len(netlist.bits("scan_out")) != width:
        fail(CHECK, f"chain list has chains {min(chains)}..{max(chains)}, the netlist has {width} scan ports")

    # Trace every chain in the netlist
    problems = []
    inverted = {}
    out_inverted = {}
    for chain, flops in sorted(chains.items()):
        found, inverted[chain], out_inverted[chain] = trace_chain(netlist, chain, flops)
        problems += found
    listed = {flop for flops in chains.values() for flop in flops}
    spare_flops = set()
    if args.spares:
        try:
            spare_flops = read_spare_flops(need_file(CHECK, args.spares))
        except CheckError as error:
            fail(CHECK, str(error))
        for flop in sorted(spare_flops):
            if flop not in netlist.cells:
                problems.append(f"spare flop {flop} is not in the netlist")
            elif flop in listed:
                problems.append(f"spare flop {flop} is on a chain")
        print(f"{CHECK}: {len(spare_flops)} spare flops from {args.spares} stay off the chains", flush=True)
    unlisted = [name for name, (cell_type, _) in netlist.cells.items()
                if cell_type.startswith("SDF") and name not in listed and name not in spare_flops]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    flop_count = sum(len(flops) for flops in chains.values())
    print(f"{CHECK}: {len(chains)} chains, {flop_count} flops, lengths "
          f"{min(len(f) for f in chains.values())} to {max(len(f) for f in chains.values())}")
    if problems:
        for problem in problems[:20]:
            print(f"{CHECK}:   {problem}")
        fail(CHECK, f"{len(problems)} chains or flops do not match the netlist")
    print(f"{CHECK}: every chain traced from scan_in to scan_out in list order", flush=True)

    # Write the bench's tables
    lengths = ", ".join(str(len(chains[chain])) for chain in range(width))
    polarity = ", ".join(str(out_inverted[chain]) for chain in range(width))
    (out / "scan_chains.svh").write_text(
        f"localparam int SCAN_WIDTH = {width};\n"
        f"localparam int CHAINS = {width};\n"
        f"localparam int FLOPS = {flop_count};\n"
        f"localparam int MAX_LENGTH = {max(len(f) for f in chains.values())};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit OUT_INVERTED [CHAINS] = '{{{polarity}}};\n")
    with open(out / "scan_flops.svh", "w") as handle:
        handle.write("function automatic void check_flops(int last_edge);\n")
        for chain, flops in sorted(chains.items()):
            for position, flop in enumerate(flops):
                handle.write(f"  check_flop({chain}, {position}, {sv_name(flop)}.QN, "
                             f"{inverted[chain][position]}, last_edge);\n")
        handle.write("endfunction\n")
    netlist_copy = out / "netlist.v"
    kit_copy(args.netlist, netlist_copy)

    # Shift
    results = gate_sim.run(CHECK, args.sim, [BENCH / "scan_shift_tb.sv", netlist_copy] + models,
                           out / "sim.log", args.seconds, [f"+incdir+{out}", f"+incdir+{BENCH}"])
    final = results[-1] if results[-1].startswith("RESULT") else [r for r in results if r.startswith("RESULT")][0]
    if final != f"RESULT PASS {width} chains shifted":
        fail(CHECK, final[len("RESULT FAIL "):] if final.startswith("RESULT FAIL ") else final)
    if width != args.chains:
        fail(CHECK, f"every chain shifts, but the netlist has {width} chains and the plan {args.chains}")
    print(f"{CHECK}: PASS {width} chains, {flop_count} flops shifted")


if __name__ == "__main__":
    main()
