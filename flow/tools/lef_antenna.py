#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py  gate area notes on an abstract's input pins
# ============================================================================

import re
import sys

if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
    sys.exit("usage: lef_antenna.py ABSTRACT_LEF CELL_LEF [PIN MASTER/PIN,...] ...")

abstract, cell_lef = sys.argv[1], sys.argv[2]
loads = dict(zip(sys.argv[3::2], sys.argv[4::2]))

# Gate area of every cell pin
gate_area = {}
macro = pin = None
with open(cell_lef) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "ANTENNAGATEAREA" and macro and pin:
            gate_area[f"{macro}/{pin}"] = gate_area.get(f"{macro}/{pin}", 0.0) + float(fields[1])

areas = {}
for port, cells in loads.items():
    areas[port] = sum(gate_area.get(cell, 0.0) for cell in cells.split(",") if cell)

lines = []
pin = None
with open(abstract) as handle:
    for line in handle:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1).replace("\\", "")
        lines.append(line)
        if areas.get(pin, 0.0) > 0 and re.match(r"\s*DIRECTION\s+INPUT", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {areas[pin]:.4f} ;\n")

with open(abstract, "w") as handle:
    handle.writelines(lines)
