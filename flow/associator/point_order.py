#!/usr/bin/env python3
# ============================================================================
# point_order.py  point pin order from the interface datasheet
# ============================================================================
"""Usage: flow/associator/point_order.py [--check] [--interface FILE]
       [--specification FILE] [--out FILE]

Writes flow/associator/point_pins.txt from the point pin order table of the
interface datasheet. With --check the file is compared instead of written.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
INTERFACE = ROOT / "doc" / "interface.rst"
SPECIFICATION = ROOT / "doc" / "specification.rst"
PIN_FILE = ROOT / "flow" / "associator" / "point_pins.txt"

ORDER_SECTION = "2.3 Point pin order"
FORMAT_SECTION = "5. Point output"
ORDER_COLUMNS = ["Positions", "Port", "Bits", "Direction", "Field"]
FORMAT_COLUMNS = ["Bits", "Field", "Meaning"]
DIRECTIONS = {"out": "output", "in": "input"}


class OrderError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def heading(lines, index):
    return index + 1 < len(lines) and re.match(r"\d+(\.\d+)*\.? \S", lines[index]) is not None \
        and re.fullmatch(r"-{3,}|={3,}", lines[index + 1]) is not None


def section_lines(path, title):
    """Lines from a numbered heading up to the next one."""
    if not path.is_file():
        raise OrderError(f"no file {path}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line == title and heading(lines, index)]
    if len(starts) != 1:
        raise OrderError(f"{path.name} has {len(starts)} sections {title!r}, expected one")
    body = []
    for index in range(starts[0] + 2, len(lines)):
        if heading(lines, index):
            break
        body.append(lines[index])
    return body


def first_table(lines, columns, where):
    """Rows of the first simple table whose header is COLUMNS."""
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    for first, second, third in zip(rules, rules[1:], rules[2:]):
        starts = [match.start() for match in re.finditer(r"=+", lines[first])]
        header = cells(lines[first + 1], starts)
        if header != columns or second != first + 2:
            continue
        rows = []
        for line in lines[second + 1:third]:
            if not line.strip():
                raise OrderError(f"{where}: blank line inside the table")
            if line[:starts[0]].strip() or any(line[start - 1:start].strip() for start in starts[1:]):
                raise OrderError(f"{where}: row {line.strip()!r} does not fit the columns")
            rows.append(dict(zip(columns, cells(line, starts))))
        return rows
    raise OrderError(f"{where}: no table with the columns {' '.join(columns)}")


def cells(line, starts):
    bounds = starts[1:] + [len(line) + 1]
    return [line[start:end].strip() for start, end in zip(starts, bounds)]


def bit_range(text, where):
    found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", text)
    if not found:
        raise OrderError(f"{where}: bits {text!r} are not [high:low]")
    high = int(found.group(1))
    low = int(found.group(2)) if found.group(2) is not None else high
    if high < low:
        raise OrderError(f"{where}: bits {text} run downwards")
    return high, low


# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

def point_format(path):
    where = f"{path.name}, section {FORMAT_SECTION}"
    fields = {}
    for row in first_table(section_lines(path, FORMAT_SECTION), FORMAT_COLUMNS, where):
        fields[bit_range(row["Bits"], where)] = row["Field"]
    return fields


def pin_order(interface, specification):
    where = f"{interface.name}, section {ORDER_SECTION}"
    fields = point_format(specification)
    width = max(high for high, _ in fields) + 1
    pins = []
    for row in first_table(section_lines(interface, ORDER_SECTION), ORDER_COLUMNS, where):
        found = re.fullmatch(r"(\d+)(?:-(\d+))?", row["Positions"])
        if not found:
            raise OrderError(f"{where}: positions {row['Positions']!r} are not N or N-M")
        first = int(found.group(1))
        last = int(found.group(2) or first)
        if first != len(pins) + 1 or last < first:
            raise OrderError(f"{where}: positions {row['Positions']} do not follow position {len(pins)}")
        if row["Direction"] not in DIRECTIONS:
            raise OrderError(f"{where}: direction {row['Direction']!r} is neither in nor out")
        direction = DIRECTIONS[row["Direction"]]

        # Single-bit ports
        if not row["Bits"]:
            if first != last or row["Field"]:
                raise OrderError(f"{where}: {row['Port']} has no bits but takes {row['Positions']}")
            pins.append((row["Port"], direction))
            continue

        # One field of the point word, low bit first
        high, low = bit_range(row["Bits"], where)
        if last - first != high - low:
            raise OrderError(f"{where}: {row['Positions']} hold {last - first + 1} pins for {row['Bits']}")
        if fields.get((high, low)) != row["Field"]:
            raise OrderError(f"{where}: {row['Port']}{row['Bits']} is {row['Field']!r}, the point format of "
                             f"{specification.name} gives {fields.get((high, low))!r}")
        pins += [(f"{row['Port']}[{bit}]", direction) for bit in range(low, high + 1)]

    names = [name for name, _ in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise OrderError(f"{where}: pins placed twice: {' '.join(repeated)}")
    missing = [f"point_data[{bit}]" for bit in range(width) if f"point_data[{bit}]" not in names]
    if missing:
        raise OrderError(f"{where}: pins without a position: {' '.join(missing)}")
    return pins


def render(pins):
    lines = [
        "# " + "=" * 76,
        "# point_pins.txt  point pins along the notch's horizontal edge",
        "# " + "=" * 76,
        "# Generated by flow/associator/point_order.py from the Strip Hit Associator",
        "# Interface, section 2.3. Do not edit; change the table and run it again.",
        "# Position 1 is nearest the inner corner of the L.",
        "",
        f"{'# position':<11} {'pin':<16} direction",
    ]
    lines += [f"{position:<11} {name:<16} {direction}" for position, (name, direction) in enumerate(pins, start=1)]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][len("Usage: "):])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--interface", type=pathlib.Path, default=INTERFACE)
    parser.add_argument("--specification", type=pathlib.Path, default=SPECIFICATION)
    parser.add_argument("--out", type=pathlib.Path, default=PIN_FILE)
    options = parser.parse_args(arguments)

    try:
        text = render(pin_order(options.interface, options.specification))
    except OrderError as error:
        print(f"point_order: FAIL {error}")
        return 1

    if options.check:
        if not options.out.is_file():
            print(f"point_order: FAIL no file {options.out}")
            return 1
        if options.out.read_text() != text:
            print(f"point_order: FAIL {options.out} differs from the table, run point_order.py")
            return 1
        print(f"point_order: {options.out} matches the table")
        return 0

    options.out.write_text(text)
    print(f"point_order: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
