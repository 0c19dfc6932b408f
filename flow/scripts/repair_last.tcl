# ============================================================================
# repair_last.tcl  last repair round on the extraction of the routed design
# ============================================================================
# A round after the repair rounds (repair.tcl), on the extraction of the
# second, for what sign-off and the project's own checks judge beyond the
# flow's mode. Its design settings are in DESIGN_DIR/repair_last.tcl.
#
# It differs from repair.tcl in four ways.
# - The SDC is read after the extraction. Port delays count from the
#   register nearest the mean clock arrival, which the SDC picks when it is
#   read (at_mean_arrival). Read before any parasitics, as open_stage does,
#   it picked on the top a register that the extraction puts 8.07 ns after
#   the clock port at ss, where sign-off's, picked on the extraction, is at
#   6.09 ns: every port path in the repair rounds counted from the wrong
#   edge (Release 1.0, Run 4).
# - The blocks' timing views are the routed ones that sign-off reads, not
#   the clock tree stage's (REPAIR_LAST_VIEWS in the flow's Makefile).
# - Three edits of its own: clock stages for the first registers of scan
#   chains, hold cells moved off a reset synchronizer's output, and the
#   port budgets of the blocks' inputs as path delays.
# - The port registers keep the hold margin that flat timing needs.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
source $::env(FLOW_DIR)/scripts/clock_groups.tcl
source $::env(DESIGN_DIR)/repair_last.tcl

set ::clock_tree_built 1
set corners {ss tt ff}
load_corners $corners
read_db $::env(STAGE_IN)
load_layer_rc $corners
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal [design_setting min_routing_layer met1]-[design_setting max_routing_layer met4] \
  -clock [design_setting min_clock_layer met3]-[design_setting max_routing_layer met4]

# Estimates of the nets that the round changes
# The extraction stands for every net that the round leaves alone. Nets
# that it makes or changes are estimated from their placement with the
# mean of met2 and met3, and their routed wires came out slower: in a
# trial of this round, nets that repair_design had left within 10%
# of the slew limit on that estimate reached 0.86 to 0.93 ns at ss against
# 0.75 (Release 1.0, Run 4). The estimate's resistance and capacitance are
# scaled by a factor that a design may set.
set scale [design_setting last_estimate_scale 1.0]
foreach corner $corners {
  set resistance 0.0
  set capacitance 0.0
  set layers [design_setting last_estimate_layers {met2 met3}]
  foreach setting $::layer_rc($corner) {
    set values [dict create {*}$setting]
    if {[dict exists $values -layer] && [dict get $values -layer] in $layers} {
      set resistance [expr {$resistance + [dict get $values -resistance] / [llength $layers]}]
      set capacitance [expr {$capacitance + [dict get $values -capacitance] / [llength $layers]}]
    }
  }
  if {$resistance == 0.0 || $capacitance == 0.0} {
    error "repair_last.tcl: no RC of $layers at $corner in $::env(LAYER_RC)"
  }
  set_wire_rc -corner $corner -signal -resistance [expr {$scale * $resistance}] \
    -capacitance [expr {$scale * $capacitance}]
}

# Extracted wires first, estimates for the nets that the round changes
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(STAGE_IN)].$corner.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]
report_stage $::env(STAGE)_before

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "repair_last.tcl: no instance $name"
  }
  return $inst
}

# Placement before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Port budgets of the blocks' inputs
# ----------------------------------------------------------------------------
# A block's sign-off assumes that its inputs arrive within its SDC's input
# delays, counted from the block's clock pin: the budgets check of the top
# found load_phi[5] into u_engine3 0.126 ns over (Release 1.0, Run 3). The
# round gives each such input a path delay limit, so that setup repair
# meets the budget with a margin. OpenSTA counts the path from the clock
# source, so each limit is set once, its required time measured, and set
# again at the budget from the block's early clock arrival at ss.

proc early_clock_at {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise min] {
    lassign $key clock scene edge
    if {[string match $corner* $scene]} {
      set found [expr {$found eq "" ? $time : min($found, $time)}]
    }
  }
  if {$found eq ""} {
    error "repair_last.tcl: no $corner clock arrival at $pin"
  }
  return [sta::time_sta_ui $found]
}

