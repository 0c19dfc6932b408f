# ============================================================================
# cts.tcl  clock tree, timing repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/geometry.tcl

open_stage {ss tt ff}

# Clock wire capacitance
# The layer values come from the extraction rules without neighbours. On
# the routed engine the extraction gave clock leaves 2.0 to 2.7 times the
# wire capacitance that placement estimated for them (5.2 times on a leaf
# whose buffer stood 280 um away), and its clock pins up to 1.9 to 2.6 times
# the slew (Pair Engine Route, Run 8 against Pair Engine Sign-off, Run 3).
# A design may scale the clock wires' capacitance, so that the tree is
# built and repaired for the load that the routed layout gives.
set clock_scale [design_setting cts_wire_capacitance_scale 1.0]
if {$clock_scale != 1.0} {
  foreach corner {ss tt ff} {
    set resistances {}
    set capacitances {}
    foreach setting $::layer_rc($corner) {
      set values [dict create {*}$setting]
      if {[dict exists $values -layer]
          && [dict get $values -layer] in [design_setting clock_rc_layers {met3 met4}]} {
        lappend resistances [dict get $values -resistance]
        lappend capacitances [dict get $values -capacitance]
      }
    }
    set resistance [expr {[tcl::mathop::+ {*}$resistances] / [llength $resistances]}]
    set capacitance [expr {[tcl::mathop::+ {*}$capacitances] / [llength $capacitances] * $clock_scale}]
    set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $capacitance
    puts [format "clock wires at %s: %.4g kohm/um, %.4g pF/um" $corner $resistance $capacitance]
  }
}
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

# Leaf buffers over their loads
# The builder leaves many of the buffers that balance levels across the
# clock gates, and some of a gated subtree's own, where their parent
# stands: in the engine 65 of 99 level buffers and 68 of 157 subtree
# buffers were over 50 um from the mean position of their loads, up to
# 466 um, so that a leaf drove its registers through 300 um of wire, and at
# the top 110 of 184 level buffers were, up to 1.7 mm (Pair Engine
# Sign-off, Run 3; Associator Route, Run 5). A design may move each leaf
# buffer (one that drives no tree buffer) to the middle of its loads' pins
# when it stands further away than a bound, with the builder's dummy loads
# on its net, and a root buffer driven by a port beside the port. Moving
# the inner buffers as well put a gated subtree's root 300 um from its
# clock gate, whose output then drove 0.14 pF with 0.64 ns of slew at ss,
# and the clock gating checks missed by 5.6 ns before repair at the global route
# (Pair Engine Route, Run 9).
proc tree_buffer {inst} {
  expr {[string match *clkbuf* [[$inst getMaster] getName]]
        && ([string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]])}
}

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

proc relocate_clock_buffers {bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr {$bound * $dbu}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[tree_buffer $inst]} {
      lappend buffers $inst
    }
  }
  # Depth below the nearest driver that is no tree buffer
  set depth {}
  foreach inst $buffers {
    set level 0
    set driver $inst
    while {1} {
      set net [[$driver findITerm A] getNet]
      set next ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || $level > 100} {
        break
      }
      set driver $next
      incr level
    }
    lappend depth [list $inst $level]
  }
  set moved 0
  set distances {}
  foreach entry [lsort -integer -decreasing -index 1 $depth] {
    set inst [lindex $entry 0]
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set dummies {}
    if {[llength [$input getBTerms]] > 0} {
      lassign [pin_centre [lindex [$input getBTerms] 0]] x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
      set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
      lappend xs $x
      lappend ys $y
    } else {
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
          continue
        }
        if {[tree_buffer [$iterm getInst]]} {
          set xs {}
          break
        }
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set master [$inst getMaster]
    set target_x [expr {[middle $xs] - [$master getWidth] / 2}]
    set target_y [expr {[middle $ys] - [$master getHeight] / 2}]
    lassign [pin_centre [$inst findITerm X]] x y
    set distance [expr {abs([middle $xs] - $x) + abs([middle $ys] - $y)}]
    if {$distance <= $bound || ![in_core [middle $xs] [middle $ys]]} {
      continue
    }
    $inst setLocation $target_x $target_y
    foreach dummy $dummies {
      $dummy setLocation $target_x $target_y
    }
    incr moved
    lappend distances [expr {$distance / double($dbu)}]
  }
  set longest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
  puts [format "leaf and root clock buffers moved over their loads: %d of %d, furthest %.1f um" \
    $moved [llength $buffers] $longest]
}

set relocate_bound [design_setting cts_relocate_distance ""]
if {$relocate_bound ne ""} {
  relocate_clock_buffers $relocate_bound
}

