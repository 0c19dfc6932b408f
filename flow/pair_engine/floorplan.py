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
# The core is a given number of sites wide (setting core_sites) with 4.6 um
# on either side, and its height follows from the area. The top places the
# engines as two facing pairs, which lets the engine be square: 1,220 sites
# (561.2 um) for a core of about 311,000 um2. Side by side, four engines
# had to stay under 395 um (826 sites).
#
# Taps of 0.46 um stand every 28 um along each row (14 um reach either
# way), about 1.6% of the core. With synthesis cell area A and a target u
# for cells and taps, the core needs A / (u - 0.016) of area.

CORE_SITES  = 1220
MARGIN_X    = 4.60
MARGIN_Y    = 5.44
TAP_SHARE   = 0.46 / 28


def outline(cell_area, utilization, core_sites=CORE_SITES):
    core_width = core_sites * SITE_WIDTH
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


# ----------------------------------------------------------------------------
# Matrix array (setting matrix_array)
# ----------------------------------------------------------------------------
# The pair matrix is an N x N array of evaluators: evaluator (i, j) takes
# phi hit i and z hit j and ends in the evaluation registers
# u_matrix.g_eval_bank[i].candidate_row_e[j] and quality_row_e[8j..8j+7].
# Synthesis renames its logic cells, so each cell is given to the
# evaluators whose registers it feeds, tracing back from their D pins to
# other registers and the ports. Cells that feed one evaluator only form its
# group. Each group is fenced into tile (i, j) of an array in the south of
# the core: phi hit i along row i (y), z hit j down column j (x), so that a
# phi field runs along a row and a z field down a column. The channels
# between the tiles are left to the orderings, the row and column
# registers, and the tree and repair buffers, which join no group.

EVAL_REGISTER = re.compile(
    r"u_matrix\.g_eval_bank\\?\[(\d+)\\?\]\.(candidate_row_e|quality_row_e)\\?\[(\d+)\\?\]")


def is_register(inst):
    master = inst.getMaster().getName()
    return re.search(r"__(s?df|dl|sdlclkp|dlclkp)", master) is not None


def evaluator_groups(block, n):
    owners = {}
    registers = {}
    for inst in block.getInsts():
        match = EVAL_REGISTER.match(inst.getName())
        if not match:
            continue
        i, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        j = index if kind == "candidate_row_e" else index // 8
        registers.setdefault((i, j), []).append(inst)
    if len(registers) != n * n:
        raise SystemExit(f"floorplan.py: found {len(registers)} evaluators, expected {n * n}")
    for key, flops in registers.items():
        seen = set()
        stack = []
        for flop in flops:
            for iterm in flop.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getName() == "D" and iterm.getNet():
                    stack.append(iterm.getNet())
        while stack:
            net = stack.pop()
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                driver = iterm.getInst()
                if is_register(driver) or driver.getId() in seen:
                    continue
                seen.add(driver.getId())
                owners.setdefault(driver.getId(), set()).add(key)
                for pin in driver.getITerms():
                    if pin.isInputSignal() and pin.getNet():
                        stack.append(pin.getNet())
    groups = {key: list(flops) for key, flops in registers.items()}
    shared = 0
    for inst in block.getInsts():
        keys = owners.get(inst.getId())
        if keys is None:
            continue
        if len(keys) == 1:
            groups[next(iter(keys))].append(inst)
        else:
            shared += 1
    return groups, shared


def place_regions(design, block, setting):
    if int(setting("matrix_array", "0")) == 0:
        return
    n = int(setting("matrix_size", "6"))
    fill = float(setting("matrix_fence_fill", "0.5"))
    channel = float(setting("matrix_channel", "10"))
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    groups, shared = evaluator_groups(block, n)

    def area(insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu ** 2

    largest = max(area(insts) for insts in groups.values())
    pitch_x = (core.xMax() - core.xMin()) / dbu / n
    fence_width = pitch_x - channel
    fence_height = math.ceil(largest / fill / fence_width / ROW_HEIGHT) * ROW_HEIGHT
    pitch_y = fence_height + channel
    total = sum(area(insts) for insts in groups.values())
    print(f"matrix array: {n} x {n} evaluators, {sum(len(g) for g in groups.values())} cells, "
          f"{total:.0f} um2; {shared} cells shared by several evaluators stay free")
    print(f"matrix array: tiles {fence_width:.1f} x {fence_height:.1f} um at a pitch of "
          f"{pitch_x:.1f} x {pitch_y:.1f} um, {n * pitch_y:.0f} um of the core's "
          f"{(core.yMax() - core.yMin()) / dbu:.0f} um height")
    for (i, j), insts in sorted(groups.items()):
        x0 = core.xMin() / dbu + j * pitch_x + channel / 2
        y0 = core.yMin() / dbu + i * pitch_y + channel / 2
        region = odb.dbRegion_create(block, f"matrix_evaluator_{i}_{j}")
        region.setRegionType("EXCLUSIVE")
        odb.dbBox_create(region, int(x0 * dbu), int(y0 * dbu),
                         int((x0 + fence_width) * dbu), int((y0 + fence_height) * dbu))
        group = odb.dbGroup_create(region, f"matrix_evaluator_{i}_{j}")
        for inst in insts:
            group.addInst(inst)
