# ============================================================================
# final.tcl  final database, DEF, netlist and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage {ss tt ff}
set final [file rootname $::env(STAGE_OUT)]

# Final views
# Written ahead of extraction, which drops the router's patches.
global_connect
write_stage
write_def $final.def
write_verilog -remove_cells [find_physical_only_masters] $final.v

# Extraction
# One pass a corner with its own rules, as sign-off extracts.
foreach {corner rules} [list ss $::env(RCX_MAX) tt $::env(RCX_NOM) ff $::env(RCX_MIN)] {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $final.$corner.spef
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $final.$corner.spef
}

report_stage 6_final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -scenes tt > $::env(REPORT_DIR)/6_final_hold_tt.rpt
report_clock_skew > $::env(REPORT_DIR)/6_final_skew.rpt
report_cell_usage

check_constraints
check_supplies
check_done
