# ============================================================================
# route.tcl  detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage
set reports $::env(REPORT_DIR)

# Detailed route
set route_options [list -output_drc $reports/5_3_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options

# Antennas
# Each repair places diodes and routes again, up to ROUTE_ANTENNA_ROUNDS
# rounds. A design may restrict the repair, to diodes alone for instance,
# since jumpers move nets to other layers and reroute their neighbours.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set round 0
while {[check_antennas -report_file $reports/5_3_route_antenna.rpt] > 0 && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas -iterations 5 -ratio_margin [design_setting antenna_ratio_margin 30] \
    {*}[design_setting antenna_route_options {}]
  detailed_route {*}$route_options
  incr round
}

# Results
set violations 0
if {[file exists $reports/5_3_route_drc.rpt]} {
  set handle [open $reports/5_3_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route violations $violations"
puts "antenna nets [check_antennas]"
if {![design_is_routed]} {
  check_fail "design is not fully routed"
}

estimate_parasitics -placement
report_stage 5_3_route

global_connect
check_supplies
check_done
write_stage
