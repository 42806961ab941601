#!/usr/bin/env python3
# Writes the synthesized patch netlist (Yosys JSON) as Tcl lists for the insertion script:
# patch_ports holds {name direction bit}, patch_cells {name master {pin bit ...}}.
import json
import sys

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["eco1_patch"]

ports = []
for name, port in module["ports"].items():
    if len(port["bits"]) != 1:
        sys.exit(f"port {name} is not split into bits")
    bit = port["bits"][0]
    if not isinstance(bit, int):
        sys.exit(f"port {name} is the constant {bit}")
    ports.append(f"{{{{{name}}} {port['direction']} {bit}}}")

cells = []
for name, cell in sorted(module["cells"].items()):
    if not cell["type"].startswith("sg13g2_"):
        sys.exit(f"cell {name} is not a kit cell: {cell['type']}")
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        if len(bits) != 1 or not isinstance(bits[0], int):
            sys.exit(f"pin {name}/{pin} is not one net")
        pins.append(f"{pin} {bits[0]}")
    cells.append(f"{{{name} {cell['type']} {{{' '.join(pins)}}}}}")

with open(sys.argv[2], "w") as out:
    out.write("set patch_ports {\n  " + "\n  ".join(ports) + "\n}\n")
    out.write("set patch_cells {\n  " + "\n  ".join(cells) + "\n}\n")
