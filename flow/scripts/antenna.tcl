# ============================================================================
# antenna.tcl  antenna rounds of an ECO, in a session of their own
# ============================================================================
# The engine's ECO repair round routed its changed nets clean, and its
# antenna round in the same session then started the detailed route at
# 8,701 violations with five iterations of repair_antennas and at 8,867
# with one, and left net705's two pins unconnected both times (DRT-0206).
# The same antenna repair and detailed route on the ECO's routed database
# in a fresh session started at 988 violations and fell steadily (Pair
# Engine ECO, Run 1). A likely cause, not traced in OpenROAD's source:
# after the repair round's incremental route the global router's own
# routes no longer follow the detailed wires, where a fresh session reads
# the guides that the database holds. The ECO's repair round therefore
# ends after its detailed route, and this stage takes the antenna rounds.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/antenna_procs.tcl

set ::clock_tree_built 1
open_stage
set reports $::env(REPORT_DIR)

# Rounds
# One iteration of repair_antennas a round, as OpenROAD advises on routed
# wires (GRT-0121), with the global route's old overflow left alone as in
# the repair round (repair.tcl). Each round's diodes are then routed.
close_diode_numbers
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set route_options [list -output_drc $reports/$::env(STAGE)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set round 0
while {[check_antennas -report_file $reports/$::env(STAGE)_antenna.rpt] > 0
       && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas -iterations 1 -ratio_margin [design_setting antenna_ratio_margin 30] -allow_congestion \
    {*}[design_setting antenna_route_options {}]
  detailed_route {*}$route_options
  incr round
}

# Results
set violations 0
if {[file exists $reports/$::env(STAGE)_drc.rpt]} {
  set handle [open $reports/$::env(STAGE)_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route violations $violations"
puts "antenna nets [check_antennas -report_file $reports/$::env(STAGE)_antenna.rpt]"
if {![design_is_routed]} {
  check_fail "design is not fully routed"
}

estimate_parasitics -placement
report_stage $::env(STAGE)

global_connect
check_supplies
check_done
write_stage
