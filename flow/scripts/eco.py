# ============================================================================
# eco.py  functional ECO on a frozen routed database
# ============================================================================

import collections
import hashlib
import json
import os
import pathlib
import re
import sys

import odb

sys.setrecursionlimit(200000)

environment = os.environ
report_lines = []


def db_name(name):
    # The database escapes the brackets of flattened names
    return name.replace("[", "\\[").replace("]", "\\]")


def log(line):
    print(line)
    report_lines.append(line)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Both synthesized netlists come as Yosys JSON. Gate and net names differ
# between two syntheses, register names do not, so logic is compared by its
# structure back to registers, ports and constants.

class Netlist:
    def __init__(self, path, top, db):
        module = json.loads(pathlib.Path(path).read_text())["modules"][top]
        self.db = db
        self.cells = module["cells"]
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            single = len(port["bits"]) == 1 and "offset" not in port
            for index, bit in enumerate(port["bits"]):
                pin = name if single else f"{name}[{index + offset}]"
                (self.inputs if port["direction"] == "input" else self.outputs)[pin] = bit
        self.input_bits = {bit: pin for pin, bit in self.inputs.items()}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            master = self.master(cell)
            for pin, bits in cell["connections"].items():
                if master.findMTerm(pin).getIoType() == "OUTPUT":
                    self.drivers[bits[0]] = (cell_name, pin)
        self.names = collections.defaultdict(list)
        for net_name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(net_name)
        self.memo = {}

    def master(self, cell):
        master = self.db.findMaster(cell["type"])
        if master is None:
            sys.exit(f"eco.py: no cell {cell['type']} in the kit")
        return master

    def sequential(self, cell_name):
        return self.master(self.cells[cell_name]).isSequential()

    def inputs_of(self, cell_name):
        cell = self.cells[cell_name]
        master = self.master(cell)
        return sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                      if master.findMTerm(pin).getIoType() == "INPUT")


# Logic is compared by simulation: every register output, port and
# constant gets the same random word in both netlists, and each net the
# word that its cell's Liberty function gives. Nets whose words are equal
# compute the same function of the same registers and ports; a word that
# is all zeros or all ones is never taken as a match, since rare events
# look constant. The sign-off's equivalence check proves the result.
WORD_BITS = 2048

BUFFER_MASTER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")

# Furthest an existing net's driver may stand from the register that a
# cone feeds for the net to be taken into the cone (um), unless the design
# sets eco_reuse_reach
REUSE_REACH = 60.0
WORD_MASK = (1 << WORD_BITS) - 1


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("cell ("):
            cell = line.split('"')[1]
            pin = None
        elif line.startswith("pin (") and cell:
            pin = line.split('"')[1]
        elif line.startswith("function :") and cell and pin:
            text = line.split('"')[1]
            functions[(cell, pin)] = text.replace("!", "~").replace("+", "|")
    return functions


