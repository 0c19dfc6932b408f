# ============================================================================
# antenna.tcl  antenna rounds of an ECO, in a session of their own
# ============================================================================
# The engine's ECO repair round routed its changed nets clean, and its
# antenna round in the same session then started the detailed route at
# 8,701 violations with five iterations of repair_antennas and at 8,867
# with one, and left net705's two pins unconnected both times (DRT-0206).
# The ECO's repair rounds therefore end after their detailed route, and
# this stage takes the antenna rounds.
#
# Diodes at the violating pins, and only their nets routed again
# repair_antennas, run in this fresh session on the repair rounds'
# database, gave every net new guides: its detailed route started at 3,538
# violations, worked the whole block again, and after 42 passes (about
# three hours) still held one met1 short, with each later pass taking up to
# 20 minutes on one thread; an earlier build of the ECO took 42 passes and
# four hours for the same round (Pair Engine ECO, Run 1, section 11). The
# rounds below take the pins that check_antennas reports, which is the
# rule that sign-off applies, and put one diode beside each, with every
# other cell locked. Only the nets with a new diode lose their wires, and
# the global route is incremental with its old overflow left alone, as in
# the repair rounds (repair.tcl), so the router works on those nets alone.
# A pin that one diode does not protect is reported again and gets another
# in the next round.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/antenna_procs.tcl

set ::clock_tree_built 1
open_stage
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Diodes are numbered without a gap (see antenna_procs.tcl), and new ones
# follow the highest number.
close_diode_numbers
set diode_number 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $diode_number} {
    set diode_number $number
  }
}
set diode_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diode_masters $master
    }
  }
}
if {[llength $diode_masters] != 1} {
  error "antenna.tcl: expected one antenna cell in the libraries, found [llength $diode_masters]"
}
set diode_master [lindex $diode_masters 0]
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
if {$diode_pin eq ""} {
  error "antenna.tcl: [$diode_master getName] has no signal pin"
}

# The pins over the rule, read from check_antennas' report: each "Pin:"
# line belongs to the "Net:" line above it, and counts where a layer below
# it is marked VIOLATED. Names stay as the database spells them.
proc violating_pins {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins {}
  set net ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna.tcl: VIOLATED line outside a net and pin in $report"
      }
      dict set pins $pin $net
    }
  }
  return $pins
}

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set route_options [list -output_drc $reports/$::env(STAGE)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set round 0
while {[set nets [check_antennas -report_file $reports/$::env(STAGE)_antenna_$round.rpt]] > 0
       && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  set pins [violating_pins $reports/$::env(STAGE)_antenna_$round.rpt]
  if {[dict size $pins] == 0} {
    error "antenna.tcl: check_antennas counted $nets nets and its report names no pin"
  }
  remove_fillers
  global_route -start_incremental

  # One diode a pin, placed at its cell and legalized with every other
  # cell locked
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set touched {}
  dict for {pin net_name} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set gate [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$gate eq "NULL" || $net eq "NULL"} {
      error "antenna.tcl: $pin on $net_name is not in the database"
    }
    incr diode_number
    set diode [odb::dbInst_create $block $diode_master ANTENNA_$diode_number]
    $diode setOrient [$gate getOrient]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    dict set touched $net_name $net
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose

  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna round $round: $nets nets, [dict size $pins] diodes, [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/$::env(STAGE)_congestion_$round.rpt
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