proc required_at {pin} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes ss] 0]
  if {$path eq ""} {
    return ""
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [expr {$arrival + [get_property $path slack]}]
}

set budget_goals {}
set budget [design_setting last_block_input_budget ""]
if {$budget ne ""} {
  set margin [design_setting last_block_budget_margin 0.1]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [design_setting last_block_masters {}]} {
      continue
    }
    set edge [early_clock_at [$inst getName]/[design_setting last_block_clock_pin core_clk] ss]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set skipped 0
      foreach pattern [design_setting last_block_budget_skip {}] {
        if {[string match $pattern $name]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        dict set budget_goals [$inst getName]/$name [expr {$edge + $budget - $margin}]
      }
    }
  }
}
# Every limit is set before the timing is read, since each exception makes
# the timer search the whole design again.
dict for {pin goal} $budget_goals {
  set_max_delay $goal -to [get_pins $pin]
}
set budget_pins 0
dict for {pin goal} $budget_goals {
  set required [required_at $pin]
  if {$required eq ""} {
    unset_path_exceptions -to [get_pins $pin] -setup
    dict unset budget_goals $pin
    continue
  }
  dict set budget_goals $pin [list $goal [expr {2 * $goal - $required}]]
  incr budget_pins
}
dict for {pin values} $budget_goals {
  set_max_delay [lindex $values 1] -to [get_pins $pin]
}
dict for {pin values} $budget_goals {
  set required [required_at $pin]
  if {abs($required - [lindex $values 0]) > 0.001} {
    error "repair_last.tcl: the limit at $pin gives a required time of $required ns, not [lindex $values 0]"
  }
}
puts "block inputs with a budget: $budget_pins"

# ----------------------------------------------------------------------------
# Long buffered routes on failing paths
# ----------------------------------------------------------------------------
# The repair rounds size a route's buffers on the placement estimate of
# their nets. A scan input's route to u_engine1 kept eight buffers of 0.3
# ns each over 2.5 mm, and resizing them, which gained 0.24 ns on that
# estimate, gained 0.07 ns on the routed wires (Release 1.0, Run 4). On a
# path that misses the round's setup margin, the single-load buffers that
# the repairs placed are taken out where they add up to more than a bound,
# so that repair buffers the net again from its driver. This happens
# before the incremental global route starts: the router then knows only
# the merged net, which lost its wires, and routes it as a new one.

# A buffer is kept where the merged net would have to cross a macro: in
# a trial of this round the net left between two
# buffers above and below the SRAM of u_bank7 was routed over it on met5,
# against the grid's straps, and kept seven shorts through every pass of
# the router (Release 1.0, Run 4).

proc removable_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__buf_[0-9]+$} $master]
      || ![regexp [design_setting last_rebuffer_names {^(wire|place|load_slew|split|rebuffer)[0-9]+$}] [$inst getName]]} {
    return 0
  }
  set out [lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else { continue } }] 0]
  set loads [lmap i [[$out getNet] getITerms] { if {[$i isInputSignal]} { set i } else { continue } }]
  return [expr {[llength $loads] == 1 && [llength [[$out getNet] getBTerms]] == 0}]
}

# The centre of the cell or port that drives, or is driven by, a run
proc run_end {net side} {
  foreach iterm [$net getITerms] {
    if {($side eq "driver" && [$iterm isOutputSignal]) || ($side eq "load" && [$iterm isInputSignal])} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "repair_last.tcl: net [$net getName] has no $side"
}

proc crosses_macro {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin]
        && min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# The buffers to take out of a path, with their delays: runs of removable
# buffers, less each one without which the net from the last kept cell of
# its run would cross a macro
proc path_buffers {path} {
  set block [ord::get_db_block]
  set runs {}
  set run {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [removable_buffer $inst]} {
        lappend run [list $inst [expr {$arrival - $previous}]]
      } elseif {[llength $run] > 0} {
        lappend runs $run
        set run {}
      }
    }
    set previous $arrival
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  set found {}
  foreach run $runs {
    set first [lindex $run 0 0]
    set input [lindex [lmap i [$first getITerms] { if {[$i isInputSignal]} { set i } else { continue } }] 0]
    set anchor [run_end [$input getNet] driver]
    foreach member $run {
      lassign $member inst delay
      set output [lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else { continue } }] 0]
      if {[crosses_macro $anchor [run_end [$output getNet] load]]} {
        # Kept, since the net from the last kept cell would cross a macro
        set box [$inst getBBox]
        set anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts "rebuffer: [$inst getName] kept, a net without it would cross a macro"
        continue
      }
      dict set found [$inst getName] $delay
    }
  }
  return $found
}

