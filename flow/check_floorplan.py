#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  floorplan and scan targets of a placed level
# ============================================================================
"""Usage: flow/check_floorplan.py DATABASE DESIGN [--point-pins FILE]

DESIGN is associator or pair_engine. The script runs itself again under
openroad's Python where plain Python has no odb. Scan chains are checked once
the database has them stitched. The top's point pins are held to the order
of flow/associator/point_pins.txt, or of FILE when given.
"""

import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE_MASTER = "pair_engine"
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"
MAX_CHAIN_FLOPS = 1000
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core outline. Placement
# adds buffers, so a placed database may stand above the target by the
# repair allowance.

TARGETS = {
    "associator": {
        "utilization": 0.44,
        "max_routing_layer": "met5",
        "own_chains": 7,
    },
    "pair_engine": {
        "utilization": 0.50,
        "max_routing_layer": "met4",
        "own_chains": 5,
    },
}
UTILIZATION_TOLERANCE = 0.03
REPAIR_ALLOWANCE = 0.08

FLOW_DIR = pathlib.Path(__file__).resolve().parent
POINT_PINS = FLOW_DIR / "associator" / "point_pins.txt"


class Findings:
    def __init__(self):
        self.misses = []

    def check(self, passed, line):
        if not passed:
            self.misses.append(line)
        return passed

    def note(self, line):
        print(f"check_floorplan: {line}")


def flow_setting(design, name):
    config = FLOW_DIR / design / "config.tcl"
    if not config.is_file():
        return None
    for line in config.read_text().splitlines():
        found = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
        if found:
            return found.group(1)
    return None


def is_stdcell(inst):
    return inst.getMaster().getType().startswith("CORE")


