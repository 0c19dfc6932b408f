# ============================================================================
# route_clean.tcl  nets left in violation by the detailed route, routed anew
# ============================================================================
# The top's last repair round ended its detailed route with seven shorts on
# one net (net13947), whose route between two SRAMs ran on met5 across the
# grid's via pads, and the antenna stage's route, which starts from those
# wires, kept them through every pass (Release 1.0, Run 4). Here each net
# that the earlier stages' route reports name loses its wires and gets a
# new global route, found among the finished wires of all other nets, and
# the detailed router routes it from that.
#
# CLEAN_REPORTS names the route reports. A report left from an earlier run
# only adds nets that are routed again for nothing.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

file delete -force $reports/$::env(STAGE)_drc.rpt
set names {}
foreach report $::env(CLEAN_REPORTS) {
  if {![file exists $report]} {
    puts "clean: no report $report"
    continue
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*violation type:} $text]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set names $name 1
      }
    }
  }
  puts "clean: $report holds $count violations"
}

set nets {}
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  dict set nets $name $net
}
puts "clean: [dict size $nets] signal nets to route again: [join [dict keys $nets]]"

if {[dict size $nets] > 0} {
  remove_fillers
  global_route -start_incremental
  # A pin taken off and put back marks the net changed for the router
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
  detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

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
