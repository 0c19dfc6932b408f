#!/usr/bin/env python3
# ============================================================================
# layer_rc.py  per-corner wire RC from OpenRCX rules
# ============================================================================

import argparse
import pathlib
import re

# Rule files count li1 as metal 1
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Routing pitch and width
TRACKS = {
    "li1":  (0.46, 0.17),
    "met1": (0.34, 0.14),
    "met2": (0.46, 0.14),
    "met3": (0.68, 0.30),
    "met4": (0.92, 0.30),
    "met5": (3.40, 1.60),
}

# Via resistance in kohm, as the kit's platform gives it
VIAS = {
    "mcon": 9.249146e-3,
    "via":  4.5e-3,
    "via2": 3.368786e-3,
    "via3": 0.376635e-3,
    "via4": 0.00580e-3,
}


def read_tables(path):
    tables = {}
    lines = pathlib.Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        header = re.match(r"^Metal (\d) (.+)$", lines[index])
        if header and index + 1 < len(lines) and lines[index + 1].startswith("DIST count"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(field) for field in lines[index].split()])
                index += 1
            tables[(int(header.group(1)), header.group(2).strip())] = rows
        index += 1
    return tables


def interpolate(rows, spacing, column):
    points = [(row[0], row[column]) for row in rows if row[0] > 0 and row[1] > 0]
    points.sort()
    if spacing <= points[0][0]:
        return points[0][1]
    for (left, left_value), (right, right_value) in zip(points, points[1:]):
        if left <= spacing <= right:
            share = (spacing - left) / (right - left)
            return left_value + share * (right_value - left_value)
    return points[-1][1]


def layer_values(tables, number, name):
    pitch, width = TRACKS[name]
    resistance = tables[(number, "RESOVER 0")][0][3]

    # A wire between neighbours one free track away on each side, over each
    # lower layer in turn; the mean stands for a mixed routing.
    spacing = 2 * pitch - width
    totals = []
    for (layer, kind), rows in tables.items():
        if layer != number or not re.fullmatch(r"OVER \d", kind):
            continue
        coupling = interpolate(rows, spacing, 1)
        ground = interpolate(rows, spacing, 2)
        totals.append(2 * coupling + ground)
    capacitance = sum(totals) / len(totals)
    return resistance, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    lines = []
    for corner, path in (("ss", arguments.slow), ("tt", arguments.typical), ("ff", arguments.fast)):
        tables = read_tables(path)
        lines.append(f"# {pathlib.Path(path).name}")
        lines.append(f"set ::layer_rc({corner}) {{")
        for number, name in enumerate(LAYERS, start=1):
            resistance, capacitance = layer_values(tables, number, name)
            lines.append(f"  {{-layer {name:5} -resistance {resistance:.6e} -capacitance {capacitance:.6e}}}")
        for via, resistance in VIAS.items():
            lines.append(f"  {{-via   {via:5} -resistance {resistance:.6e}}}")
        lines.append("}")
    text = "\n".join(lines) + "\n"

    if arguments.out.is_file() and arguments.out.read_text() == text:
        return
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