def anchor_word(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    word = b""
    while len(word) * 8 < WORD_BITS:
        seed = hashlib.sha256(seed).digest()
        word += seed
    return int.from_bytes(word, "little") & WORD_MASK


def signature(netlist, bit, functions):
    if bit in netlist.memo:
        return netlist.memo[bit]
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in netlist.memo:
            stack.pop()
            continue
        if isinstance(current, str):
            value = {"0": 0, "1": WORD_MASK}.get(current)
            if value is None:
                sys.exit(f"eco.py: constant {current} in a netlist")
        elif current in netlist.input_bits:
            value = anchor_word(("port", netlist.input_bits[current]))
        elif current not in netlist.drivers:
            sys.exit(f"eco.py: net bit {current} has no driver")
        else:
            cell_name, pin = netlist.drivers[current]
            cell = netlist.cells[cell_name]
            if netlist.sequential(cell_name):
                value = anchor_word(("register", cell_name, pin))
            elif cell["type"].endswith("conb_1"):
                value = WORD_MASK if pin == "HI" else 0
            else:
                sources = netlist.inputs_of(cell_name)
                waiting = [source for _, source in sources if source not in netlist.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = functions.get((cell["type"], pin))
                if function is None:
                    sys.exit(f"eco.py: no Liberty function for {cell['type']}/{pin}")
                scope = {name: netlist.memo[source] for name, source in sources}
                value = eval(function, {"__builtins__": {}}, scope) & WORD_MASK
        netlist.memo[current] = value
        stack.pop()
    return netlist.memo[bit]


# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

def compare(old, new, table):
    changed = []
    added = []
    for cell_name, cell in new.cells.items():
        if not new.sequential(cell_name):
            continue
        before = old.cells.get(cell_name)
        if before is None or before["type"] != cell["type"]:
            added.append(cell_name)
            continue
        for pin, bit in new.inputs_of(cell_name):
            if signature(new, bit, table) != signature(old, before["connections"][pin][0], table):
                changed.append((cell_name, pin))
    removed = [cell_name for cell_name, cell in old.cells.items()
               if old.sequential(cell_name)
               and (cell_name not in new.cells or new.cells[cell_name]["type"] != cell["type"])]
    for pin, bit in new.outputs.items():
        if pin not in old.outputs:
            sys.exit(f"eco.py: output {pin} is new, and the ports are frozen")
        if signature(new, bit, table) != signature(old, old.outputs[pin], table):
            changed.append((None, pin))
    if set(new.inputs) != set(old.inputs) or set(new.outputs) != set(old.outputs):
        sys.exit("eco.py: the ports differ from the frozen design's")
    return changed, added, removed


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, block, old, new, table, reach=REUSE_REACH):
        self.block = block
        self.old = old
        self.new = new
        self.table = table
        self.nets = {}
        self.created = []
        self.touched = set()
        self.count = 0
        self.reach = int(reach * block.getDbUnitsPerMicron())
        # Existing nets by the function of the logic that drives them, with
        # the place of their driver
        self.existing = collections.defaultdict(list)
        self.target = None
        self.copy_cache = {}
        for bit, names in old.names.items():
            identity = signature(old, bit, table)
            if identity in (0, WORD_MASK):
                continue
            for name in names:
                net = block.findNet(db_name(name))
                if net is not None and self.driver(net) is not None:
                    self.existing[identity].append(net)
                    break

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def copies(self, net):
        # The net and the nets that buffers copy it to, each with the place
        # of its driver: the frozen design reaches distant loads through
        # them
        key = net.getName()
        if key not in self.copy_cache:
            found = []
            queue = [net]
            while queue:
                current = queue.pop()
                driver = self.driver(current)
                if driver is not None:
                    found.append((current, driver.getLocation()))
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    if iterm.isInputSignal() and BUFFER_MASTER.search(inst.getMaster().getName()):
                        output = inst.findITerm("X")
                        if output is not None and output.getNet() is not None:
                            queue.append(output.getNet())
            self.copy_cache[key] = found
        return self.copy_cache[key]

    def nearest(self, candidates):
        if self.target is None or not candidates:
            return None
        distance, net = min((abs(x - self.target[0]) + abs(y - self.target[1]), net)
                            for net, (x, y) in candidates)
        return net, distance

    def nearby(self, identity):
        # The same function often stands in every evaluator of the matrix.
        # A copy far from the register that the cone feeds would draw a wire
        # across the matrix: the first ECO of the engine, which took the
        # first copy found, doubled its global route's demand (Pair Engine
        # ECO, Run 1). Only a copy within reach is taken.
        candidates = []
        for net in self.existing.get(identity, []):
            candidates.extend(self.copies(net))
        found = self.nearest(candidates)
        if found is None or found[1] > self.reach:
            return None
        return found[0]

    def fresh(self, prefix):
        self.count += 1
        return f"eco_{prefix}_{self.count}"

    def port_net(self, pin):
        # Inputs may pass a port buffer, whose output then stands for the port
        net = self.block.findBTerm(pin).getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sky130_fd_sc_hd__buf"):
            output = loads[0].getInst().findITerm("X").getNet()
            if output is not None:
                return output
        found = self.nearest(self.copies(net))
        return found[0] if found is not None else net

    def constant(self, value):
        key = ("constant", value)
        if key not in self.nets:
            if value not in ("0", "1"):
                sys.exit(f"eco.py: constant {value} in the new netlist")
            if "tie" not in self.nets:
                tie = odb.dbInst_create(self.block, self.block.getDataBase().findMaster(environment["TIE_CELL"]),
                                        "eco_tie")
                self.created.append(tie.getName())
                self.nets["tie"] = tie
            tie = self.nets["tie"]
            pin = "HI" if value == "1" else "LO"
            net = odb.dbNet_create(self.block, f"eco_tie_{pin.lower()}")
            tie.findITerm(pin).connect(net)
            self.nets[key] = net
        return self.nets[key]

    def register(self, cell_name):
        inst = self.block.findInst(db_name(cell_name))
        if inst is None:
            cell = self.new.cells[cell_name]
            inst = odb.dbInst_create(self.block, self.new.master(cell), db_name(cell_name))
            self.created.append(db_name(cell_name))
            for pin, bit in self.new.inputs_of(cell_name):
                if pin in ("CLK", "GATE_N", "GATE") and self.new.master(cell).findMTerm(pin).getSigType() == "CLOCK":
                    inst.findITerm(pin).connect(self.clock_net(cell_name, pin, bit))
                else:
                    inst.findITerm(pin).connect(self.net(bit))
        return inst

    def clock_net(self, cell_name, pin, bit):
        # A new register takes the leaf of a register on the same clock
        identity = signature(self.new, bit, self.table)
        for other_name, other in self.new.cells.items():
            if other_name == cell_name or not self.new.sequential(other_name):
                continue
            other_bit = other["connections"].get(pin, [None])[0]
            if other_bit is None or signature(self.new, other_bit, self.table) != identity:
                continue
            inst = self.block.findInst(db_name(other_name))
            if inst is not None and inst.findITerm(pin).getNet() is not None:
                self.target = inst.getLocation()
                return inst.findITerm(pin).getNet()
        sys.exit(f"eco.py: no register of the frozen design shares the clock of {cell_name}")

    def net(self, bit):
        if isinstance(bit, str):
            return self.constant(bit)
        if bit in self.new.input_bits:
            return self.port_net(self.new.input_bits[bit])
        identity = signature(self.new, bit, self.table)
        if identity in (0, WORD_MASK):
            identity = ("bit", bit)
        if identity in self.nets:
            return self.nets[identity]
        cell_name, pin = self.new.drivers[bit]
        if self.new.sequential(cell_name):
            inst = self.register(cell_name)
            net = inst.findITerm(pin).getNet()
            if net is None:
                net = odb.dbNet_create(self.block, self.fresh("net"))
                inst.findITerm(pin).connect(net)
            found = self.nearest(self.copies(net))
            return found[0] if found is not None else net
        reused = self.nearby(identity)
        if reused is not None:
            self.touched.add(reused.getName())
            return reused
        # A cell whose output computes the same function as one of its
        # inputs (a buffer, above all) passes that input on: its output is
        # the input's net, and the repair round buffers the loads. Built as a
        # cell, it would take its own output as its input, since nets are
        # found by their function: the first ECO of release 1 so left 15
        # buffers driving themselves, found at the final stage as
        # combinational loops (Pair Engine ECO, Run 2).
        sources = self.new.inputs_of(cell_name)
        for input_pin, source in sources:
            if not isinstance(source, str) and signature(self.new, source, self.table) == identity:
                net = self.net(source)
                self.nets[identity] = net
                return net
        inputs = [(input_pin, self.net(source)) for input_pin, source in sources]
        if identity in self.nets:
            return self.nets[identity]
        cell = self.new.cells[cell_name]
        inst = odb.dbInst_create(self.block, self.new.master(cell), self.fresh("cell"))
        self.created.append(inst.getName())
        net = odb.dbNet_create(self.block, self.fresh("net"))
        inst.findITerm(pin).connect(net)
        self.nets[identity] = net
        for input_pin, source_net in inputs:
            inst.findITerm(input_pin).connect(source_net)
        return net

    def reconnect(self, iterm, bit):
        self.target = iterm.getInst().getLocation()
        before = iterm.getNet()
        if before is not None:
            self.touched.add(before.getName())
            iterm.disconnect()
        net = self.net(bit)
        iterm.connect(net)
        self.touched.add(net.getName())


def remove_register(block, inst, touched):
    # A removed scan flop hands its place in the chain to its scan input
    scan_in = inst.findITerm("SCD")
    output = inst.findITerm("Q")
    if scan_in is not None and scan_in.getNet() is not None and output is not None and output.getNet() is not None:
        for iterm in list(output.getNet().getITerms()):
            if iterm.getMTerm().getName() == "SCD":
                iterm.disconnect()
                iterm.connect(scan_in.getNet())
                touched.add(scan_in.getNet().getName())
        for bterm in list(output.getNet().getBTerms()):
            sys.exit(f"eco.py: removed register {inst.getName()} drives port {bterm.getName()}")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
    odb.dbInst_destroy(inst)


def self_loops(names, block):
    # New cells that take one of their own outputs as an input
    looped = []
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            continue
        outputs = {iterm.getNet().getName() for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None}
        if any(iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() in outputs
               for iterm in inst.getITerms()):
            looped.append(name)
    return looped


def physical(master):
    return master.getType() != "CORE" or any(word in master.getName() for word in ("__diode", "__tap", "__fill", "__decap"))


def sweep(block, touched):
    # Gates whose every output drives nothing but antenna diodes are dead
    removed = 0
    while True:
        dead = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if physical(master) or master.isSequential():
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if not outputs:
                continue
            if all(iterm.getNet() is None or
                   (not iterm.getNet().getBTerms() and
                    all(load.isOutputSignal() or "__diode" in load.getInst().getMaster().getName()
                        for load in iterm.getNet().getITerms() if load.getInst() != inst))
                   for iterm in outputs):
                dead.append(inst)
        if not dead:
            break
        for inst in dead:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None:
                    continue
                touched.add(net.getName())
                if iterm.isOutputSignal():
                    for load in list(net.getITerms()):
                        if load.getInst() != inst and "__diode" in load.getInst().getMaster().getName():
                            odb.dbInst_destroy(load.getInst())
            odb.dbInst_destroy(inst)
            removed += 1
    # Nets left with no pin are destroyed after legalisation (eco_route.tcl)
    return removed


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    flow_dir = environment["FLOW_DIR"]
    design.evalTclString(f"source {flow_dir}/scripts/open.tcl")
    design.evalTclString(f"source {flow_dir}/scripts/checks.tcl")
    design.evalTclString("set ::clock_tree_built 1")
    design.evalTclString("open_stage {ss tt ff}")
    block = design.getBlock()
    db = block.getDataBase()

    old = Netlist(environment["ECO_FROZEN_JSON"], environment["DESIGN_TOP"], db)
    new = Netlist(environment["ECO_JSON"], environment["DESIGN_TOP"], db)
    table = liberty_functions(environment["TT_LIB"])
    changed, added, removed = compare(old, new, table)
    log(f"eco: {len(changed)} changed endpoints, {len(added)} registers added, {len(removed)} removed")
    for cell_name, pin in changed:
        log(f"  changed  {cell_name or 'port'} {pin}")
    for cell_name in added:
        log(f"  added    {cell_name}")
    for cell_name in removed:
        log(f"  removed  {cell_name}")
    if not (changed or added or removed):
        sys.exit("eco.py: the new netlist does not differ from the frozen one")

    design.evalTclString("set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1")
    design.evalTclString("remove_fillers")

    reach = float(design.evalTclString(f"design_setting eco_reuse_reach {REUSE_REACH}"))
    log(f"eco: frozen nets taken within {reach:g} um of the register that a cone feeds")
    patch = Patch(block, old, new, table, reach)
    for cell_name in removed:
        inst = block.findInst(db_name(cell_name))
        if inst is None:
            sys.exit(f"eco.py: register {cell_name} of the frozen netlist is not in the database")
        remove_register(block, inst, patch.touched)
    for cell_name in added:
        patch.register(cell_name)
    for cell_name, pin in changed:
        if cell_name is None:
            sys.exit(f"eco.py: output {pin} changed; port cones are not patched")
        inst = block.findInst(db_name(cell_name))
        if inst is None:
            sys.exit(f"eco.py: register {cell_name} is not in the database")
        bit = new.cells[cell_name]["connections"][pin][0]
        if inst.getMaster().findMTerm(pin).getSigType() == "CLOCK":
            iterm = inst.findITerm(pin)
            patch.touched.add(iterm.getNet().getName())
            iterm.disconnect()
            iterm.connect(patch.clock_net(cell_name, pin, bit))
        else:
            patch.reconnect(inst.findITerm(pin), bit)
    swept = sweep(block, patch.touched)
    looped = self_loops(patch.created, block)
    if looped:
        sys.exit("eco.py: new cells drive their own inputs: " + " ".join(looped[:10]))
    new_cells = [block.findInst(name) for name in patch.created if block.findInst(name) is not None]
    log(f"eco: {len(new_cells)} cells created, {swept} dead cells swept, "
        f"{len(removed)} registers removed, {len(patch.touched)} nets touched")

    # Hand the touched nets and the new cells to the routing script
    def tcl_list(names):
        return "[list " + " ".join("{" + name + "}" for name in sorted(names)) + "]"

    design.evalTclString(f"set ::eco_touched {tcl_list(n for n in patch.touched if block.findNet(db_name(n)) is not None or block.findNet(n) is not None)}")
    design.evalTclString(f"set ::eco_new {tcl_list(inst.getName() for inst in new_cells)}")
    report = pathlib.Path(environment["REPORT_DIR"]) / "7_eco.rpt"
    report.write_text("\n".join(report_lines) + "\n")
    design.evalTclString(f"source {flow_dir}/scripts/eco_route.tcl")
