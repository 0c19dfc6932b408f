# ============================================================================
# place.tcl  repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/geometry.tcl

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

# Input buffers beside their ports
# Global placement pulls an input's buffer towards its loads: at the top
# ring_in_data[6]'s buffer stood 650 um from its port, and the routed port
# net, driven by the SDC's driving cell through 11 antenna diodes, had
# 0.825 ns of slew at ss against 0.75 ns (Associator Route, Run 10). A
# design may put each input's buffer just inside the core beside its port,
# so that the port drives a short net and the buffer the long one, which
# repair then buffers.
proc buffers_to_ports {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$inst getName]] || ![string match *buf* [[$inst getMaster] getName]]} {
      continue
    }
    set point [inside_beside_port $bterm]
    if {$point eq ""} {
      check_fail "no place in the core beside input port [$bterm getName]"
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $point 0] * $dbu) - [$master getWidth] / 2}] \
      [expr {int([lindex $point 1] * $dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "input buffers moved beside their ports: $moved"
}
if {[design_setting place_input_buffers_at_ports 0]} {
  buffers_to_ports
}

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

# Macro input buffers
# The SRAMs' inputs have a gate area of 0.06 um2 and the engines' 0.126 um2
# with one diode, so a long net into them broke the antenna rule on every
# metal, and the top's repair hung up to 62 diodes on one such net, whose
# driver then saw up to 3 ns of slew at ss (Associator Route, Run 5). A
# design may give each data input of its macros a buffer of its own just
# outside the macro, which its nets then reach instead; the buffer's gate
# area lets one diode protect a wire of hundreds of micrometres. The
# buffers are not held: a dont_touch buffer stops repair_design from
# buffering the net that drives it (RSZ-3006).
proc insert_macro_input_buffers {masters skip_pins buffer_cell clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {int($clearance * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [regsub {\[[0-9]+\]$} $pin_name {}] in $skip_pins} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(TIE_CELL)} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set point [beside_pin $inst $iterm $clearance]
      if {$point eq ""} {
        check_fail "no place in the core for the input buffer of [$inst getName]/$pin_name"
        continue
      }
      lassign $point x y
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_in_$count -net_name macro_in_net_$count
    }
  }
  puts "macro inputs behind a buffer of their own: $count"
}
set macro_input_masters [design_setting macro_input_masters {}]
if {[llength $macro_input_masters] > 0} {
  insert_macro_input_buffers $macro_input_masters [design_setting macro_input_skip {}] \
    [design_setting macro_input_buffer sky130_fd_sc_hd__buf_6] [design_setting macro_input_clearance 12]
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