set rebuffer_bound [design_setting last_rebuffer_bound ""]
set rebuffer_names {}
if {$rebuffer_bound ne ""} {
  set margin [design_setting last_setup_margin 0.05]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin -scenes ss] {
    set buffers [path_buffers $path]
    set total [tcl::mathop::+ 0 {*}[dict values $buffers]]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$total < $rebuffer_bound} {
      puts [format "rebuffer: %s, slack %.3f ns, %d buffers of %.3f ns, kept" $endpoint \
        [get_property $path slack] [dict size $buffers] $total]
      continue
    }
    puts [format "rebuffer: %s, slack %.3f ns, %d buffers of %.3f ns taken out" $endpoint \
      [get_property $path slack] [dict size $buffers] $total]
    foreach name [dict keys $buffers] {
      dict set rebuffer_names $name 1
    }
  }
}
if {[dict size $rebuffer_names] > 0} {
  # The pins beside each removed chain, whose nets survive the removal
  set anchors {}
  foreach name [dict keys $rebuffer_names] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {![dict exists $rebuffer_names $owner]} {
          dict set anchors [list $owner [[$other getMTerm] getName]] 1
        }
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set names [dict keys $rebuffer_names]
  if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
    error "repair_last.tcl: buffers to take out are not all in the design"
  }
  remove_buffers {*}$names
  set survivors {}
  foreach anchor [dict keys $anchors] {
    lassign $anchor owner mterm
    set net [[[$block findInst $owner] findITerm $mterm] getNet]
    if {$net eq "NULL"} {
      error "repair_last.tcl: $owner/$mterm lost its net when the buffers were taken out"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set survivors [$net getName] $net
  }
  puts "rebuffer: [llength $names] buffers taken out, [dict size $survivors] nets without wires"
}

set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
remove_fillers
global_route -start_incremental

# Nets without wires join the incremental route: a pin taken off and put
# back marks the net changed.
if {[info exists survivors]} {
  dict for {name net} $survivors {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# First registers of the scan chains
# ----------------------------------------------------------------------------
# A chain's first register takes a scan input port at its scan data pin.
# Sign-off counts it among the port registers, whose clocks must arrive
# within 0.5 ns of the mean, but the repair rounds' port balancing follows
# data pins only: u_builder0.slot_tag[28], first of chain 20, arrived
# 0.633 ns before the mean at ss (Release 1.0, Run 3). These registers get
# the port registers' clock stages here (balance_port_registers).

proc chain_heads {patterns} {
  set block [ord::get_db_block]
  set heads {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set heads [$inst getName] $inst
        continue
      }
      # Only buffers and inverters lie between a scan port and its register
      set outputs [lmap output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set output } else { continue }
      }]
      set inputs [lmap input [$inst getITerms] {
        if {[$input isInputSignal]} { set input } else { continue }
      }]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend nets [[lindex $outputs 0] getNet]
      }
    }
  }
  return [dict values $heads]
}

