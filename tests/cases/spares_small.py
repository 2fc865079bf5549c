#!/usr/bin/env python3
"""Small block with spare groups in both domains, its DEF and spare list"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from check_spares import HEADER, KINDS, lef_pins  # noqa: E402

UNITS = 1000
DIE = (0, 0, 100000, 50000)
CORE = (1080, 1080, 98920, 48920)
SITE, ROW_HEIGHT = 54, 270
DOMAIN_GAP = 1080
TEL_BOX = (40176, 15120, 70200, 35100)

# Group origins (lower left, in DEF units) and domains
GROUPS = [((19980, 11340), "PD_MAIN"), ((19980, 37800), "PD_MAIN"), ((54000, 4320), "PD_MAIN"),
          ((54000, 43200), "PD_MAIN"), ((84780, 11340), "PD_MAIN"), ((84780, 37800), "PD_MAIN"),
          ((54000, 24300), "PD_TEL")]

# Kinds packed four rows high, as the flow packs them
PACK = [["flop1", "flop2"], ["icg", "xor2", "xnor2", "mux2"],
        ["nand3", "nor3", "aoi21", "oai21", "nand2", "nor2"],
        ["and2", "or2", "buf", "inv", "tiehi", "tielo", "input_tie"]]


def rows():
    found = []
    for index, y in enumerate(range(CORE[1], CORE[3], ROW_HEIGHT)):
        segments = [(CORE[0], CORE[2])]
        if TEL_BOX[1] - DOMAIN_GAP <= y < TEL_BOX[3] + DOMAIN_GAP:
            segments = [(CORE[0], TEL_BOX[0] - DOMAIN_GAP), (TEL_BOX[2] + DOMAIN_GAP, CORE[2])]
            if TEL_BOX[1] <= y < TEL_BOX[3]:
                segments.insert(1, (TEL_BOX[0], TEL_BOX[2]))
        for part, (x0, x1) in enumerate(segments):
            found.append((f"ROW_{index}_{part}", x0, y, "N" if index % 2 == 0 else "FS", (x1 - x0) // SITE))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    macros = lef_pins(args.lefs)

    # Place the groups
    components = [("u_reset_buffer", "BUFx2_ASAP7_75t_R", (2160, 2160), "N")]
    listed = []
    supplies = {"VDD": ["u_reset_buffer"], "VDD_TEL": []}
    tel_members = []
    tie_nets = {}
    for group, ((x0, y0), domain) in enumerate(GROUPS):
        pins = [(f"spare_g{group}_input_tie", "L")]
        for row, kinds in enumerate(PACK):
            x = x0
            y = y0 + row * ROW_HEIGHT
            orient = "N" if ((y - CORE[1]) // ROW_HEIGHT) % 2 == 0 else "FS"
            for kind in kinds:
                cell = "TIELOx1_ASAP7_75t_R" if kind == "input_tie" else KINDS[kind]
                name = f"spare_g{group}_{kind}"
                components.append((name, cell, (x, y), orient))
                supplies["VDD_TEL" if domain == "PD_TEL" else "VDD"].append(name)
                if domain == "PD_TEL":
                    tel_members.append(name)
                if kind != "input_tie":
                    listed.append([str(group), name, kind, cell, domain, f"{x / UNITS:.3f}", f"{y / UNITS:.3f}", orient])
                    pins += [(name, pin) for pin, direction in sorted(macros[cell]["pins"].items())
                             if direction == "INPUT"]
                x += round(macros[cell]["size"][0] * UNITS)
        tie_nets[f"spare_g{group}_low"] = pins

    # Write the DEF
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]
    lines += [f"ROW {name} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;"
              for name, x, y, orient, count in rows()]
    lines += ["REGIONS 1 ;", f"    - PD_TEL ( {TEL_BOX[0]} {TEL_BOX[1]} ) ( {TEL_BOX[2]} {TEL_BOX[3]} ) + TYPE FENCE ;",
              "END REGIONS", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {cell} + FIXED ( {x} {y} ) {orient} ;" for name, cell, (x, y), orient in components]
    lines += ["END COMPONENTS", "PINS 1 ;", "    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
              "SPECIALNETS 3 ;"]
    for net in ("VDD", "VDD_TEL"):
        lines.append(f"    - {net} ( PIN {net} ) " + " ".join(f"( {name} VDD )" for name in supplies[net])
                     + " + USE POWER ;")
    lines += ["    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;", "END SPECIALNETS", f"NETS {len(tie_nets) + 1} ;",
              "    - rst_n ( PIN rst_n ) ( u_reset_buffer A ) + USE SIGNAL ;"]
    for net, pins in tie_nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "GROUPS 1 ;", "    - PD_TEL " + " ".join(tel_members) + " + REGION PD_TEL ;",
              "END GROUPS", "END DESIGN"]
    (out / "small.def").write_text("\n".join(lines) + "\n")

    # Write the spare list
    with open(out / "small_spares.tsv", "w") as handle:
        handle.write("\t".join(HEADER) + "\n")
        for line in listed:
            handle.write("\t".join(line) + "\n")
    print(f"spares small: {len(GROUPS)} groups, {len(listed)} spares in {out / 'small.def'} "
          f"and {out / 'small_spares.tsv'}")


if __name__ == "__main__":
    main()