# Wide leaves split among copies of their buffer
# The builder's leaf clusters do not reach into the gated subtrees: leaves
# under the loader's and sorter's gates drove 10 to 16 registers spread over
# up to 90 x 315 um even with their buffer in the middle (Pair Engine
# Route, Run 9). A design may bound a leaf's span (half the perimeter of
# its loads' box): a wider leaf is cut in two across its longer side, again
# until each part fits, and each part after the first gets a copy of the
# leaf buffer in its middle, driven from the same net. The registers keep
# their number of levels, unlike behind a buffer of their own, which
# cost 0.114 ns of hold in the engine (Pair Engine Route, Run 8).
proc split_groups {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 4} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_groups [lrange $sorted $half end] $span]
}

proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  set leaves 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      if {[tree_buffer [$iterm getInst]]} {
        set leaf 0
        break
      }
      lappend sinks [list $iterm {*}[pin_centre $iterm]]
    }
    if {!$leaf || [llength $sinks] < 4} {
      continue
    }
    set groups [split_groups $sinks $span]
    if {[llength $groups] < 2} {
      continue
    }
    incr leaves
    set master [$inst getMaster]
    set part 0
    foreach group $groups {
      set xs {}
      set ys {}
      foreach sink $group {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
      }
      set x [expr {[middle $xs] - [$master getWidth] / 2}]
      set y [expr {[middle $ys] - [$master getHeight] / 2}]
      if {$part == 0} {
        $inst setLocation $x $y
        incr part
        continue
      }
      set name [$inst getName]_split_$part
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block [$output getName]_split_$part]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr part
      incr copies
    }
  }
  puts "wide clock leaves split: $leaves, buffer copies $copies"
}

set leaf_span [design_setting cts_leaf_span ""]
if {$leaf_span ne ""} {
  split_wide_leaves $leaf_span
}

# Registers on trunk nets
# The builder hung two output registers of the engine straight on level-two
# nets, and they were clocked 0.48 ns before the mean of the port registers
# at ss against 0.3 ns (Pair Engine Sign-off, Run 3). A design may give each
# register on a net that also drives tree buffers a buffer of its own
# beside it, one level closer to the leaves' depth.
proc buffer_trunk_registers {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set trunk 0
    set registers {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[tree_buffer $sink]} {
        set trunk 1
      } elseif {[[$sink getMaster] isSequential] && ![string match *dlclkp* [[$sink getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {!$trunk} {
      continue
    }
    foreach iterm $registers {
      lassign [pin_centre $iterm] x y
      incr count
      insert_buffer -buffer_cell $buffer_cell \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_trunk_$count -net_name clknet_trunk_$count
    }
  }
  puts "registers on trunk nets behind a buffer of their own: $count"
}

set trunk_buffer [design_setting cts_trunk_register_buffer ""]
if {$trunk_buffer ne ""} {
  buffer_trunk_registers $trunk_buffer
}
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

# Far sinks behind a buffer of their own
# The builder hangs some registers and joined pins straight on trunk nets
# that span a millimetre, and their clock pins then see the trunk's slew.
# On such a net each group of sinks away from the driver gets a buffer at
# its centre. The driver still ran the long wire past the sinks beside it:
# at the top a leaf drove two of u_sync's status registers beside it and a
# far group's buffer 480 um away, and those registers' clock pins saw
# 238 ps of slew at tt against 150 ps (Associator Route, Run 10). A design
# may give every group on such a net a buffer, the near ones too, so that
# the driver drives buffers only and the net's sinks keep one depth.
proc split_far_sinks {span diameter buffer_cell {all_groups 0}} {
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
    # Whether any sink stands further from the driver than a group's
    # diameter: then, with all_groups, the near groups take a buffer too.
    set far 0
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $diameter} {
        set far 1
      }
    }
    set buffer_near [expr {$all_groups && $far}]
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
      if {!$buffer_near && abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $diameter} {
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
    set clearance [expr {int(12 * $dbu)}]
    set point [beside_pin $inst $iterm $clearance]
    if {$point eq ""} {
      check_fail "no place in the core for the clock buffer of [$inst getName]/$pin_name"
      continue
    }
    lassign $point bx by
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
    [design_setting cts_far_sink_buffer sky130_fd_sc_hd__clkbuf_8] [design_setting cts_far_sink_all_groups 0]
}

# Long tree nets split in halves
# The builder ends the delay chain that balances a gate tree where its
# parent stands, and the leaves moved over their loads then spread far
# around it: at the top delaybuf_31_core_clk, a clkbuf_16 in the middle of
# the west leg, drove eight leaves of the builders' gates over 2.4 mm, with
# 3 mm of wire, and the routed leaves saw 1.52 ns of slew at ss against
# 0.75 ns (Associator Route, Run 10). A design may bound the half perimeter
# of a tree net that drives more than two loads: the loads of a longer net
# are cut in two across their longer side, each half gets a buffer at its
# centre, and each half is cut again while it is too long. Every load of a
# cut net takes one stage more, so the net's loads keep one depth.
proc tree_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] {*}[pin_centre $iterm]]
  }
  return $loads
}