set tolerance [design_setting last_chain_tolerance 0.42]
set target    [design_setting last_chain_target 0.3]
set stage     [design_setting last_chain_stage_delay 0.23]
set stage_cell [design_setting cts_gated_delay_buffer sky130_fd_sc_hd__clkbuf_4]
set all {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match *dlclkp* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend all [clock_source $inst] [clock_arrival $inst]
  }
}
set means {}
dict for {port times} $all {
  dict set means $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set groups {}
set heads [chain_heads [design_setting last_chain_ports {scan_in*}]]
foreach inst $heads {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set port [clock_source $inst]
  if {![dict exists $means $port]} {
    continue
  }
  set gap [expr {[dict get $means $port] - [clock_arrival $inst]}]
  if {$gap > $tolerance} {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $gap]
  }
}
set chain_stages 0
dict for {net members} $groups {
  set pins [lmap member $members { get_pins [[lindex $member 0] getName]/CLK }]
  set gap [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  lassign [pin_box_centre [[lindex $members 0 0] findITerm CLK]] x y
  set dbu [$block getDbUnitsPerMicron]
  set stages [expr {min(3, max(1, int(round(($gap - $target) / $stage))))}]
  for {set i 0} {$i < $stages} {incr i} {
    incr chain_stages
    insert_buffer -buffer_cell $stage_cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_chain_last_$chain_stages -net_name clknet_chain_last_$chain_stages
  }
  puts [format "chain heads on %s: %d, up to %.3f ns before the mean, %d stages" $net [llength $pins] $gap $stages]
}
puts "chain heads: [llength $heads], clock stages placed: $chain_stages"

# ----------------------------------------------------------------------------
# Hold cells on a reset synchronizer's output
# ----------------------------------------------------------------------------
# The synchronizer's last register drives the reset tree and, as a scan
# register, the next register of its chain. The repair rounds met that
# scan hop's hold with a 1.09 ns delay cell at the register's output, ahead
# of the whole tree, and the core reset then missed its budget at
# u_engine1 by 0.148 ns (Release 1.0, Run 3). Each delay cell in series on
# such an output becomes a buffer, and the registers' scan data pins on the
# nets that it drove get a delay cell of their own. The nets up to the
# first fork stay untouched by the hold repair below. On the top's ECO the
# round runs again on the signed-off top, whose scan hops have such delay
# cells already: a cell that drives only scan data pins is left as it is,
# and the search does not go on through it.

proc drives_only_scan_data {inst} {
  set drives 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] ne "SCD"} {
        return 0
      }
      set drives 1
    }
  }
  return $drives
}

set hold_cell   [design_setting last_hold_cell sky130_fd_sc_hd__dlygate4sd3_1]
set plain_cell  [design_setting last_reset_buffer sky130_fd_sc_hd__buf_2]
set reset_nets {}
set moved_holds 0
foreach name [design_setting last_reset_registers {}] {
  set net [[[inst_named $name] findITerm Q] getNet]
  set scan_pins {}
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    lappend reset_nets $net
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scan_pins [[$iterm getInst] getName]/SCD
      }
    }
    set next "NULL"
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] && [drives_only_scan_data $inst]} {
        puts "reset: [$inst getName] drives only scan data pins and stays"
        continue
      }
      if {[[$inst getMaster] getName] eq $hold_cell} {
        puts "reset: [$inst getName] ($hold_cell) on [$net getName] becomes $plain_cell"
        $inst swapMaster [[ord::get_db] findMaster $plain_cell]
        incr moved_holds
      }
      if {[llength $loads] == 1 && ![[$inst getMaster] isSequential]} {
        set out [lindex [lmap o [$inst getITerms] { if {[$o isOutputSignal]} { set o } else { continue } }] 0]
        set next [$out getNet]
      }
    }
    set net $next
  }
  foreach pin $scan_pins {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
      -buffer_name hold_scan_last_[incr moved_holds] -net_name net_hold_scan_last_$moved_holds
    puts "reset: $pin takes its own $hold_cell"
  }
}
foreach net $reset_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "reset: $moved_holds delay cells changed or placed, [llength $reset_nets] nets held"


# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set held_ports [design_setting eco_held_ports {}]
dict for {port value} $held_ports {
  unset_case_analysis [get_ports $port]
}
# The nets whose buffers were taken out are buffered again here, within the
# design's wire length bound: without it, a trial of this round
# left a 2.5 mm route with one buffer, which the placement estimate passed.
#
# Run again on a layout that sign-off passed (the top's ECO sets
# LAST_KEEP_ROUTED=1), the round bounds the length only of the nets that it
# took the wires off, and the extraction judges every other net. Bounding
# them all split 8 nets that sign-off had passed, whose runs between the
# first pass's buffers measured over the bound on the placement estimate
# after legalization, and two of the new buffers' inputs, 600 um from a
# buf_6, reached 0.760 and 0.759 ns at ss against 0.75 ns on the routed
# wires (Release 1.0, Run 5).
set design_options [list -slew_margin [design_setting eco_slew_margin 10] -cap_margin [design_setting eco_cap_margin 10]]
set wire_length [design_setting max_wire_length ""]
set keep_routed [expr {[info exists ::env(LAST_KEEP_ROUTED)] && $::env(LAST_KEEP_ROUTED) eq "1"}]
if {$wire_length ne "" && !$keep_routed} {
  lappend design_options -max_wire_length $wire_length
}
if {$wire_length ne "" && $keep_routed && [info exists survivors] && [dict size $survivors] > 0} {
  # Every other signal net is held while the nets without wires are bounded
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]
        || [dict exists $survivors [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design {*}$design_options -max_wire_length $wire_length
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "wire length: [dict size $survivors] nets without wires bounded at $wire_length um, [llength $held] nets held"
} elseif {$keep_routed} {
  puts "wire length: no net without wires; the extraction judges every net"
}
repair_design {*}$design_options
dict for {port value} $held_ports {
  set_case_analysis $value [get_ports $port]
}

# Hold at the input ports
# Flat timing counts port delays from the register nearest the mean arrival
# over every register, the engines' own among them, whose clocks arrive
# earlier. At ff its reference arrived at 1.926 ns where sign-off's, over
# the top's registers, arrives at 2.093 ns, and three of the builders'
# input registers missed hold by up to 6 ps there while this view gave
# them +0.160 ns (Release 1.0, Runs 3 and 4). The clock pins of registers
# that an input port of the named clocks reaches get a larger hold
# uncertainty in this session, so that hold repair leaves them the margin
# that flat timing needs. Outputs gain hold from the earlier reference.

proc input_port_registers {skip} {
  set block [ord::get_db_block]
  set registers {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set held 0
    foreach pattern $skip {
      if {[string match $pattern [$bterm getName]]} {
        set held 1
      }
    }
    if {[$bterm getIoType] eq "INPUT" && !$held && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match *dlclkp* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B SET_B} && [$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

set port_uncertainty [design_setting last_input_hold_uncertainty ""]
if {$port_uncertainty ne ""} {
  set clocks [design_setting last_input_hold_clocks {}]
  set port_clock_pins {}
  foreach inst [input_port_registers [design_setting eco_port_skip {}]] {
    if {[clock_source $inst] in $clocks} {
      lappend port_clock_pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $port_clock_pins] == 0} {
    error "repair_last.tcl: no input port register of $clocks"
  }
  set_clock_uncertainty -hold $port_uncertainty $port_clock_pins
  puts "input port registers with a hold uncertainty of $port_uncertainty ns: [llength $port_clock_pins]"
}

set setup_margin [design_setting last_setup_margin 0.05]
if {[sta::worst_slack_cmd max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
}
repair_timing -hold -hold_margin [design_setting eco_hold_margin 0.02] \
  -max_buffer_percent [design_setting hold_buffer_percent 20]
report_stage $::env(STAGE)_repaired

# ----------------------------------------------------------------------------
# Placement and routing of the changed cells (as in repair.tcl)
# ----------------------------------------------------------------------------

set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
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
    set inst [$block findInst $name]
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
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair touched [dict size $touched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/$::env(STAGE)_congestion.rpt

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
    error "repair_last.tcl: the router stopped on pin access and the log names no pin"
  }
  set handle [open $::pin_access_file a]
  puts $handle [join [lsort -unique $names] \n]
  close $handle
  error "repair_last.tcl: pin access lost at [join [lsort -unique $names]], PIN ACCESS RERUN"
}
route_changed_nets [list -output_drc $reports/$::env(STAGE)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]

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

estimate_parasitics -global_routing
report_stage $::env(STAGE)

global_connect
check_supplies
check_done
write_stage