def is_placed(inst):
    return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def polygon_points(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def notch_rect(block):
    """The part of the die bounding box outside the die outline (top only)."""
    die = block.getDieArea()
    points = polygon_points(block.getDieAreaPolygon())
    if len(points) != 6:
        return None
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return odb.Rect(xs[1], ys[1], die.xMax(), die.yMax())


def overlaps(box, rect):
    return box.xMin() < rect.xMax() and box.xMax() > rect.xMin() and \
        box.yMin() < rect.yMax() and box.yMax() > rect.yMin()


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def check_utilization(block, design, findings):
    target = TARGETS[design]["utilization"]
    setting = flow_setting(design, "core_utilization")
    if setting is not None:
        findings.check(abs(float(setting) - target) < 1e-6,
                       f"utilization: flow setting core_utilization {setting} is not the target {target}")

    core_area = polygon_area(polygon_points(block.getCoreAreaPolygon()))
    used = 0
    placed_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
        if is_stdcell(inst) and master.getName() != TAP_MASTER and is_placed(inst):
            placed_cells += 1
    utilization = used / core_area
    low = target - UTILIZATION_TOLERANCE
    high = target + UTILIZATION_TOLERANCE + (REPAIR_ALLOWANCE if placed_cells else 0)
    findings.note(f"utilization {utilization:.3f} over {core_area / block.getDbUnitsPerMicron() ** 2 / 1e6:.3f} mm2 "
                  f"(target {target:.2f}, accepted {low:.2f} to {high:.2f})")
    findings.check(low <= utilization <= high,
                   f"utilization: {utilization:.3f} lies outside {low:.2f} to {high:.2f}")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def check_keepouts(block, design, findings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        findings.check(macro.getHalo() is not None, f"keep-out: {macro.getName()} has no halo")
        if macro.getHalo() is None:
            continue
        halo = macro.getHalo()
        box = macro.getBBox()
        zone = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                        box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for row in block.getRows():
            if overlaps(row.getBBox(), zone):
                findings.check(False, f"keep-out: row {row.getName()} runs into the halo of {macro.getName()}")
                break

    if design != "associator":
        return
    notch = notch_rect(block)
    if not findings.check(notch is not None, "keep-out: the die is not an L with six corners"):
        return
    intruders = [inst.getName() for inst in block.getInsts() if is_placed(inst) and overlaps(inst.getBBox(), notch)]
    findings.check(not intruders, f"keep-out: {len(intruders)} instances in the notch, "
                                  f"first {' '.join(intruders[:5])}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), notch)]
    findings.check(not rows, f"keep-out: {len(rows)} rows in the notch")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                findings.check(not overlaps(box, notch), f"keep-out: pin {bterm.getName()} lies in the notch")
    blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= notch.xMin()
                  and blockage.getBBox().yMin() <= notch.yMin() for blockage in block.getBlockages())
    findings.check(blocked, "keep-out: the notch has no hard placement blockage")


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

def pin_edges(block, bterm):
    die = block.getDieArea()
    notch = notch_rect(block)
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() == die.xMin():
                edges.add("west")
            if box.yMin() == die.yMin():
                edges.add("south")
            if box.xMax() == die.xMax():
                edges.add("east")
            if box.yMax() == die.yMax():
                edges.add("north")
            if notch is not None:
                if box.xMax() == notch.xMin() and box.yMin() >= notch.yMin():
                    edges.add("notch")
                if box.yMax() == notch.yMin() and box.xMin() >= notch.xMin():
                    edges.add("notch")
    return edges


def check_pins(block, design, findings):
    if design == "associator":
        sides = [(r"hit_.*", "west"), (r"point_.*|ring_.*|core_clk|core_rst_n", "notch"),
                 (r"scan_.*|test_mode", "south")]
    else:
        sides = [(r".*", "north")]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            findings.check(False, f"pins: {bterm.getName()} is not placed")
            continue
        for pattern, side in sides:
            if re.fullmatch(pattern, bterm.getName()):
                edges = pin_edges(block, bterm)
                findings.check(edges == {side}, f"pins: {bterm.getName()} lies on {sorted(edges) or 'no edge'}, "
                                                f"expected {side}")
                break
                break

    if design == "associator":
        for master in {inst.getMaster() for inst in block.getInsts()
                       if inst.getMaster().getName() == ENGINE_MASTER}:
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                on_north = all(box.yMax() == master.getHeight()
                               for mpin in mterm.getMPins() for box in mpin.getGeometry())
                findings.check(on_north, f"pins: engine pin {mterm.getName()} is not on its north edge")


# ----------------------------------------------------------------------------
# Point pin order
# ----------------------------------------------------------------------------

def read_point_order(path, findings):
    if not findings.check(path.is_file(), f"point order: no order file {path}"):
        return None
    order = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        found = re.fullmatch(r"(\d+)\s+(point_\w+(?:\[\d+\])?)\s+(input|output)", text)
        if not findings.check(found is not None, f"point order: {path.name} line {number} not understood: {text}"):
            return None
        if not findings.check(int(found.group(1)) == len(order) + 1,
                              f"point order: {path.name} line {number} gives position {found.group(1)}, "
                              f"expected {len(order) + 1}"):
            return None
        order.append((found.group(2), found.group(3).upper()))
    if not findings.check(bool(order), f"point order: {path.name} lists no pin"):
        return None
    return order


def check_point_order(block, design, findings, order_file):
    if design != "associator":
        return
    order = read_point_order(order_file, findings)
    notch = notch_rect(block)
    if not findings.check(notch is not None, "point order: the die has no notch edge"):
        return
    if order is None:
        return

    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getName().startswith("point_")}
    listed = [name for name, _ in order]
    for name in sorted(set(ports) - set(listed)):
        findings.check(False, f"point order: port {name} is not in {order_file.name}")
    for name in sorted(set(listed) - set(ports)):
        findings.check(False, f"point order: {order_file.name} lists {name}, which is no port")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        findings.check(False, f"point order: {order_file.name} lists {name} twice")

    # Distance of each pin from the inner corner along the horizontal edge
    along = {}
    for name, direction in order:
        bterm = ports.get(name)
        if bterm is None:
            continue
        findings.check(bterm.getIoType() == direction,
                       f"point order: {name} is an {bterm.getIoType().lower()}, expected {direction.lower()}")
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if findings.check(len(boxes) == 1 and boxes[0].yMax() == notch.yMin() and boxes[0].xMin() >= notch.xMin(),
                          f"point order: {name} is not one pin on the notch's horizontal edge"):
            along[name] = (boxes[0].xMin() + boxes[0].xMax()) / 2 - notch.xMin()

    expected = [name for name in listed if name in along]
    placed = sorted(along, key=along.get)
    wrong = [(position, name, want) for position, (name, want) in enumerate(zip(placed, expected), start=1)
             if name != want]
    for position, name, want in wrong[:8]:
        findings.check(False, f"point order: position {position} from the corner holds {name}, expected {want}")
    findings.check(len(wrong) <= 8, f"point order: {len(wrong) - 8} more positions out of order")
    if placed and not wrong:
        scale = block.getDbUnitsPerMicron()
        findings.note(f"point order: {len(placed)} pins in the order of {order_file}, "
                      f"{along[placed[0]] / scale:.2f} to {along[placed[-1]] / scale:.2f} um from the inner corner")


# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

def check_orientation(block, design, findings):
    if design != "associator":
        return
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == ENGINE_MASTER]
    findings.check(len(banks) == 8, f"orientation: found {len(banks)} banks, expected 8")
    findings.check(len(engines) == 4, f"orientation: found {len(engines)} engines, expected 4")
    for bank in banks:
        found = re.search(r"u_bank(\d+)", bank.getName())
        if not findings.check(found is not None, f"orientation: {bank.getName()} has no bank number"):
            continue
        expected = "R0" if int(found.group(1)) % 2 == 0 else "MY"
        findings.check(bank.getOrient() == expected,
                       f"orientation: {bank.getName()} is {bank.getOrient()}, expected {expected}")
    # The south pair faces north (R0), the north pair south (MX)
    rows = sorted({engine.getBBox().yMin() for engine in engines})
    findings.check(len(rows) == 2, f"orientation: engines stand in {len(rows)} rows, expected 2")
    for engine in engines:
        expected = "R0" if engine.getBBox().yMin() == rows[0] else "MX"
        findings.check(engine.getOrient() == expected, f"orientation: {engine.getName()} is "
                                                       f"{engine.getOrient()}, expected {expected}")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(block, design, findings):
    top = TARGETS[design]["max_routing_layer"]
    limit = LAYER_ORDER.index(top)
    setting = flow_setting(design, "max_routing_layer")
    if findings.check(setting is not None, f"layers: flow/{design}/config.tcl sets no max_routing_layer"):
        findings.check(setting == top, f"layers: flow setting max_routing_layer {setting}, expected {top}")

    def above(layer):
        return layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                findings.check(not above(box.getTechLayer()),
                               f"layers: pin {bterm.getName()} on {box.getTechLayer().getName()} above {top}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and above(box.getTechLayer()):
                    findings.check(False, f"layers: {net.getName()} has a wire on {box.getTechLayer().getName()} "
                                          f"above {top}")
                    break


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None and inst.findITerm("Q") is not None]


