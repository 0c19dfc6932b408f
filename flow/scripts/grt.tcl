# ============================================================================
# grt.tcl  global routing, repair on routed wires and antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage
set reports $::env(REPORT_DIR)

# Layer adjustments
# Lower layers lose more of their tracks to pins and rails, which keeps
# congestion out of detailed routing.
foreach {layer adjustment} [design_setting route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_2_grt_first

# Repair on routed wires
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [design_setting setup_margin 0.0] -repair_tns 100
repair_timing -hold -hold_margin [design_setting hold_margin 0.05] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_repair_congestion.rpt

# Antennas
# The ratio margin leaves room for the detailed router's longer wires,
# so that a second detailed route is seldom needed.
repair_antennas -iterations 5 -ratio_margin [design_setting antenna_ratio_margin 30]
check_placement -verbose
check_antennas -report_file $reports/5_2_grt_antenna.rpt

estimate_parasitics -global_routing
report_stage 5_2_grt
report_clock_skew > $reports/5_2_grt_skew.rpt
report_design_area

global_connect
check_constraints
check_supplies
check_done
write_stage
