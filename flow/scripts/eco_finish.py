# ============================================================================
# eco_finish.py  the ECO's last edits: buffers on slow nets, new registers
#                into the scan chains
# ============================================================================
# Runs on the second antenna stage's database with that database's own
# extraction.
#
# Buffers. The repair rounds (repair.tcl) judge the nets that they change on
# the placement estimate, and the routed wires of some ECO nets took
# detours that the estimate does not see. Sign-off of the ECO's final
# database found 24 pins over the slew limit at ss on three nets, each
# longer than its loads' spread: eco_net_885 (the patch's register
# u_loader.g_word[4].eval_word_q[48], dfxtp_4, 13 loads over 250 um, 1,725
# um of wire, 391 fF against 345 fF), eco_net_1018 (nor3_4, 8 loads, 462 um)
# and eco_net_76 (a22oi_1, one load 222 um away). The third repair round
# resized gates there and inserted no buffer, since its estimate saw no
# violation (Pair Engine ECO, Run 1, section 12). This stage reads the slews
# on the extraction, and every net with a pin over 1.35 ns at ss (a tenth
# inside the library's 1.5 ns limit) or over its capacitance limit gets
# buffers: its loads
# are grouped by place, each group of two or more loads away from the
# driver gets a buffer at its centre, and a driver that is neither a
# register nor a buffer, or whose net got no group buffer, gets one more
# buffer halfway to the centre of the loads left to it.
#
# Scan. The ECO stage (eco.py) copies the patch's new registers in as the
# patched synthesis gives them, plain flops, so they stood outside the scan
# chains and the scan shift check failed on them. Each becomes its scan
# equivalent, takes the scan enable of the nearest chained flop on its
# clock, and enters the chain just after that flop (just before it, where
# that flop ends its chain). The chain report of the frozen design is
# written again with the new positions.
#
# Every other cell stays locked. Only the nets that the edits change lose
# their wires, and the global route is incremental with its old overflow
# left alone, as in the repair and antenna stages.

import os
import pathlib
import re
import sys

import odb

environment = os.environ
sys.path.insert(0, os.path.join(environment["FLOW_DIR"], "scripts"))
import scan  # noqa: E402  (scan_master, clock_root, centre, output_net)

BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
VIOLATOR = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-[\d.]+) \(VIOLATED\)$")
SECTION = ("max slew", "max capacitance")

report_lines = []


def log(line):
    print(line)
    report_lines.append(line)


def fail(message):
    sys.exit(f"eco_finish.py: {message}")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    return block.findInst(name) or block.findInst(db_name(name))


# ----------------------------------------------------------------------------
# Violators on the extraction
# ----------------------------------------------------------------------------

def read_violators(path):
    # report_check_types -violators: section titles, a header, a rule, then
    # one line per pin. Any other line stops the stage.
    pins = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text or text in SECTION or re.match(r"^-+$", text) \
           or re.match(r"^Pin\s+Limit\s+(Slew|Cap)\s+Slack$", text):
            continue
        found = VIOLATOR.match(text)
        if not found:
            fail(f"{path}:{number}: unparsed line: {line}")
        pins.append(found.group(1))
    return pins


def pin_net(block, pin):
    inst_name, _, mterm = pin.rpartition("/")
    inst = find_inst(block, inst_name)
    if inst is None or inst.findITerm(mterm) is None:
        fail(f"pin {pin} of the report is not in the database")
    return inst.findITerm(mterm).getNet()


# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def groups_by_place(loads, span):
    # Loads merge, closest pair first, while a group's bounding box stays
    # within span (half perimeter, database units)
    groups = [[load] for load in sorted(loads, key=lambda iterm: iterm_key(iterm))]
    while len(groups) > 1:
        best = None
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                size = half_perimeter([scan.centre(iterm.getInst()) for iterm in groups[first] + groups[second]])
                if size <= span and (best is None or size < best[0]):
                    best = (size, first, second)
        if best is None:
            break
        _, first, second = best
        groups[first] = groups[first] + groups[second]
        del groups[second]
    return groups


