# ============================================================================
# scan.py  scan flop replacement and chain stitching
# ============================================================================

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
        odb.dbInst_destroy(inst)
        replacement = odb.dbInst_create(block, target, name)
        for pin, net in connections.items():
            replacement.findITerm(pin).connect(net)
        replacement.findITerm("SCE").connect(enable)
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
def order_chains(flops, chains):
    flops = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
    ordered = []
    for index in range(chains):
        band = flops[index * len(flops) // chains:(index + 1) * len(flops) // chains]
        half = len(band) // 2
        down = sorted(band[:half], key=lambda inst: (-centre(inst)[1], centre(inst)[0], inst.getName()))
        up = sorted(band[half:], key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
        ordered.append(down + up)
    return ordered


def output_net(block, inst):
    iterm = inst.findITerm("Q") or inst.findITerm("Q_N")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
        iterm.connect(net)
    return net


def stitch(block, chains, max_length):
    flops = scan_flops(block)
    if len(flops) > chains * max_length:
        sys.exit(f"scan.py: {len(flops)} flops exceed {chains} chains of {max_length}")

    enable = port_net(block, "scan_en")
    for inst in flops:
        inst.findITerm("SCE").connect(enable)

    report = []
    for index, chain in enumerate(order_chains(flops, chains)):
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

    block = design.getBlock()
    lines = stitch(block, chains, max_length)
    summary = [line for line in lines if line.startswith("chain")]
    print("\n".join(summary))
    report = pathlib.Path(environment["REPORT_DIR"]) / "scan_chains.rpt"
    report.write_text("\n".join(lines) + "\n")

    design.writeDb(environment["STAGE_OUT"])