proc half_perimeter {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc bisect_loads {driver_point loads span buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [list $driver_point {*}[lmap load $loads { lrange $load 1 2 }]]
  if {[llength $loads] <= 2 || [half_perimeter $points] <= $span} {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  set count 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set part_xs [lmap load $part { lindex $load 1 }]
    set part_ys [lmap load $part { lindex $load 2 }]
    set centre [list [middle $part_xs] [middle $part_ys]]
    incr ::tree_span_count
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $part { lindex $load 0 }] \
      -location [list [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]] \
      -buffer_name clkbuf_span_$::tree_span_count -net_name clknet_span_$::tree_span_count
    incr count
    incr count [bisect_loads $centre $part $span $buffer_cell]
  }
  return $count
}

proc split_long_tree_nets {span buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  set ::tree_span_count 0
  set nets 0
  set buffers 0
  foreach driver [$block getInsts] {
    if {![tree_buffer $driver]} {
      continue
    }
    set output [[$driver findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads [tree_net_loads $output]
    set added [bisect_loads [pin_centre [$driver findITerm X]] $loads $span $buffer_cell]
    if {$added > 0} {
      incr nets
      incr buffers $added
      puts [format "tree net %s: %d loads over %.0f um, %d buffers" [$output getName] [llength $loads] \
        [expr {[half_perimeter [list [pin_centre [$driver findITerm X]] {*}[lmap load $loads { lrange $load 1 2 }]]] / double($dbu)}] $added]
    }
  }
  puts "long tree nets split: $nets, buffers $buffers"
}

set tree_span [design_setting cts_tree_net_span ""]
if {$tree_span ne ""} {
  split_long_tree_nets $tree_span [design_setting cts_tree_net_buffer sky130_fd_sc_hd__clkbuf_16]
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

# Gated subtrees balanced by delay
# The builder drives the clock gates from the macro tree and balances
# their subtrees against the registers' tree only coarsely: at the top the
# merger's queue registers behind their gates were clocked 1.2 ns before
# the mean of the port registers at ss (Associator Route, Run 5), and in
# the engine the registers behind no gate, among them all its port
# registers, 0.45 ns before the mean of all its registers (Pair Engine
# Sign-off, Run 4). A design may give each clock gate whose registers
# arrive on average earlier than the mean of all registers of their clock
# by more than a tolerance a chain of buffers ahead of its clock pin, and
# the registers behind no gate such a chain ahead of the deepest tree
# buffer that they share. The delay of one stage is measured on the first
# chain. The gaps on the placement estimate may be mapped to what the
# extraction of the routed design gave for the same tree, by a scale and an
# offset, for the gated groups and the free registers apart.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set arrivals [$inst getName] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
        set output [$sink findITerm Y]
        if {$output eq "NULL"} {
          set output [$sink findITerm X]
        }
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$sink getMaster] isSequential] && ![string match *dlclkp* $master]} {
        lappend registers [$sink getName]
      }
    }
  }
  return $registers
}

