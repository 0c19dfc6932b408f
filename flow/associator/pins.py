# ============================================================================
# pins.py  port placement on the L outline of the top
# ============================================================================

import pathlib
import re

import odb

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE_MASTER = "pair_engine"

# Vertical edges take met3 pins and horizontal edges met2 pins, each centred
# on a routing track.
EDGE_LAYERS = {
    "west": "met3",
    "notch_vertical": "met3",
    "south": "met2",
    "notch_horizontal": "met2",
}
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
PIN_WIDTH = {"met2": 0.28, "met3": 0.30}
PIN_DEPTH = 1.2

HIT_PITCH = 4.08
NOTCH_PITCH = 4.08
SCAN_PITCH = 4.6
SCAN_CLEARANCE = 20.0
CORNER_CLEARANCE = 4.0


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def ports(block, pattern):
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    if not found:
        raise RuntimeError(f"pins: no port matches {pattern}")
    return found


def bit(bterm):
    found = re.search(r"\[(\d+)\]$", bterm.getName())
    return int(found.group(1)) if found else -1


def by_bit(bterms):
    return sorted(bterms, key=bit)


def place(block, bterm, edge, position, quadrant):
    layer_name = EDGE_LAYERS[edge]
    layer = block.getDataBase().getTech().findLayer(layer_name)
    centre = on_track(layer_name, position)
    half = PIN_WIDTH[layer_name] / 2
    if edge == "west":
        box = (0.0, centre - half, PIN_DEPTH, centre + half)
    elif edge == "south":
        box = (centre - half, 0.0, centre + half, PIN_DEPTH)
    elif edge == "notch_vertical":
        box = (quadrant - PIN_DEPTH, centre - half, quadrant, centre + half)
    else:
        box = (centre - half, quadrant - PIN_DEPTH, centre + half, quadrant)

    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *(dbu(block, value) for value in box))
    pin.setPlacementStatus("FIRM")


def place_run(block, bterms, edge, start, pitch, quadrant):
    for index, bterm in enumerate(bterms):
        place(block, bterm, edge, start + index * pitch, quadrant)


def notch_corner(block):
    die = block.getDieAreaPolygon().getPoints()
    xs = sorted({point.getX() for point in die})
    return microns(block, xs[1])


# ----------------------------------------------------------------------------
# Hook
# ----------------------------------------------------------------------------

def place_pins(block):
    quadrant = notch_corner(block)

    # Hit streams beside their banks
    # Each group's two streams sit on the west edge in the band south of its
    # bank row, where the builders are placed, in ascending stream order.
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    rows = sorted({microns(block, bank.getBBox().yMin()) for bank in banks})
    if len(rows) != 4:
        raise RuntimeError(f"pins: expected four bank rows, found {len(rows)}")
    bank_height = microns(block, banks[0].getMaster().getHeight())
    for group, row in enumerate(rows):
        stream_pins = []
        for stream in (2 * group, 2 * group + 1):
            data = [bterm for bterm in ports(block, r"hit_data\[\d+\]")
                    if 32 * stream <= bit(bterm) < 32 * stream + 32]
            stream_pins += by_bit(data)
            stream_pins += [block.findBTerm(f"hit_valid[{stream}]"), block.findBTerm(f"hit_ready[{stream}]")]
        floor = microns(block, block.getCoreArea().yMin()) if group == 0 else rows[group - 1] + bank_height
        start = max(floor, row - len(stream_pins) * HIT_PITCH - 20.0)
        place_run(block, stream_pins, "west", start, HIT_PITCH, quadrant)

    # Clocks, resets and ring on the notch's vertical edge
    # core_clk takes the inner corner, which lies nearest the centroid of the L.
    clocks = ("core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "ring_in_frame")
    notch_vertical = [block.findBTerm(name) for name in clocks]
    notch_vertical += by_bit(ports(block, r"ring_in_data\[\d+\]"))
    notch_vertical += [block.findBTerm("ring_out_frame")]
    notch_vertical += by_bit(ports(block, r"ring_out_data\[\d+\]"))
    place_run(block, notch_vertical, "notch_vertical", quadrant + CORNER_CLEARANCE, NOTCH_PITCH, quadrant)

    # Points in the serializer's order from the inner corner
    notch_horizontal = []
    for line in (pathlib.Path(__file__).parent / "point_pins.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name = line.split()[1]
        bterm = block.findBTerm(name)
        if bterm is None:
            raise RuntimeError(f"pins: point_pins.txt names {name}, which the design lacks")
        notch_horizontal.append(bterm)
    place_run(block, notch_horizontal, "notch_horizontal", quadrant + CORNER_CLEARANCE, NOTCH_PITCH, quadrant)

    # Scan and test on the south edge
    # Each engine's chains pass straight through to its scan pins. Every
    # scan port stands with the top's own on the south edge of the east leg,
    # west of the engine pairs, which the chains of both pairs reach through
    # the band between them. The engines keep 30% of the period at their scan
    # pins, which leaves the top 2.5 ns for the wire at the 12.5 ns func period.
    south = [block.findBTerm("scan_en"), block.findBTerm("test_mode")]
    for chain_in, chain_out in zip(by_bit(ports(block, r"scan_in\[\d+\]")),
                                   by_bit(ports(block, r"scan_out\[\d+\]"))):
        south += [chain_in, chain_out]
    engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == ENGINE_MASTER]
    if not engines:
        raise RuntimeError("pins: the top has no engines")
    west_engine = min(microns(block, engine.getBBox().xMin()) for engine in engines)
    length = (len(south) - 1) * SCAN_PITCH
    start = (quadrant + west_engine - length) / 2
    if start < quadrant or start + length > west_engine - SCAN_CLEARANCE:
        raise RuntimeError(f"pins: {len(south)} scan ports do not fit the south edge west of the engines")
    place_run(block, south, "south", start, SCAN_PITCH, quadrant)

    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if missing:
        raise RuntimeError(f"pins: ports left unplaced: {' '.join(missing)}")
