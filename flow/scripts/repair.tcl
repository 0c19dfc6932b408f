# ============================================================================
# repair.tcl  timing and slew repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/clock_groups.tcl

set ::clock_tree_built 1
open_stage {ss tt ff}

# Repairs that sign-off needs, and no others
# The top takes new views of its blocks after an ECO and keeps its signed
# off placement and netlist except where the new views break its
# sign-off. A round with REPAIR_FAILING_ONLY=1 therefore repairs only
# what fails: no margins on slew, capacitance, setup and hold, and none of
# the clock balancing below, which the frozen rounds have done.
if {[info exists ::env(REPAIR_FAILING_ONLY)] && $::env(REPAIR_FAILING_ONLY)} {
  foreach setting {eco_slew_margin eco_cap_margin eco_setup_margin eco_hold_margin} {
    set ::$setting 0
  }
  foreach setting {eco_clock_slew eco_gated_tolerance eco_port_tolerance} {
    unset -nocomplain ::$setting
  }
}
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)

# Extracted wires
# The router's detours made the matrix nets up to three times their global
# routes, so repair works from the extraction of the routed layout. Nets
# that repair makes or changes have no extraction: without an estimate the
# resizer sized their drivers on the library's wire-load model (EST-0027),
# and a clkbuf_1 so chosen drove an SRAM address pin with 6.8 ns of slew at
# ss (Associator Route, Run 5). Placement parasitics are estimated first,
# so that changed nets get an estimate, and the extraction then replaces
# them on every net it names.
estimate_parasitics -placement
foreach corner {ss tt ff} {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].$corner.spef
}
report_stage 5_4_repair_before

# Placement before repair
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# An ECO on routed wires mends what the extraction shows and little else:
# the margins that placement and global route keep for the router's
# detours are left out, and the clock tree stays as it was routed. Slew
# and capacitance keep 10% (eco_* settings), since on the same routed
# engine sign-off found six pins over the slew limit where OpenROAD found
# one (Pair Engine Sign-off, Run 2).
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
remove_fillers
global_route -start_incremental

# Overflow left by the global route
# While any edge overflows, an incremental global route reroutes every net
# that crosses an overflowing edge, changed or not, and the detailed router
# then routes those nets again from scratch. The ECO of the engine kept
# 2,357 overflowing edges from its global route, which its detailed route
# resolved. Its repair round touched 250 nets, but the incremental route
# gave 1,667 nets new guides (107 with the overflow allowed), and the
# detailed router's first pass ended at 37,590 violations (Pair Engine ECO,
# Run 1). An ECO round may leave that overflow to the routed wires
# (REPAIR_ALLOW_CONGESTION=1), so that only the changed nets get new guides.
set incremental_congestion {}
if {[info exists ::env(REPAIR_ALLOW_CONGESTION)] && $::env(REPAIR_ALLOW_CONGESTION)} {
  set incremental_congestion -allow_congestion
}
# Ports held by case analysis
# The resizer leaves a net alone whose value case analysis fixes: the top's
# test_mode net ran from the south edge to the reset bypasses unbuffered,
# with 2.76 ns of slew at ss (Associator Route, Run 8). Slew and
# capacitance do not depend on that value, so a design may name ports that
# repair_design takes with their case analysis lifted.
set held_ports [design_setting eco_held_ports {}]
dict for {port value} $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin [design_setting eco_slew_margin 10] -cap_margin [design_setting eco_cap_margin 10]
dict for {port value} $held_ports {
  set_case_analysis $value [get_ports $port]
}

# Clock buffers over the slew limit
# Repair leaves clock nets alone. On the top a buffer of the gates' tree
# (clkbuf_8) drove 0.54 pF of trunk with 1.47 ns of slew at ss against the
# SDC's 0.75 ns, and 87 clock pins were over that limit at ss (flat timing
# on Associator Route, Run 6). A design may give each tree buffer whose
# output slew exceeds a bound at the slow corner the strongest clock
# buffer.
set clock_bound [design_setting eco_clock_slew ""]
if {$clock_bound ne ""} {
  set strong [[ord::get_db] findMaster [design_setting eco_clock_buffer sky130_fd_sc_hd__clkbuf_16]]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *clkbuf* $master] || $master eq [$strong getName]
        || !([string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]])} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
    if {$slew > $clock_bound} {
      puts [format "clock buffer %s (%s) drives %.3f ns: %s" [$inst getName] $master $slew [$strong getName]]
      $inst swapMaster $strong
      incr upsized
    }
  }
  puts "clock buffers upsized: $upsized"
}

# Gated groups on the extraction
# The tree stage delays gated groups by the placement estimate, mapped to
# the extraction of an earlier run. On the top the mapping of route 7 did
# not hold for route 8's tree: the merger's queue registers, given four
# stages each, arrived up to 0.67 ns after the mean of the port registers
# at ss (Associator Route, Run 8). A design may take stages out of a chain,
# or add them, wherever a gate's registers arrive further from the mean of
# all registers than a tolerance on the extraction.
set extra_touched {}
set group_tolerance [design_setting eco_gated_tolerance ""]
if {$group_tolerance ne ""} {
  set extra_touched [balance_gated_groups $group_tolerance [design_setting cts_gated_delay_buffer sky130_fd_sc_hd__clkbuf_4]]
}