# The clock port that drives a register's or a gate's clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The tree buffers above a register, nearest first
proc tree_ancestors {inst} {
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![tree_buffer $driver]} {
      break
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc balance_gated_subtrees {tolerance buffer_cell scale offset free_scale free_offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
  set gates {}
  set all {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential] && [dict exists $arrivals [$inst getName]]} {
      dict lappend all [clock_port $inst] [lindex [dict get $arrivals [$inst getName]] 1]
    }
  }
  # Each gate is judged against the mean of the registers of its own clock
  set means {}
  dict for {port times} $all {
    dict set means $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s: %d registers, mean arrival %.3f ns" $port [llength $times] [dict get $means $port]]
  }
  set early {}
  foreach gate $gates {
    set port [clock_port $gate]
    if {![dict exists $means $port]} {
      check_fail "no register mean for the clock of [$gate getName]"
      continue
    }
    set mean [dict get $means $port]
    set times {}
    foreach name [gate_registers $gate] {
      if {[dict exists $arrivals $name]} {
        lappend times [lindex [dict get $arrivals $name] 1]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set gap [expr {$scale * ($mean - [tcl::mathop::+ {*}$times] / [llength $times]) + $offset}]
    if {$gap > $tolerance} {
      lappend early [list [$gate getName] [lindex [dict get $arrivals [$gate getName]] 0] \
        [$gate findITerm CLK] $gap]
    }
  }
  # The registers behind no gate, at the deepest tree buffer that they share
  set gated {}
  foreach gate $gates {
    foreach name [gate_registers $gate] {
      dict set gated $name 1
    }
  }
  dict for {port times} $all {
    set free {}
    set free_times {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isSequential] && [dict exists $arrivals $name] && ![dict exists $gated $name]
          && ![string match *dlclkp* [[$inst getMaster] getName]] && [clock_port $inst] eq $port} {
        lappend free $inst
        lappend free_times [lindex [dict get $arrivals $name] 1]
      }
    }
    if {[llength $free] == 0} {
      continue
    }
    set gap [expr {$free_scale * ([dict get $means $port] - [tcl::mathop::+ {*}$free_times] / [llength $free_times]) + $free_offset}]
    puts [format "clock %s: %d registers behind no gate, %.3f ns before the mean" $port [llength $free] $gap]
    if {$gap <= $tolerance} {
      continue
    }
    set shared ""
    foreach inst $free {
      set chain [tree_ancestors $inst]
      if {$shared eq ""} {
        set shared $chain
      } else {
        set shared [lmap name $shared { expr {$name in $chain ? $name : [continue]} }]
      }
    }
    if {[llength $shared] == 0} {
      check_fail "the registers of $port behind no gate share no tree buffer"
      continue
    }
    set root [$block findInst [lindex $shared 0]]
    lappend early [list "$port registers behind no gate" [get_pins [$root getName]/A] [$root findITerm A] $gap]
  }
  set stage_delay ""
  set count 0
  foreach entry [lsort -real -decreasing -index 3 $early] {
    lassign $entry label pin iterm gap
    lassign [pin_centre $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set inserted 0
    if {$stage_delay eq ""} {
      set before [get_property $pin arrival_max_rise]
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
        -buffer_name clkbuf_gate_delay_$count -net_name clknet_gate_delay_$count
      incr inserted
      estimate_parasitics -placement
      set stage_delay [expr {[get_property $pin arrival_max_rise] - $before}]
      puts [format "gated subtree delay: one %s stage adds %.3f ns at the gate" $buffer_cell $stage_delay]
      if {$stage_delay <= 0.01} {
        check_fail "a delay stage ahead of a clock gate added no delay"
        return
      }
      set stages [expr {max(0, int(round($gap / $stage_delay)) - 1)}]
    } else {
      set stages [expr {int(round($gap / $stage_delay))}]
    }
    for {set i 0} {$i < min($stages, 8)} {incr i} {
      incr count
      incr inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
        -buffer_name clkbuf_gate_delay_$count -net_name clknet_gate_delay_$count
    }
    puts [format "%s: registers %.3f ns before the mean, %d stages" $label $gap $inserted]
  }
  estimate_parasitics -placement
  puts "subtrees delayed: [llength $early], stages $count"
}

set gated_tolerance [design_setting cts_gated_tolerance ""]
if {$gated_tolerance ne ""} {
  set gap_scale [design_setting cts_gated_gap_scale 1.0]
  set gap_offset [design_setting cts_gated_gap_offset 0.0]
  balance_gated_subtrees $gated_tolerance [design_setting cts_gated_delay_buffer sky130_fd_sc_hd__clkbuf_4] \
    $gap_scale $gap_offset [design_setting cts_free_gap_scale $gap_scale] [design_setting cts_free_gap_offset $gap_offset]
}

# Clock ports behind a buffer
# A clock port's net can reach the root buffer beside the port and a delay
# buffer of the builder's far away: at the top, ring_clk's port net drove
# both, over an antenna diode, with 1.37 ns of slew at ss (Associator
# Route, Run 7). A design may give each clock port a buffer just inside
# the core beside it, which then drives every load of the port's net
# (inside_beside_port, geometry.tcl).
set port_buffer_cell [design_setting cts_port_buffer ""]
if {$port_buffer_cell ne ""} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check_fail "clock port $name has no net"
        continue
      }
      set point [inside_beside_port $bterm]
      if {$point eq ""} {
        check_fail "no place in the core beside clock port $name"
        continue
      }
      insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] -location $point \
        -buffer_name clkbuf_port_$name -net_name clknet_port_$name
      puts [format "clock port %s behind its own buffer at (%.1f, %.1f) um" $name {*}$point]
    }
  }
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
