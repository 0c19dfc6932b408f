# ============================================================================
# cts.tcl  clock tree, timing repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage {ss tt ff}
estimate_parasitics -placement
if {[file exists $::env(DESIGN_DIR)/clock_tree.tcl]} {
  source $::env(DESIGN_DIR)/clock_tree.tcl
}

# Macros without insertion delay
# The tree builder balances macros on a tree of their own by the insertion
# delay in their Liberty, and registers on a second tree hung to match it. A
# macro whose Liberty gives none would be clocked one tree depth ahead of the
# registers, so its clock pins are taken off the net here and joined to the
# nearest register leaf once the tree stands.
set detached_pins {}
foreach {master_name pin_names} [design_setting cts_detached_pins {}] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      lappend detached_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# Clock tree
# Clock gates are kept as they are and the tree is built through them. The
# tree takes no non-default rule, because the global router otherwise drops
# the rules net by net in one congestion round after another.
# A design may bound the clusters of macros (hardened blocks and clock
# gates, which the builder puts on the macro tree) and of registers, and
# the wire between buffers on the trunk.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set cts_options [list \
  -root_buf [design_setting cts_root_buffer sky130_fd_sc_hd__clkbuf_16] \
  -buf_list [design_setting cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}] \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets]
foreach {setting option} {
  cts_macro_cluster_size      -macro_clustering_size
  cts_macro_cluster_diameter  -macro_clustering_max_diameter
  cts_sink_cluster_size       -sink_clustering_size
  cts_sink_cluster_diameter   -sink_clustering_max_diameter
  cts_buffer_distance         -distance_between_buffers
} {
  set value [design_setting $setting ""]
  if {$value ne ""} {
    lappend cts_options $option $value
  }
}
if {[design_setting cts_balance_levels 0]} {
  lappend cts_options -balance_levels
}
if {[design_setting cts_obstruction_aware 0]} {
  lappend cts_options -obstruction_aware
}
puts "clock_tree_synthesis $cts_options"
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]
detailed_placement

# Detached clock pins onto register leaves
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

if {[llength $detached_pins] > 0} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    # A leaf is reached at its buffer or at any of its registers' clock
    # pins, since the joined pin's wire runs to the nearest point of the net.
    set points [list [$inst getLocation]]
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        set box [$sink getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] > 1} {
      lappend leaves [list [$output getNet] [[clock_source [$output getNet]] getName] $points]
    }
  }
  foreach detached $detached_pins {
    lassign $detached iterm source
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_source points
      if {$leaf_source ne $source} {
        continue
      }
      foreach point $points {
        lassign $point leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      check_fail "no register leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    $iterm connect $best
    puts [format "clock pin %s/%s joined to %s at %.1f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# Whether a point lies inside the core's outline, which may be an L
proc in_core {x y} {
  set points {}
  set corners [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
  for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Far sinks behind a buffer of their own
# The builder hangs some registers and joined pins straight on trunk nets
# that span a millimetre, and their clock pins then see the trunk's slew.
# On such a net each group of sinks away from the driver gets a buffer at
# its centre.
proc split_far_sinks {span diameter buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  set diameter [expr {$diameter * $dbu}]
  set count 0
  foreach driver [$block getInsts] {
    if {![string match *clkbuf* [[$driver getMaster] getName]]} {
      continue
    }
    set output [$driver findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) <= $span} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    lassign [$driver getLocation] driver_x driver_y
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $group {
        lassign $sink iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $diameter} {
        continue
      }
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
        -buffer_name clkbuf_far_$count -net_name clknet_far_$count
    }
  }
  puts "far sink groups behind their own buffers: $count"
}

# Clock pins of hardened blocks
# The builder puts the blocks and the clock gates on one macro tree, whose
# leaves it clusters across the die. A design may give each block's clock
# pin a buffer of its own just outside the block, so that one leaf does
# not drive several blocks over millimetres of wire.
set pin_buffer_cell [design_setting cts_pin_buffer_cell sky130_fd_sc_hd__clkbuf_8]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {master_name pin_name} [design_setting cts_pin_buffers {}] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set pin [$iterm getBBox]
    set body [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # Out through the nearest edge that faces the core, beyond the macro's
    # halo: a macro may stand against the core's edge.
    set clearance [expr {int(12 * $dbu)}]
    set sides [list \
      [list [expr {[$body yMax] - $y}] $x [expr {[$body yMax] + $clearance}]] \
      [list [expr {$y - [$body yMin]}] $x [expr {[$body yMin] - $clearance}]] \
      [list [expr {[$body xMax] - $x}] [expr {[$body xMax] + $clearance}] $y] \
      [list [expr {$x - [$body xMin]}] [expr {[$body xMin] - $clearance}] $y]]
    set bx ""
    foreach side [lsort -real -index 0 $sides] {
      lassign $side distance side_x side_y
      if {[in_core $side_x $side_y]} {
        set bx $side_x
        set by $side_y
        break
      }
    }
    if {$bx eq ""} {
      check_fail "no place in the core for the clock buffer of [$inst getName]/$pin_name"
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    insert_buffer -buffer_cell $pin_buffer_cell -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
      -buffer_name clkbuf_pin_$name -net_name clknet_pin_$name
    puts [format "clock pin %s/%s behind its own buffer at (%.1f, %.1f) um" [$inst getName] $pin_name \
      [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  }
}

set far_span [design_setting cts_far_sink_span ""]
if {$far_span ne ""} {
  split_far_sinks $far_span [design_setting cts_sink_cluster_diameter 40] \
    [design_setting cts_far_sink_buffer sky130_fd_sc_hd__clkbuf_8]
}

# Long clock wires
# The default length follows the slew limit of the slow corner, which lets
# a leaf run for millimetres. A design may bound it so that the clock pins
# meet sign-off's slew limit at typical.
set clock_max_wire [design_setting clock_max_wire ""]
if {$clock_max_wire ne ""} {
  repair_clock_nets -max_wire_length $clock_max_wire
} elseif {[llength $detached_pins] > 0} {
  repair_clock_nets
}

# Port budgets on the built tree
# The SDC is read again, so that each port delay counts from the mean
# arrival of the tree instead of the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_cts_tree
report_clock_skew > $::env(REPORT_DIR)/5_1_cts_skew.rpt

# Timing repair
repair_design {*}[repair_design_options]
estimate_parasitics -placement
repair_timing -setup -setup_margin [design_setting setup_margin 0.0] -repair_tns 100
repair_timing -hold -hold_margin [design_setting hold_margin 0.05] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_1_cts
report_clock_skew > $::env(REPORT_DIR)/5_1_cts_skew.rpt

global_connect
check_constraints
check_supplies
check_done
write_stage