def iterm_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def mean_place(iterms):
    points = [scan.centre(iterm.getInst()) for iterm in iterms]
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


class Buffering:
    def __init__(self, block, master, span, near):
        self.block = block
        self.master = master
        self.span = span
        self.near = near
        self.count = 0
        self.created = []

    def buffer(self, net, loads, place):
        # A buffer at place that takes the loads off net
        self.count += 1
        inst = odb.dbInst_create(self.block, self.master, f"eco_finish_buf_{self.count}")
        output = odb.dbNet_create(self.block, f"eco_finish_net_{self.count}")
        core = self.block.getCoreArea()
        x = min(max(place[0] - self.master.getWidth() // 2, core.xMin()), core.xMax() - self.master.getWidth())
        y = min(max(place[1] - self.master.getHeight() // 2, core.yMin()), core.yMax() - self.master.getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        for load in loads:
            load.disconnect()
            load.connect(output)
        inst.findITerm("A").connect(net)
        inst.findITerm("X").connect(output)
        self.created.append(inst.getName())
        return inst

    def repair(self, net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net.getBTerms() or len(drivers) != 1:
            return f"net {net.getName()}: driven by a port or by {len(drivers)} pins, left alone"
        if net.getSigType() == "CLOCK":
            return f"net {net.getName()}: a clock net, left alone"
        driver = drivers[0].getInst()
        source = scan.centre(driver)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        group_buffers = 0
        for group in groups_by_place(loads, self.span):
            place = mean_place(group)
            distance = abs(place[0] - source[0]) + abs(place[1] - source[1])
            if len(group) >= 2 and distance > self.near:
                self.buffer(net, group, place)
                group_buffers += 1
        master = driver.getMaster()
        root = 0
        if (not master.isSequential() and not BUFFER_MASTER.search(master.getName())) or group_buffers == 0:
            # Halfway to the loads' centre, so that a long wire to one far
            # load is cut in two
            rest = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            centre = mean_place(rest)
            self.buffer(net, rest, ((source[0] + centre[0]) // 2, (source[1] + centre[1]) // 2))
            root = 1
        return (f"net {net.getName()}: driver {driver.getName()} ({master.getName()}), {len(loads)} loads, "
                f"{group_buffers} group buffers, {root} driver buffer")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

HEADER_LINE = re.compile(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] (\d+) flops$")
POSITION_LINE = re.compile(r"^\s+(\d+) (\S+)$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        header = HEADER_LINE.match(line)
        position = POSITION_LINE.match(line)
        if header:
            current = int(header.group(1))
            chains[current] = []
        elif position and current is not None and int(position.group(1)) == len(chains[current]):
            chains[current].append(position.group(2))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def swap_to_scan(block, db, inst, enable):
    name = inst.getName()
    target = scan.scan_master(db, inst.getMaster())
    connections = {iterm.getMTerm().getName(): iterm.getNet()
                   for iterm in inst.getITerms() if iterm.getNet() is not None}
    location = inst.getLocation()
    orient = inst.getOrient()
    odb.dbInst_destroy(inst)
    replacement = odb.dbInst_create(block, target, name)
    for pin, net in connections.items():
        replacement.findITerm(pin).connect(net)
    replacement.findITerm("SCE").connect(enable)
    replacement.setOrient(orient)
    replacement.setLocation(*location)
    replacement.setPlacementStatus("PLACED")
    return replacement


def stitch_new_flops(block, db, chains, max_length):
    plain = sorted((inst for inst in block.getInsts()
                    if scan.scan_master(db, inst.getMaster()) is not None
                    and inst.getMaster().findMTerm("D") is not None),
                   key=lambda inst: inst.getName())
    chained = {}
    for index, names in chains.items():
        for name in names:
            inst = block.findInst(name)
            if inst is None or inst.findITerm("SCD") is None:
                fail(f"chain {index} flop {name} is not a scan flop of the database")
            chained[name] = inst
    roots = {name: scan.clock_root(inst) for name, inst in chained.items()}
    added = []
    for inst in plain:
        root = scan.clock_root(inst)
        here = scan.centre(inst)
        candidates = [name for name in chained if roots[name] == root]
        if root is None or not candidates:
            fail(f"no chained flop shares the clock of {inst.getName()}")
        anchor_name = min(candidates, key=lambda name: (
            abs(scan.centre(chained[name])[0] - here[0]) + abs(scan.centre(chained[name])[1] - here[1]), name))
        anchor = chained[anchor_name]
        flop = swap_to_scan(block, db, inst, anchor.findITerm("SCE").getNet())
        index = next(index for index, names in chains.items() if anchor_name in names)
        names = chains[index]
        position = names.index(anchor_name)
        if position == len(names) - 1:
            # Before the chain's last flop, which keeps scan_out
            follower, at = anchor, position
        else:
            follower, at = chained[names[position + 1]], position + 1
        scan_in = follower.findITerm("SCD")
        incoming = scan_in.getNet()
        scan_in.disconnect()
        flop.findITerm("SCD").connect(incoming)
        scan_in.connect(scan.output_net(block, flop))
        names.insert(at, flop.getName())
        chained[flop.getName()] = flop
        roots[flop.getName()] = root
        log(f"scan: {flop.getName()} ({flop.getMaster().getName()}) into chain {index} at {at}, "
            f"after {names[at - 1] if at > 0 else 'scan_in'}")
        added.append(flop.getName())
    for index, names in chains.items():
        if len(names) > max_length:
            fail(f"chain {index} holds {len(names)} flops, more than {max_length}")
    return added


def write_chains(path, chains):
    lines = []
    for index in sorted(chains):
        names = chains[index]
        lines.append(f"chain {index} scan_in[{index}] -> scan_out[{index}] {len(names)} flops")
        lines.extend(f"  {position:4d} {name}" for position, name in enumerate(names))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Connectivity, for the nets to route again
# ----------------------------------------------------------------------------

def connectivity(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets[net.getName()] = frozenset([iterm_key(iterm) for iterm in net.getITerms()]
                                        + [("port", bterm.getName()) for bterm in net.getBTerms()])
    cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation())) for inst in block.getInsts()}
    return nets, cells


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    # evalTclString reports a Tcl error and goes on, so every command runs
    # under catch and an error stops the stage
    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} ::eco_finish_result") != "0":
            fail(f"{command}: {design.evalTclString('set ::eco_finish_result')}")
        return design.evalTclString("set ::eco_finish_result")

    flow_dir = environment["FLOW_DIR"]
    reports = pathlib.Path(environment["REPORT_DIR"])
    stage = environment["STAGE"]
    tcl(f"source {flow_dir}/scripts/open.tcl")
    tcl(f"source {flow_dir}/scripts/checks.tcl")
    tcl("set ::clock_tree_built 1")
    tcl("open_stage {ss tt ff}")
    tcl("set_propagated_clock [all_clocks]")
    block = design.getBlock()
    db = block.getDataBase()

    # Timing on the extraction; nets that the edits change get the estimate
    tcl("estimate_parasitics -placement")
    root_name = os.path.splitext(environment["STAGE_IN"])[0]
    for corner in ("ss", "tt", "ff"):
        tcl(f"read_spef -corner {corner} {root_name}.{corner}.spef")
    tcl(f"report_stage {stage}_before")

    nets_before, cells_before = connectivity(block)
    tcl("set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1")
    tcl("remove_fillers")
    tcl("global_route -start_incremental")

    # Nets over the slew target or the capacitance limit
    target = float(tcl("design_setting eco_finish_slew_target 1.35"))
    limit = float(tcl("design_setting eco_finish_slew_limit 1.5"))
    violators = reports / f"{stage}_violators.rpt"
    tcl(f"set_max_transition {target} [current_design]")
    tcl(f"report_check_types -max_slew -max_capacitance -violators > {violators}")
    tcl(f"set_max_transition {limit} [current_design]")
    pins = read_violators(violators)
    nets = {}
    for pin in pins:
        net = pin_net(block, pin)
        if net is not None:
            nets[net.getName()] = net
    log(f"buffers: {len(pins)} pins over {target:g} ns or their capacitance limit, on {len(nets)} nets")
    units = block.getDbUnitsPerMicron()
    buffer_master = db.findMaster(tcl("design_setting eco_finish_buffer sky130_fd_sc_hd__buf_4"))
    if buffer_master is None:
        fail("buffer cell not in the libraries")
    buffering = Buffering(block, buffer_master,
                          int(float(tcl("design_setting eco_finish_group_span 100")) * units),
                          int(float(tcl("design_setting eco_finish_group_near 30")) * units))
    for name in sorted(nets):
        log("buffers: " + buffering.repair(nets[name]))

    # The patch's plain registers into the chains
    chains = read_chains(environment["ECO_CHAINS"])
    max_length = int(tcl("set ::scan_max_length"))
    added = stitch_new_flops(block, db, chains, max_length)
    write_chains(reports / "scan_chains.rpt", chains)
    log(f"scan: {len(added)} registers into the chains, "
        + ", ".join(f"chain {index} {len(names)}" for index, names in sorted(chains.items())))

    # No timing repair follows. The edits above go to the database outside
    # the resizer, and the estimator then holds nets with invalid
    # parasitics: repair_timing stopped on it in the first run of this
    # stage (EST-0104, inconsistent parasitics state). The stage reports
    # setup and hold on the placement estimate after its route, and
    # sign-off times the result on its extraction.

    # Legalization with every unchanged cell locked
    statuses = {}
    for inst in block.getInsts():
        before = cells_before.get(inst.getName())
        if before is not None and before[0] == inst.getMaster().getName():
            statuses[inst.getName()] = inst.getPlacementStatus()
            inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for name, status in statuses.items():
        block.findInst(name).setPlacementStatus(status)
    tcl("check_placement -verbose")

    # Nets whose pins or cells changed lose their wires
    nets_after, cells_after = connectivity(block)
    touched = {name for name, pins_after in nets_after.items() if nets_before.get(name) != pins_after}
    for name, cell in cells_after.items():
        if cells_before.get(name) != cell:
            for iterm in block.findInst(name).getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    touched.add(net.getName())
    for name in sorted(touched):
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    new_cells = sorted(set(cells_after) - set(cells_before))
    log(f"eco_finish: {len(buffering.created)} buffers, {len(added)} registers swapped, "
        f"{len(new_cells)} new cells in all, {len(touched)} nets routed again")
    (reports / f"{stage}.rpt").write_text("\n".join(report_lines) + "\n")

    tcl(f"global_route -end_incremental -allow_congestion -congestion_report_file {reports}/{stage}_congestion.rpt")
    tcl(f"detailed_route -output_drc {reports}/{stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1")
    drc = reports / f"{stage}_drc.rpt"
    violations = len(re.findall(r"(?m)^\s*violation type:", drc.read_text())) if drc.is_file() else 0
    print(f"route violations {violations}")
    print("antenna nets " + tcl(f"check_antennas -report_file {reports}/{stage}_antenna.rpt"))
    if tcl("design_is_routed") != "1":
        tcl('check_fail "design is not fully routed"')
    tcl("estimate_parasitics -placement")
    tcl(f"report_stage {stage}")
    tcl("global_connect")
    tcl("check_supplies")
    tcl("check_done")
    tcl("write_stage")
