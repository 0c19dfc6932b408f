# ============================================================================
# floorplan.py  pair engine outline and north-edge pins
# ============================================================================

import math
import re

import odb

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The top places four engines side by side in a quadrant of about 1.7 to
# 1.8 mm, with channels of up to 40 um, so each engine may be at most
# (1700 - 3 * 40) / 4 = 395 um wide. The die is held at 389.16 um: 826 sites
# (379.96 um) of core and 4.6 um on either side. The height follows from
# the area.
#
# Taps of 0.46 um stand every 28 um along each row (14 um reach either
# way), about 1.6% of the core. With synthesis cell area A and a target u
# for cells and taps, the core needs A / (u - 0.016) of area.

CORE_SITES  = 826
MARGIN_X    = 4.60
MARGIN_Y    = 5.44
TAP_SHARE   = 0.46 / 28


def outline(cell_area, utilization):
    core_width = CORE_SITES * SITE_WIDTH
    core_area = cell_area / (utilization - TAP_SHARE)
    rows = math.ceil(core_area / core_width / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    die = (0.0, 0.0, core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    return die, core


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All pins lie on the north edge, in the order of the data flow at the top
# from west to east. The clock and reset sit in the middle of the edge.

PIN_ORDER = [
    "load_valid", "load_first", "load_tag", "load_sector", "load_layer",
    "load_phi_count", "load_z_count", "load_phi", "load_z", "load_credit",
    "cut_time", "cut_amplitude", "cut_spare",
    "core_clk", "core_rst_n",
    "point_valid", "point_data", "point_credit", "page_error",
    "scan_en", "scan_in", "scan_out",
]

PIN_WIDTH   = 0.14
PIN_LENGTH  = 1.00
EDGE_CLEAR  = 10.0


def pin_key(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    base, bit = match.group(1), int(match.group(2) or 0)
    if base not in PIN_ORDER:
        raise SystemExit(f"floorplan.py: port {name} has no place in the pin order")
    return PIN_ORDER.index(base), bit


def place_pins(design, block, layer_name):
    dbu = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer(layer_name)
    die = block.getDieArea()

    bterms = sorted(block.getBTerms(), key=lambda bterm: pin_key(bterm.getName()))
    pitch = layer.getPitchX()
    offset = layer.getOffsetX()
    first = die.xMin() + int(EDGE_CLEAR * dbu)
    last = die.xMax() - int(EDGE_CLEAR * dbu)
    step = ((last - first) // max(len(bterms) - 1, 1)) // pitch * pitch
    if step < 2 * pitch:
        raise SystemExit(f"floorplan.py: {len(bterms)} pins do not fit the north edge")
    start = first + (last - first - step * (len(bterms) - 1)) // 2
    start = (start - offset) // pitch * pitch + offset

    half_width = int(PIN_WIDTH * dbu) // 2
    length = int(PIN_LENGTH * dbu)
    for index, bterm in enumerate(bterms):
        x = start + index * step
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, x - half_width, die.yMax() - length, x + half_width, die.yMax())
        pin.setPlacementStatus("FIRM")
