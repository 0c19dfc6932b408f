#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py  gate and diffusion area notes on an abstract's input pins
# ============================================================================
# Each input pin of the abstract gets the gate area of the cell pins that
# its net reaches inside the block (ANTENNAGATEAREA) and the diffusion area
# among them (ANTENNADIFFAREA), such as that of a protection diode, so that
# the level above repairs its own nets into the block as the layout is.

import re
import sys

if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
    sys.exit("usage: lef_antenna.py ABSTRACT_LEF CELL_LEF [PIN MASTER/PIN,...] ...")

abstract, cell_lef = sys.argv[1], sys.argv[2]
loads = dict(zip(sys.argv[3::2], sys.argv[4::2]))

# Gate and diffusion area of every cell pin
pin_area = {"ANTENNAGATEAREA": {}, "ANTENNADIFFAREA": {}}
known = set()
macro = pin = None
with open(cell_lef) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = fields[1]
            known.add(macro)
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] in pin_area and macro and pin:
            table = pin_area[fields[0]]
            table[f"{macro}/{pin}"] = table.get(f"{macro}/{pin}", 0.0) + float(fields[1])

areas = {}
for port, cells in loads.items():
    names = [cell for cell in cells.split(",") if cell]
    unknown = [cell for cell in names if cell.split("/")[0] not in known]
    if unknown:
        sys.exit(f"lef_antenna.py: {port}: no cell LEF entry for {', '.join(unknown)}")
    areas[port] = {kind: sum(table.get(cell, 0.0) for cell in names)
                   for kind, table in pin_area.items()}

lines = []
pin = None
written = 0
with open(abstract) as handle:
    for line in handle:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1).replace("\\", "")
        lines.append(line)
        if pin in areas and re.match(r"\s*DIRECTION\s+INPUT", line):
            indent = line[:len(line) - len(line.lstrip())]
            for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                if areas[pin][kind] > 0:
                    lines.append(f"{indent}{kind} {areas[pin][kind]:.4f} ;\n")
            written += 1

if written != len(areas):
    sys.exit(f"lef_antenna.py: {len(areas)} input pins given, {written} found in {abstract}")

with open(abstract, "w") as handle:
    handle.writelines(lines)
