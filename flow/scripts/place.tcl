# ============================================================================
# place.tcl  repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage
estimate_parasitics -placement
report_stage 4_2_scan

# Port buffers
# Inputs already have theirs where global placement buffered by fanout.
set port_sides {-inputs -outputs}
if {[design_setting place_buffer_gain 0] > 0} {
  set port_sides {-outputs}
}
buffer_ports {*}$port_sides -buffer_cell sky130_fd_sc_hd__buf_4

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Setup repair
# Hold is repaired once the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin [design_setting setup_margin 0.0] -repair_tns 100

# Legal placement
# conb_1 beside some cells breaks npc.2, so it gets a site of room each side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
report_clock_skew > $::env(REPORT_DIR)/4_place_skew.rpt

global_connect
check_constraints
check_supplies
check_done
write_stage
