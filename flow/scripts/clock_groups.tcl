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
