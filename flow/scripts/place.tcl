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

# Input protection
# A hardened block's abstract gives the level above no diffusion on its
# inputs, so that level's antenna repair puts its own diodes on every long
# net at the block's edge, where the pins stand closest. A design may
# protect each data input inside the block with a diode beside its pin,
# which the abstract then declares as the pin's diffusion area.
proc insert_port_diodes {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    check_fail "no diode master $master_name"
    return
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    incr count
    set inst [odb::dbInst_create $block $master port_diode_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
  }
  puts "input ports protected by a diode: $count"
}
set port_diode [design_setting port_diode ""]
if {$port_diode ne ""} {
  insert_port_diodes $port_diode
}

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
