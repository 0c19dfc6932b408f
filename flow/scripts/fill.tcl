# ============================================================================
# fill.tcl  filler cells in the free sites
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

read_db $::env(STAGE_IN)

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement [design_setting fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}]
check_placement -verbose
report_design_area

global_connect
check_supplies
check_done
write_stage
