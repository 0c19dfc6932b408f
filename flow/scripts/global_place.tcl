# ============================================================================
# global_place.tcl  timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage

# Tie cells
# Synthesis drives every constant from a single tie cell. Each load gets a
# tie cell of its own, so that no constant net crosses the block.
set tie_low  [get_lib_pins -of_objects [get_lib_cells */$::env(TIE_CELL)] -filter "name == LO"]
set tie_high [get_lib_pins -of_objects [get_lib_cells */$::env(TIE_CELL)] -filter "name == HI"]
repair_tie_fanout -separation 2 [lindex $tie_low 0]
repair_tie_fanout -separation 2 [lindex $tie_high 0]

# Placement
# The placer takes no seed, so a run repeats only at the same thread count.
global_placement -timing_driven -density [design_setting place_density 0.6]

estimate_parasitics -placement
report_stage 4_1_global_place

global_connect
check_supplies global
check_done
write_stage
