# ============================================================================
# floorplan.py  L-shaped outline, banks and engines of the top
# ============================================================================

import itertools
import math
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import pins  # noqa: E402

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is a square of two quadrants a side with its northeast quadrant
# removed for the link serializer. The quadrant Q is sized for a utilization
# u of the L by cells, taps, banks and engines. With A the synthesis area of
# cells, banks and engines, and taps taking a share t of the rows outside the
# macros,
#
#   L = A (1 - t) / (u - t)        Q = sqrt(L / 3)
#
# The synthesis of the top gives, with u = 0.44 and t = 0.46 / 28:
#
#   eight banks     8 x 683.10 x 416.54 um       2.2763 mm2
#   four engines    4 x 570.40 x 565.76 um       1.2908 mm2
#   top cells       synthesis, before scan       0.2247 mm2
#   A                                            3.7918 mm2
#
#   L = 3.7918 x 0.9836 / 0.4236                 8.805 mm2
#   Q = sqrt(8.805 / 3)                          1713 um
#
# The quadrant is rounded up to a whole 4 um (1716 um), and the L's bounding
# box is 3432 um a side (11.78 mm2). The east leg takes the engines as two
# pairs: two engines and a 40 um channel take 1181 um of the 1716 um between
# the notch's corner and the core's east edge, and the pairs stand 560 um
# apart.

QUADRANT_STEP = 4.0

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
TAP_SHARE = 0.46 / 28
CORE_MARGIN_X = 22 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE_MASTER = "pair_engine"

# Banks stand with their top edges about 0.8 um above a multiple of 6.9 um,
# where the router reached every pin on the top face.
SRAM_TOP_GRID = 6.9
SRAM_TOP_OFFSET = 0.8
SRAM_TOP_TOLERANCE = 0.1

MACRO_HALO = 10.0
# Each bank faces its nearer edge of the west leg with its port 0 controls
# (addr0, csb0, web0 and clk0 on its left face). Flush with the core's edge,
# those pins had no room for their input buffers, which stood 190 um away at
# the bank's corner, and their nets broke the slew limit at ss by up to
# 3.1 ns (Associator Route, Run 7). The banks stand off both edges of the leg
# by this channel, which leaves 30 um of rows outside the halo.
BANK_EDGE_CHANNEL = 40.0
# Height of the strip above each engine's halo that global placement leaves
# to antenna diodes and pin buffers (um)
ENGINE_PIN_STRIP = 40.0
ENGINE_CHANNEL = 40.0
MIN_ROW_WIDTH = 14.0


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def instance_index(instance, prefix):
    found = re.search(prefix + r"(\d+)", instance.getName())
    if not found:
        raise RuntimeError(f"floorplan: {instance.getName()} has no {prefix} index")
    return int(found.group(1))


def outline_polygons(quadrant):
    side = 2 * quadrant
    die = [(0, 0), (side, 0), (side, quadrant), (quadrant, quadrant), (quadrant, side), (0, side)]

    x0, y0 = CORE_MARGIN_X, CORE_MARGIN_Y
    x1 = snap_down(side - CORE_MARGIN_X, x0, SITE_WIDTH)
    y1 = snap_down(side - CORE_MARGIN_Y, y0, ROW_HEIGHT)
    notch_x = snap_down(quadrant - CORE_MARGIN_X, x0, SITE_WIDTH)
    notch_y = snap_down(quadrant - CORE_MARGIN_Y, y0, ROW_HEIGHT)
    core = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]
    return die, core


def polygon_area(polygon):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]))) / 2


def die_quadrant(block):
    corners = sorted({point.getX() for point in block.getDieAreaPolygon().getPoints()})
    if len(corners) != 3:
        raise RuntimeError("floorplan: the die is not an L")
    return microns(block, corners[1])