# Port registers on the extraction (see clock_groups.tcl). The new stages'
# nets are routed with the other new cells' nets below.
set port_tolerance [design_setting eco_port_tolerance ""]
if {$port_tolerance ne ""} {
  set stages [balance_port_registers $port_tolerance [design_setting eco_port_target 0.3] \
    [design_setting eco_port_stage_delay 0.23] [design_setting cts_gated_delay_buffer sky130_fd_sc_hd__clkbuf_4] \
    [design_setting eco_port_skip {}]]
  puts "port register stages: $stages"
}

# Setup is repaired up to a margin that a design may set, since the clock
# buffers upsized above take setup from the paths that they launch: on the
# top they took it from +0.801 to +0.004 ns (Associator Route, Run 7).
# Setup repair removes no buffer. The incremental router merges the two
# nets of a removed buffer, and on the top's route from scan_in[9] to
# u_engine1 that merge stopped the repair with GRT-0703.
set setup_margin [design_setting eco_setup_margin 0.0]
if {[design_setting eco_setup_repair 1] && [sta::worst_slack_cmd max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
}
repair_timing -hold -hold_margin [design_setting eco_hold_margin 0.02] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]

# Only new and resized cells move: every other cell is locked while the
# placement is legalized, and gets its status back afterwards.
set statuses {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Wires of changed cells
# Every net on a new, moved or resized cell loses its wires, so that the
# router connects it again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set ::pin_access_file $::env(BUILD_DIR)/$::env(STAGE)_pin_access.txt
if {[file exists $::pin_access_file]} {
  set handle [open $::pin_access_file]
  foreach name [split [string trim [read $handle]] \n] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    puts "repair: nets on $name routed again for pin access"
  }
  close $handle
}
foreach name $extra_touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair touched [dict size $touched] nets"
global_route -end_incremental {*}$incremental_congestion -congestion_report_file $reports/5_4_repair_congestion.rpt

# Detailed route of the changed nets
# The router can stop on a pin of an unchanged cell that lost its access
# point beside a moved one (DRT-1231, u_dispatch0's page error counter in
# Associator Route, Run 10). A second route in the same session then left
# 246 shorts at the new cells, so the stage stops instead, with the cell's
# name in a file that its next run reads above: the nets on the cell lose
# their wires with the changed ones, and the flow runs the stage again.
# The error carries only its code, so the pin is read from the stage's log.
proc route_changed_nets {options} {
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  if {$message ne "DRT-1231"} {
    error $message
  }
  set handle [open $::env(BUILD_DIR)/logs/$::env(STAGE).log]
  set text [read $handle]
  close $handle
  set names {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  if {[llength $names] == 0} {
    error "repair.tcl: the router stopped on pin access and the log names no pin"
  }
  set handle [open $::pin_access_file a]
  puts $handle [join [lsort -unique $names] \n]
  close $handle
  error "repair.tcl: pin access lost at [join [lsort -unique $names]], PIN ACCESS RERUN"
}

set route_options [list -output_drc $reports/5_4_repair_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
route_changed_nets $route_options

# Antennas
# The changed nets are routed anew, and on the top 32 of them broke the
# antenna rule after the first ECO (Associator Route, Run 5), so the ECO
# takes the route stage's antenna rounds too.
#
# Diodes are numbered without a gap first (see antenna_procs.tcl).
source $::env(FLOW_DIR)/scripts/antenna_procs.tcl
close_diode_numbers

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set round 0
while {[check_antennas] > 0 && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas -iterations 5 -ratio_margin [design_setting antenna_ratio_margin 30] \
    {*}[design_setting antenna_route_options {}] {*}$incremental_congestion
  route_changed_nets $route_options
  incr round
}

# Nets still over the antenna rule
# A net's diodes can stand on another branch than its gate's met1 piece: on
# the top net12060 kept a met1 side-area ratio of 405 against 400 at
# macro_in_64110781/A (buf_6) after both rounds, with six diodes 15 um away,
# and routed again alone it took the same wires (Associator Route, Run 11).
# A design may give the buffers on such nets the next larger buffer, whose
# input has more gate area, and route the nets again.
set larger {
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
if {[design_setting antenna_upsize 0] && [check_antennas -report_file $reports/$::env(STAGE)_antenna_left.rpt] > 0} {
  set handle [open $reports/$::env(STAGE)_antenna_left.rpt]
  set names {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  set block [ord::get_db_block]
  set resized {}
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [dict exists $larger $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        dict set resized [$inst getName] $inst
        puts "antenna: [$inst getName] on $name from $master to [dict get $larger $master]"
      }
    }
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    lassign [dict get $places [$inst getName]] location status
    $inst setPlacementStatus $status
    if {[dict exists $resized [$inst getName]] || [$inst getLocation] ne $location} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$incremental_congestion \
    -congestion_report_file $reports/$::env(STAGE)_antenna_congestion.rpt
  route_changed_nets $route_options
  puts "antenna: [dict size $resized] buffers upsized, [dict size $touched] nets routed again"
}

set violations 0
if {[file exists $reports/5_4_repair_drc.rpt]} {
  set handle [open $reports/5_4_repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route violations $violations"
puts "antenna nets [check_antennas -report_file $reports/5_4_repair_antenna.rpt]"
if {![design_is_routed]} {
  check_fail "design is not fully routed"
}

estimate_parasitics -global_routing
report_stage 5_4_repair

global_connect
check_supplies
check_done
write_stage
