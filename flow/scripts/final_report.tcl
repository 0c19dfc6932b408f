# ============================================================================
# final_report.tcl  timing of the final layout on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl

set ::clock_tree_built 1
set corners {ss tt ff}
load_corners $corners
read_db $::env(STAGE_IN)
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].$corner.spef
}
read_sdc $::env(SDC_FILE)

report_stage 6_final
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -scenes tt > $::env(REPORT_DIR)/6_final_hold_tt.rpt
report_clock_skew > $::env(REPORT_DIR)/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/6_final_electrical.rpt