def outline(cell_area, utilization):
    area = cell_area * (1 - TAP_SHARE) / (utilization - TAP_SHARE)
    quadrant = QUADRANT_STEP * math.ceil(math.sqrt(area / 3) / QUADRANT_STEP)
    die, core = outline_polygons(quadrant)
    taps = (polygon_area(core) - cell_area) * TAP_SHARE
    print(f"outline: synthesis area {cell_area / 1e6:.4f} mm2, quadrant {quadrant:.0f} um, "
          f"L core {polygon_area(core) / 1e6:.3f} mm2, "
          f"utilization {(cell_area + taps) / polygon_area(core):.3f} against {utilization:.2f}")
    return [value for point in die for value in point], [value for point in core for value in point]


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Group g takes the g-th row of the west leg from the south. The phi bank
# (even) stands in R0 by the west edge and the z bank (odd) mirrored by the
# notch, so that both write ports face south to their builders,
# both read ports' controls face the gap between them, and both read buses
# face north to the read registers.

def bank_rows(core, height):
    x0, y0 = core[0]
    top = core[4][1]
    band = (top - y0 - 4 * height) / 5
    rows = []
    for group in range(4):
        target = y0 + band * (group + 1) + height * group
        candidates = []
        for step in range(-12, 13):
            y = snap_down(target, y0, ROW_HEIGHT) + step * ROW_HEIGHT
            residue = (y + height - SRAM_TOP_OFFSET) % SRAM_TOP_GRID
            residue = min(residue, SRAM_TOP_GRID - residue)
            candidates.append((residue > SRAM_TOP_TOLERANCE, abs(y - target), y))
        rows.append(min(candidates)[2])
    return rows


def place_banks(block, core):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(banks) != 8:
        raise RuntimeError(f"floorplan: found {len(banks)} banks of {SRAM_MASTER}, expected 8")
    width = microns(block, banks[0].getMaster().getWidth())
    height = microns(block, banks[0].getMaster().getHeight())
    x0 = core[0][0]
    notch_x = core[3][0]
    rows = bank_rows(core, height)

    placed = {}
    for bank in banks:
        index = instance_index(bank, "u_bank")
        group = index // 2
        if index % 2 == 0:
            x, orient = snap_down(x0 + BANK_EDGE_CHANNEL, x0, SITE_WIDTH), "R0"
        else:
            x, orient = snap_down(notch_x - width - BANK_EDGE_CHANNEL, x0, SITE_WIDTH), "MY"
        bank.setOrient(orient)
        bank.setLocation(dbu(block, x), dbu(block, rows[group]))
        bank.setPlacementStatus("FIRM")
        halo = dbu(block, MACRO_HALO)
        odb.dbBox_create(bank, halo, halo, halo, halo)
        placed[index] = (x, rows[group], width, height)
    return placed


# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# The engines are square and stand as two pairs against the east edge of
# the east leg: the south pair in R0 on the south edge with its pins on its
# north face, the north pair mirrored (MX) under the notch with its pins on
# its south face. All four pin fields face the band between the pairs,
# where the merger and the engines' buses are placed. The leg's width west
# of the pairs is left to the point ports on the notch and the routes from
# the bend. Each read bus runs from the read registers on the north face of
# its banks to its engine, so groups are given positions that make the
# longest of those runs shortest, then the next longest, and so on.

def assign_positions(bank_places, engine_places):
    registers = {}
    for group in range(4):
        phi = bank_places[2 * group]
        z = bank_places[2 * group + 1]
        registers[group] = ((phi[0] + z[0] + z[2]) / 2, phi[1] + phi[3])
    best = None
    for order in itertools.permutations(range(4)):
        runs = sorted((abs(registers[group][0] - engine_places[position][0]) +
                       abs(registers[group][1] - engine_places[position][1])
                       for position, group in enumerate(order)), reverse=True)
        if best is None or runs < best[0]:
            best = (runs, order)
    return best[0][0], best[1]


