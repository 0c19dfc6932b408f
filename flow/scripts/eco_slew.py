# ============================================================================
# eco_slew.py  strong buffers on the ECO nets that the last edit left slow
# ============================================================================
# Runs on the third antenna stage's database with that database's own
# extraction, after the last edit stage (eco_finish.py).
#
# The last edit stage routed its 80 changed nets on an incremental global
# route in the crowded loader band, and some took long detours. Sign-off
# of its result found the net of the patch's register
# u_loader.g_word[3].eval_word_q[48] (sdfxtp_2, 9 loads 300 um away) at
# 1,896 um of wire where it had 562 um, with 434 fF against 194 fF and
# 3.41 ns of slew at ss (setup -0.879 ns), and the group buffers that the
# stage gave the net of u_loader.g_word[1].eval_word_q[48] at 1.52 to
# 1.55 ns on their inputs, behind 1,500 um of wire from a sdfxtp_4 (Pair
# Engine ECO, Run 1, section 13). A buffer at a group does not help while
# a weak driver still drives the detoured trunk to it. Here every net with
# a pin over the slew target or its capacitance limit on the extraction
# gets its loads grouped and buffered as in the last edit stage, and then
# a strong buffer (eco_slew_driver_buffer, buf_8) beside its driver that
# takes the trunk, whatever the driver is. Every other cell stays locked,
# and only the changed nets are routed again.

import os
import pathlib
import re
import sys

import odb

environment = os.environ
sys.path.insert(0, os.path.join(environment["FLOW_DIR"], "scripts"))
import eco_finish  # noqa: E402  (violators, grouping, connectivity)
import scan  # noqa: E402  (centre)


class StrongBuffering(eco_finish.Buffering):
    def __init__(self, block, master, driver_master, span, near):
        super().__init__(block, master, span, near)
        self.driver_master = driver_master

    def buffer(self, net, loads, place, master=None):
        # As eco_finish.Buffering.buffer, with names of this stage
        master = master or self.master
        self.count += 1
        inst = odb.dbInst_create(self.block, master, f"eco_slew_buf_{self.count}")
        output = odb.dbNet_create(self.block, f"eco_slew_net_{self.count}")
        core = self.block.getCoreArea()
        x = min(max(place[0] - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
        y = min(max(place[1] - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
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
        for group in eco_finish.groups_by_place(loads, self.span):
            place = eco_finish.mean_place(group)
            distance = abs(place[0] - source[0]) + abs(place[1] - source[1])
            if len(group) >= 2 and distance > self.near:
                self.buffer(net, group, place)
                group_buffers += 1
        rest = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        self.buffer(net, rest, source, self.driver_master)
        return (f"net {net.getName()}: driver {driver.getName()} ({driver.getMaster().getName()}), "
                f"{len(loads)} loads, {group_buffers} group buffers, 1 driver buffer "
                f"({self.driver_master.getName()})")


if __name__ == "__main__":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    # evalTclString reports a Tcl error and goes on, so every command runs
    # under catch and an error stops the stage
    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} ::eco_slew_result") != "0":
            eco_finish.fail(f"{command}: {design.evalTclString('set ::eco_slew_result')}")
        return design.evalTclString("set ::eco_slew_result")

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

    tcl("estimate_parasitics -placement")
    root_name = os.path.splitext(environment["STAGE_IN"])[0]
    for corner in ("ss", "tt", "ff"):
        tcl(f"read_spef -corner {corner} {root_name}.{corner}.spef")
    tcl(f"report_stage {stage}_before")

    nets_before, cells_before = eco_finish.connectivity(block)
    tcl("set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1")
    tcl("remove_fillers")
    tcl("global_route -start_incremental")

    target = float(tcl("design_setting eco_finish_slew_target 1.35"))
    limit = float(tcl("design_setting eco_finish_slew_limit 1.5"))
    violators = reports / f"{stage}_violators.rpt"
    tcl(f"set_max_transition {target} [current_design]")
    tcl(f"report_check_types -max_slew -max_capacitance -violators > {violators}")
    tcl(f"set_max_transition {limit} [current_design]")
    pins = eco_finish.read_violators(violators)
    nets = {}
    for pin in pins:
        net = eco_finish.pin_net(block, pin)
        if net is not None:
            nets[net.getName()] = net
    eco_finish.log(f"buffers: {len(pins)} pins over {target:g} ns or their capacitance limit, on {len(nets)} nets")
    units = block.getDbUnitsPerMicron()
    group_master = db.findMaster(tcl("design_setting eco_finish_buffer sky130_fd_sc_hd__buf_4"))
    driver_master = db.findMaster(tcl("design_setting eco_slew_driver_buffer sky130_fd_sc_hd__buf_8"))
    if group_master is None or driver_master is None:
        eco_finish.fail("buffer cell not in the libraries")
    buffering = StrongBuffering(block, group_master, driver_master,
                                int(float(tcl("design_setting eco_finish_group_span 100")) * units),
                                int(float(tcl("design_setting eco_finish_group_near 30")) * units))
    for name in sorted(nets):
        eco_finish.log("buffers: " + buffering.repair(nets[name]))
    if not nets:
        eco_finish.log("buffers: no net over the target")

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

    nets_after, cells_after = eco_finish.connectivity(block)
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
    eco_finish.log(f"eco_slew: {len(buffering.created)} buffers, {len(touched)} nets routed again")
    (reports / f"{stage}.rpt").write_text("\n".join(eco_finish.report_lines) + "\n")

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
