# ============================================================================
# floorplan.py  outline, rows, tracks, pins, taps and scan flops
# ============================================================================

import importlib.util
import os
import pathlib
import sys

from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import scan  # noqa: E402

environment = os.environ
design_dir = pathlib.Path(environment["DESIGN_DIR"])

tech = Tech()
tech.readLef(environment["TECH_LEF"])
tech.readLef(environment["CELL_LEF"])
for macro_lef in dict.fromkeys(environment.get("MACRO_LEFS", "").split()):
    tech.readLef(macro_lef)
tech.readLiberty(environment["SLOW_LIB"])
for macro_lib in dict.fromkeys(environment.get("MACRO_SLOW_LIBS", "").split()):
    tech.readLiberty(macro_lib)
design = Design(tech)
design.readVerilog(environment["STAGE_IN"])
design.link(environment["DESIGN_TOP"])
design.evalTclString(f"source {design_dir}/config.tcl")


def setting(name, default=None):
    if default is not None and design.evalTclString(f"info exists ::{name}") == "0":
        return default
    return design.evalTclString(f"set ::{name}")


block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / dbu ** 2
print(f"synthesis cell area {cell_area:.0f} um2 in {len(block.getInsts())} cells")

spec = importlib.util.spec_from_file_location("design_floorplan", design_dir / "floorplan.py")
design_floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(design_floorplan)

outline_options = {}
if design.evalTclString("info exists ::core_sites") == "1":
    outline_options["core_sites"] = int(setting("core_sites"))
die, core = design_floorplan.outline(cell_area, float(setting("core_utilization")), **outline_options)
print(f"die  {die}")
print(f"core {core}")
design.evalTclString(
    "initialize_floorplan -site unithd "
    f"-die_area {{{' '.join(f'{value:.3f}' for value in die)}}} "
    f"-core_area {{{' '.join(f'{value:.3f}' for value in core)}}}")
design.evalTclString("make_tracks")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if hasattr(design_floorplan, "place_macros"):
    design_floorplan.place_macros(design, block)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

design_floorplan.place_pins(design, block, setting("pin_layer"))
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED")]
if unplaced:
    sys.exit(f"floorplan.py: pins left unplaced: {' '.join(unplaced)}")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

design.evalTclString(
    f"tapcell -distance {setting('tapcell_distance')} -tapcell_master {environment['TAP_CELL']}")

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

replaced = scan.replace_flops(block, tech.getDB())
print(f"scan flops {replaced}")

# Placement regions that a design sets
if hasattr(design_floorplan, "place_regions"):
    design_floorplan.place_regions(design, block, setting)

# The core may be a polygon (an L), not its bounding box
core_points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
if len(core_points) > 1 and core_points[0] == core_points[-1]:
    core_points.pop()
core_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1)
                    in zip(core_points, core_points[1:] + core_points[:1]))) / 2 / dbu ** 2
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                  for inst in block.getInsts()) / dbu ** 2
print(f"utilization {100 * placed_area / core_area:.1f}% of {core_area:.0f} um2 core")

design.writeDb(environment["STAGE_OUT"])