def place_engines(block, core, bank_places):
    engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == ENGINE_MASTER]
    if len(engines) != 4:
        raise RuntimeError(f"floorplan: found {len(engines)} instances of {ENGINE_MASTER}, expected 4")
    width = microns(block, engines[0].getMaster().getWidth())
    height = microns(block, engines[0].getMaster().getHeight())
    x0, y0 = core[0]
    x1 = core[1][0]
    notch_x, notch_y = core[3]

    channel = snap_down(ENGINE_CHANNEL, 0.0, SITE_WIDTH)
    east = snap_down(x1 - width, x0, SITE_WIDTH)
    west = snap_down(east - channel - width, x0, SITE_WIDTH)
    south = y0
    north = snap_down(notch_y - height, y0, ROW_HEIGHT)
    band = north - south - height - 2 * MACRO_HALO
    if west < notch_x + 2 * MACRO_HALO:
        raise RuntimeError(f"floorplan: two engines of {width:.2f} um do not fit the east leg")
    if band < 100.0:
        raise RuntimeError(f"floorplan: engines of {height:.2f} um leave a band of {band:.0f} um between the pairs")

    corners = [(west, south, "R0"), (east, south, "R0"), (west, north, "MX"), (east, north, "MX")]
    places = [(x + width / 2, y + height if orient == "R0" else y) for x, y, orient in corners]
    longest, order = assign_positions(bank_places, places)
    print(f"floorplan: engine positions (south-west, south-east, north-west, north-east) serve groups "
          f"{list(order)}, longest read run {longest:.0f} um, band {band:.0f} um")

    for engine in engines:
        group = instance_index(engine, "u_engine")
        x, y, orient = corners[order.index(group)]
        engine.setOrient(orient)
        engine.setLocation(dbu(block, x), dbu(block, y))
        engine.setPlacementStatus("FIRM")
        halo = dbu(block, MACRO_HALO)
        odb.dbBox_create(engine, halo, halo, halo, halo)


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def block_notch(block, die, quadrant):
    side = dbu(block, die[1][0])
    corner = dbu(block, quadrant)
    odb.dbBlockage_create(block, corner, corner, side, side)
    tech = block.getDataBase().getTech()
    for name in ("li1", "met1", "met2", "met3", "met4", "met5"):
        odb.dbObstruction_create(block, tech.findLayer(name), corner, corner, side, side)


def block_engine_pin_strips(block):
    # Every long net into an engine ends at its pin field, and the global
    # route's antenna repair puts its diodes beside those pins. With logic
    # and buffers placed there as well, 1,180 diodes and the rest filled
    # 65% of 150 x 100 um above an engine (Associator Route, Run 4), where
    # the detailed route of run 3 could not finish. A strip beyond each
    # engine's halo on its pin face is kept free of global placement, so
    # that the diodes and the pins' buffers have it to themselves.
    halo = dbu(block, MACRO_HALO)
    strip = dbu(block, ENGINE_PIN_STRIP)
    for engine in block.getInsts():
        if engine.getMaster().getName() != ENGINE_MASTER:
            continue
        box = engine.getBBox()
        if engine.getOrient() == "MX":
            low, high = box.yMin() - halo - strip, box.yMin() - halo
        else:
            low, high = box.yMax() + halo, box.yMax() + halo + strip
        blockage = odb.dbBlockage_create(block, box.xMin() - halo, low, box.xMax() + halo, high)
        blockage.setSoft()


def block_engine_channels(block):
    # The placer fills narrow channels between macros with logic that has no
    # reason to be there, so the channel between the engines of a pair is
    # kept free of global placement. Buffers may still be legalized into it.
    engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == ENGINE_MASTER]
    for row in sorted({engine.getBBox().yMin() for engine in engines}):
        pair = sorted((engine for engine in engines if engine.getBBox().yMin() == row),
                      key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(pair, pair[1:]):
            blockage = odb.dbBlockage_create(block, west.getBBox().xMax(), west.getBBox().yMin(),
                                             east.getBBox().xMin(), east.getBBox().yMax())
            blockage.setSoft()


# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

def place_macros(design, block):
    quadrant = die_quadrant(block)
    die, core = outline_polygons(quadrant)
    bank_places = place_banks(block, core)
    place_engines(block, core, bank_places)
    block_notch(block, die, quadrant)
    block_engine_channels(block)
    block_engine_pin_strips(block)
    design.evalTclString(f"cut_rows -halo_width_x {MACRO_HALO} -halo_width_y {MACRO_HALO} "
                         f"-row_min_width {MIN_ROW_WIDTH}")


def place_pins(design, block, layer_name):
    pins.place_pins(block)