def single_stage(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def reached(net, kinds, limit):
    frontier = [net] if net is not None else []
    seen = set()
    for _ in range(limit):
        frontier = [net for net in frontier if net.getId() not in seen]
        if not frontier:
            return None
        seen.update(net.getId() for net in frontier)
        for net in frontier:
            for iterm in net.getITerms():
                if "flop" in kinds and iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
                    return ("flop", iterm.getInst())
        for net in frontier:
            for bterm in net.getBTerms():
                if "port" in kinds and bterm.getIoType() == "OUTPUT":
                    return ("port", bterm)
        for net in frontier:
            for iterm in net.getITerms():
                if "macro" in kinds and iterm.isInputSignal() and iterm.getInst().getMaster().isBlock():
                    return ("macro", iterm)
        stages = [single_stage(iterm.getInst()) for net in frontier for iterm in net.getITerms()
                  if iterm.isInputSignal()]
        frontier = [stage[1].getNet() for stage in stages if stage is not None and stage[1].getNet() is not None]
    return None


def follow(net, limit=64):
    """The scan flop, output port or macro pin that a chain net reaches, through buffers."""
    # Repair buffers a chain net that also feeds logic and macros, so every
    # branch through a buffer or inverter is searched for the next scan
    # input first, then for a port, and last for a macro pin. A flop whose
    # output is also a functional port reaches that port through fewer
    # buffers than the next scan input once hold buffers stand on the scan
    # path, as on the routed top's ring chain.
    return (reached(net, ("flop",), limit) or reached(net, ("port",), limit)
            or reached(net, ("macro",), limit))


def clock_root(inst, limit=64):
    """The port that clocks a flop, traced back through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(limit):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        clock_input = driver.findITerm("CLK") or driver.findITerm("A")
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


def chain_from(net):
    flops = []
    reached = follow(net)
    while reached is not None and reached[0] == "flop" and len(flops) <= 100000:
        flops.append(reached[1])
        reached = follow(reached[1].findITerm("Q").getNet())
    return flops, reached


def driven(net):
    return net is not None and (bool(net.getBTerms()) or any(iterm.isOutputSignal() for iterm in net.getITerms()))


def check_chain(name, flops, reached, findings):
    end = reached[1].getName() if reached is not None and reached[0] == "port" else None
    roots = {clock_root(flop) for flop in flops}
    findings.note(f"scan: chain from {name} holds {len(flops)} flops on {sorted(map(str, roots))}, ends at {end}")
    findings.check(len(flops) <= MAX_CHAIN_FLOPS, f"scan: chain from {name} holds {len(flops)} flops, "
                                                  f"more than {MAX_CHAIN_FLOPS}")
    findings.check(end is not None and end.startswith("scan_out"),
                   f"scan: chain from {name} does not end at a scan_out port")
    findings.check(len(roots) == 1 and None not in roots,
                   f"scan: chain from {name} mixes or loses clocks: {sorted(map(str, roots))}")
    if flops:
        findings.check("stage1" not in flops[-1].getName(),
                       f"scan: chain from {name} ends on synchronizer stage {flops[-1].getName()}")


def check_scan(block, design, findings):
    flops = scan_flops(block)
    stitched = any(driven(flop.findITerm("SCD").getNet()) for flop in flops)
    if not stitched:
        findings.note(f"scan: not checked, no chain is stitched yet ({len(flops)} scan flops)")
        return
    own_chains = TARGETS[design]["own_chains"]
    for name, expected in (("scan_chains", own_chains), ("scan_max_length", MAX_CHAIN_FLOPS)):
        setting = flow_setting(design, name)
        findings.check(setting is not None and int(setting) == expected,
                       f"scan: flow setting {name} is {setting}, expected {expected}")
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    first_own = len(inputs) - own_chains
    chained = 0
    for bterm in inputs[first_own:]:
        chain, reached = chain_from(bterm.getNet())
        chained += len(chain)
        check_chain(bterm.getName(), chain, reached, findings)
    findings.check(chained == len(flops), f"scan: {chained} of {len(flops)} scan flops lie on the "
                                          f"{own_chains} own chains")

    # Engine chains pass straight through the top
    for bit, bterm in enumerate(inputs[:first_own]):
        engine, chain = f"u_engine{bit // 5}", bit % 5
        reached = follow(bterm.getNet())
        findings.check(reached is not None and reached[0] == "macro"
                       and reached[1].getInst().getName() == engine
                       and reached[1].getMTerm().getName() == f"scan_in[{chain}]",
                       f"scan: {bterm.getName()} does not reach {engine}/scan_in[{chain}]")
        inst = block.findInst(engine)
        output = inst.findITerm(f"scan_out[{chain}]") if inst is not None else None
        reached = follow(output.getNet()) if output is not None else None
        findings.check(reached is not None and reached[0] == "port"
                       and reached[1].getName() == f"scan_out[{bit}]",
                       f"scan: {engine}/scan_out[{chain}] does not reach scan_out[{bit}]")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    order_file = POINT_PINS
    if "--point-pins" in arguments:
        index = arguments.index("--point-pins")
        if index + 1 == len(arguments):
            print(__doc__.strip())
            return 2
        order_file = pathlib.Path(arguments[index + 1])
        arguments = arguments[:index] + arguments[index + 2:]
    if len(arguments) != 2 or arguments[1] not in TARGETS:
        print(__doc__.strip())
        return 2
    database, design = arguments
    if not pathlib.Path(database).is_file():
        print(f"check_floorplan: MISS no database {database}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != design:
        print(f"check_floorplan: MISS {database} holds no block {design}")
        return 1

    findings = Findings()
    check_utilization(block, design, findings)
    check_keepouts(block, design, findings)
    check_pins(block, design, findings)
    check_point_order(block, design, findings, order_file)
    check_orientation(block, design, findings)
    check_layers(block, design, findings)
    check_scan(block, design, findings)

    for miss in findings.misses:
        print(f"check_floorplan: MISS {miss}")
    print(f"check_floorplan: {design} {'failed with ' + str(len(findings.misses)) + ' misses' if findings.misses else 'passed'}")
    return 1 if findings.misses else 0


sys.exit(main(sys.argv[1:]))
