# ============================================================================
# clock_groups.tcl  gated register groups balanced on routed wires
# ============================================================================

# Registers behind a clock gate, through its tree buffers
proc group_registers {gate} {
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
      if {[string match *clkbuf* $master]} {
        lappend nets [[$sink findITerm X] getNet]
      } elseif {[[$sink getMaster] isSequential] && ![string match *dlclkp* $master]} {
        lappend registers $sink
      }
    }
  }
  return $registers
}

# Driver of a net, or "" for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay chain ahead of a gate's clock pin, nearest the gate first
proc gate_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_gate_delay_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The clock port that drives an instance's clock pin
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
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

# A buffer taken out of its net: its loads move to its input's net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set touched [list [$input getName]]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  return $touched
}

# Each gate whose registers arrive, on average, more than a tolerance from
# the mean of all registers of their clock at ss gets stages of its delay
# chain taken out or added. Returns the nets whose wires must go.
proc balance_gated_groups {tolerance buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set all {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *dlclkp* [$master getName]]} {
      lappend gates $inst
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      dict lappend all [clock_source $inst] [clock_arrival $inst]
    }
  }
  # Each gate is judged against the mean of its own clock's registers
  set means {}
  dict for {port times} $all {
    dict set means $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "gated groups: %s registers' mean arrival %.3f ns" $port [dict get $means $port]]
  }

  # One stage's delay, measured on the chains as routed
  set stage_delays {}
  foreach gate $gates {
    foreach buffer [gate_chain $gate] {
      set name [$buffer getName]
      lappend stage_delays [expr {[get_property [get_pins $name/X] arrival_max_rise]
                                  - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
  }
  if {[llength $stage_delays] == 0} {
    check_fail "no gate delay chain to measure a stage on"
    return {}
  }
  set stage [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
  puts [format "gated groups: one stage %.3f ns" $stage]

  set touched {}
  set count 0
  foreach gate $gates {
    set registers [group_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set port [clock_source $gate]
    if {![dict exists $means $port]} {
      check_fail "no register mean for the clock of [$gate getName]"
      continue
    }
    set times [lmap register $registers { clock_arrival $register }]
    set gap [expr {[dict get $means $port] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {abs($gap) <= $tolerance} {
      continue
    }
    set chain [gate_chain $gate]
    set stages [expr {int(round(abs($gap) / $stage))}]
    if {$gap < 0} {
      set stages [expr {min($stages, [llength $chain])}]
      foreach buffer [lrange $chain 0 [expr {$stages - 1}]] {
        lappend touched {*}[bypass_buffer $buffer]
      }
      puts [format "%s: registers %.3f ns after the mean, %d stages out" [$gate getName] [expr {-$gap}] $stages]
    } else {
      set pin [$gate findITerm CLK]
      set box [$pin getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      for {set i 0} {$i < min($stages, 8)} {incr i} {
        incr count
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] -location $location \
          -buffer_name clkbuf_gate_eco_$count -net_name clknet_gate_eco_$count
      }
      puts [format "%s: registers %.3f ns before the mean, %d stages in" [$gate getName] $gap [expr {min($stages, 8)}]]
    }
  }
  return $touched
}

# Registers on port paths: those that an input reaches through logic only,
# at a data pin, and those that reach an output so. Inputs whose names
# match a pattern in skip (test controls held by case analysis) are left
# out, as are macros and clock gates.
proc port_path_registers {skip} {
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
        if {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B SET_B}} {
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
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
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
      if {![$iterm isOutputSignal] || [$master isBlock] || [string match *dlclkp* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

proc pin_box_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port registers early against the mean
# Sign-off holds the registers on port paths within a bound of the mean
# clock arrival at every corner. Here both are the late arrivals at ss,
# as for the gated groups, which put a gap about 5% above sign-off's, whose
# arrivals lie midway between early and late. At the top the builders' input registers, behind no gate, stood
# 0.547 ns before the mean at ss against 0.5 ns (Associator Route, Run 10).
# Each leaf's registers that stand more than a tolerance before the mean at
# ss get stages of a clock buffer ahead of their clock pins, at their
# centre, enough to bring them to a target by a given stage delay. Returns
# the number of stages.
proc balance_port_registers {tolerance target stage buffer_cell skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    puts [format "port registers: %s registers' mean arrival %.3f ns" $port [dict get $means $port]]
  }
  set groups {}
  foreach inst [port_path_registers $skip] {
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
  set count 0
  dict for {net members} $groups {
    set pins [lmap member $members { get_pins [[lindex $member 0] getName]/CLK }]
    set gap [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
    set xs [lmap member $members { lindex [pin_box_centre [[lindex $member 0] findITerm CLK]] 0 }]
    set ys [lmap member $members { lindex [pin_box_centre [[lindex $member 0] findITerm CLK]] 1 }]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
                       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    set stages [expr {min(3, max(1, int(round(($gap - $target) / $stage))))}]
    for {set i 0} {$i < $stages} {incr i} {
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name clkbuf_port_eco_$count -net_name clknet_port_eco_$count
    }
    puts [format "port registers on %s: %d, up to %.3f ns before the mean, %d stages" $net [llength $pins] $gap $stages]
  }
  return $count
}
