# ============================================================================
# read_registers.tcl  bank read registers fixed beside the macros
# ============================================================================

# A bank drives its read data after the falling edge, so the read register
# has half a cycle. The global placer pulls that register towards the engine
# that it feeds, and its region fences diverge here (GPL-0304), so the
# registers are fixed in the rows on the bank's north face, each above its
# pin, once the taps stand.

# The register that a read data pin feeds, directly or through its hold mux
proc read_register {net {depth 0}} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {$depth >= 2} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set register [read_register [$output getNet] [expr {$depth + 1}]]
        if {$register ne ""} {
          return $register
        }
      }
    }
  }
  return ""
}

# Repair may size a fixed register up in place, and the detailed placer
# never moves it, so each register is given room for its widest drive.
proc widest_size {master} {
  set family [regsub {_[0-9]+$} [$master getName] ""]
  set width [$master getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${family}_\[0-9\]+\$" [$other getName]]} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

proc place_read_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(10.0 * $dbu)}]

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }

  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      continue
    }
    set floor [expr {[[$macro getBBox] yMax] + $halo}]

    # Registers in the order of their pins
    set registers {}
    foreach iterm [$macro getITerms] {
      if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set register [read_register [$iterm getNet]]
      if {$register ne ""} {
        lappend registers [list [[$iterm getBBox] xMin] $register]
      }
    }
    if {![llength $registers]} {
      error "read_registers.tcl: [$macro getName] drives no read register"
    }

    # Rows above the bank
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $floor && [$box xMin] < [[$macro getBBox] xMax] &&
          [$box xMax] > [[$macro getBBox] xMin]} {
        lappend rows [list [$box yMin] $row]
      }
    }
    set rows [lrange [lsort -integer -index 0 $rows] 0 3]

    # Free spans, taps taken out
    set used {}
    foreach entry $rows {
      set box [[lindex $entry 1] getBBox]
      set spans {}
      foreach tap $taps {
        if {[$tap yMin] == [$box yMin]} {
          lappend spans [list [$tap xMin] [$tap xMax]]
        }
      }
      lappend used $spans
    }

    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry target inst
      set width [widest_size [$inst getMaster]]
      set best {}
      set index -1
      foreach row_entry $rows spans $used {
        incr index
        set row [lindex $row_entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($target - [$box xMin]) / $site) * $site}]
        foreach direction {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
          set left [expr {$x + $direction * $site * 6}]
          set right [expr {$left + $width}]
          if {$left < [$box xMin] || $right > [$box xMax]} {
            continue
          }
          set free 1
          foreach span $spans {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {$free} {
            set cost [expr {abs($left - $target) + ([$box yMin] - $floor)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $left $index $row]
            }
            break
          }
        }
      }
      if {$best eq ""} {
        error "read_registers.tcl: no room for [$inst getName] above [$macro getName]"
      }
      lassign $best cost left index row
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lset used $index [linsert [lindex $used $index] end [list $left [expr {$left + $width}]]]
    }
  }
}

place_read_registers
