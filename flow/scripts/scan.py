# ============================================================================
# scan.py  scan flop replacement and chain stitching
# ============================================================================

import fnmatch
import os
import pathlib
import sys

import odb

CELL_PREFIX = "sky130_fd_sc_hd__"


def scan_master(db, master):
    name = master.getName()
    if not name.startswith(CELL_PREFIX + "d") or not master.isSequential():
        return None
    return db.findMaster(CELL_PREFIX + "s" + name[len(CELL_PREFIX):])


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan.py: port {name} missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def replace_flops(block, db):
    enable = port_net(block, "scan_en")
    flops = [inst for inst in block.getInsts() if scan_master(db, inst.getMaster())]
    for inst in flops:
        name = inst.getName()
        target = scan_master(db, inst.getMaster())
        connections = {iterm.getMTerm().getName(): iterm.getNet()
                       for iterm in inst.getITerms() if iterm.getNet()}
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        replacement = odb.dbInst_create(block, target, name)
        for pin, net in connections.items():
            replacement.findITerm(pin).connect(net)
        replacement.findITerm("SCE").connect(enable)
        replacement.setOrient(orient)
        replacement.setLocation(*location)
        replacement.setPlacementStatus(status)
        if group is not None:
            group.addInst(replacement)
    return len(flops)


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.findITerm("SCD") and inst.findITerm("SCE")]


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Each chain takes a vertical band of flops and runs down its left half and
# back up its right half, so that both ends lie near the scan pins in the north.
# With the pins in the south the chain runs up first and back down.
def order_chains(flops, chains, pin_edge="north"):
    sign = 1 if pin_edge == "north" else -1
    flops = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
    ordered = []
    for index in range(chains):
        band = flops[index * len(flops) // chains:(index + 1) * len(flops) // chains]
        half = len(band) // 2
        down = sorted(band[:half], key=lambda inst: (-sign * centre(inst)[1], centre(inst)[0], inst.getName()))
        up = sorted(band[half:], key=lambda inst: (sign * centre(inst)[1], centre(inst)[0], inst.getName()))
        ordered.append(down + up)
    return ordered


def clock_root(inst, limit=64):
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
        net = (driver.findITerm("CLK") or driver.findITerm("A")).getNet()
    return None


# A chain must not end on a synchronizer's first stage, so such a flop at the
# end swaps places with the nearest one before it that may end the chain.
def end_chain(chain, avoid):
    for index in range(len(chain) - 1, -1, -1):
        if not any(fnmatch.fnmatchcase(chain[index].getName(), pattern) for pattern in avoid):
            chain[index], chain[-1] = chain[-1], chain[index]
            return chain
    sys.exit("scan.py: every flop of a chain is a synchronizer's first stage")


def output_net(block, inst):
    iterm = inst.findITerm("Q") or inst.findITerm("Q_N")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
        iterm.connect(net)
    return net


def stitch(block, chains, max_length, domains=None, pin_edge="north", avoid=()):
    flops = scan_flops(block)
    if len(flops) > chains * max_length:
        sys.exit(f"scan.py: {len(flops)} flops exceed {chains} chains of {max_length}")

    # SCE pins keep any buffer tree that was built on scan_en
    enable = port_net(block, "scan_en")
    for inst in flops:
        if inst.findITerm("SCE").getNet() is None:
            inst.findITerm("SCE").connect(enable)

    # Chains by clock domain, each domain on its own port bits
    if domains is None:
        groups = [(flops, list(range(chains)))]
    else:
        by_clock = {}
        for inst in flops:
            by_clock.setdefault(clock_root(inst), []).append(inst)
        unknown = sorted(str(clock) for clock in by_clock if clock not in domains)
        if unknown:
            sys.exit(f"scan.py: flops on clocks {' '.join(unknown)} belong to no scan domain")
        groups = [(by_clock.get(clock, []), bits) for clock, bits in domains.items()]

    ordered = []
    for group, bits in groups:
        if len(group) > len(bits) * max_length:
            sys.exit(f"scan.py: {len(group)} flops exceed {len(bits)} chains of {max_length}")
        for index, chain in zip(bits, order_chains(group, len(bits), pin_edge)):
            ordered.append((index, end_chain(chain, avoid)))

    report = []
    for index, chain in ordered:
        previous = port_net(block, f"scan_in[{index}]")
        for inst in chain:
            inst.findITerm("SCD").connect(previous)
            previous = output_net(block, inst)

        # The RTL ties scan_out low. Move the port onto the chain's last
        # flop and drop the tie cell once nothing else needs it.
        bterm = block.findBTerm(f"scan_out[{index}]")
        tied = bterm.getNet()
        bterm.disconnect()
        bterm.connect(previous)
        if tied is not None and not tied.getBTerms():
            loads = [iterm for iterm in tied.getITerms() if iterm.isInputSignal()]
            if not loads:
                for iterm in list(tied.getITerms()):
                    owner = iterm.getInst()
                    iterm.disconnect()
                    if all(term.getNet() is None for term in owner.getITerms()
                           if term.isOutputSignal()):
                        odb.dbInst_destroy(owner)
                odb.dbNet_destroy(tied)

        report.append(f"chain {index} scan_in[{index}] -> scan_out[{index}] {len(chain)} flops")
        report.extend(f"  {position:4d} {inst.getName()}" for position, inst in enumerate(chain))
    return report


if __name__ == "__main__":
    from openroad import Design, Tech

    environment = os.environ
    tech = Tech()
    design = Design(tech)
    design.readDb(environment["STAGE_IN"])
    design.evalTclString(f"source {environment['DESIGN_DIR']}/config.tcl")
    chains = int(design.evalTclString("set ::scan_chains"))
    max_length = int(design.evalTclString("set ::scan_max_length"))
    domains = None
    if design.evalTclString("info exists ::scan_domains") == "1":
        domains = {clock: [int(bit) for bit in design.evalTclString(f"dict get $::scan_domains {clock}").split()]
                   for clock in design.evalTclString("dict keys $::scan_domains").split()}
    pin_edge = design.evalTclString("expr {[info exists ::scan_pin_edge] ? $::scan_pin_edge : {north}}")
    avoid = design.evalTclString("expr {[info exists ::scan_chain_end_avoid] ? $::scan_chain_end_avoid : {}}").split()

    block = design.getBlock()
    lines = stitch(block, chains, max_length, domains, pin_edge, avoid)
    summary = [line for line in lines if line.startswith("chain")]
    print("\n".join(summary))
    report = pathlib.Path(environment["REPORT_DIR"]) / "scan_chains.rpt"
    report.write_text("\n".join(lines) + "\n")

    design.writeDb(environment["STAGE_OUT"])
