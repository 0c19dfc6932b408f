# ============================================================================
# checks.tcl  design checks that stop a stage
# ============================================================================

proc check_fail {message} {
  puts "CHECK FAIL $message"
  incr ::check_failures
}

set ::check_failures 0

proc check_done {} {
  if {$::check_failures > 0} {
    error "$::check_failures design checks failed"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Before legal placement the cells do not touch the rails yet, so the grid
# check then ignores cells that are not fixed.
proc check_supplies {{placement legal}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr open
        if {$open > 20} {
          return
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$placement eq "legal" ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        check_fail "power grid of [$net getName]: $message"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {![$inst isPlaced]} {
      check_fail "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      check_fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set one [$first getBBox]
      set two [$second getBBox]
      if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
          [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
        check_fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constraints {} {
  with_output_to_variable findings { check_setup -verbose }
  if {[string trim $findings] ne ""} {
    check_fail "check_setup:\n$findings"
  }
}
