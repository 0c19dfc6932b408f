# ============================================================================
# geometry.tcl  places in the core, which may be an L
# ============================================================================

# Whether a point lies inside the core's outline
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

# A point just outside a macro, beside one of its pins: out through the
# nearest edge that faces the core, beyond the macro's halo, since a macro
# may stand against the core's edge. Returns {} when no edge faces the core.
proc beside_pin {inst iterm clearance} {
  set pin [$iterm getBBox]
  set body [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {[$body yMax] - $y}] $x [expr {[$body yMax] + $clearance}]] \
    [list [expr {$y - [$body yMin]}] $x [expr {[$body yMin] - $clearance}]] \
    [list [expr {[$body xMax] - $x}] [expr {[$body xMax] + $clearance}] $y] \
    [list [expr {$x - [$body xMin]}] [expr {[$body xMin] - $clearance}] $y]]
  foreach side [lsort -real -index 0 $sides] {
    lassign $side distance side_x side_y
    if {[in_core $side_x $side_y]} {
      return [list $side_x $side_y]
    }
  }
  return {}
}

# A point just inside the core beside a port, in micrometres: inward from
# the port's pin in steps of 2.5 um. Returns {} when none lies within 100 um.
proc inside_beside_port {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set step 1} {$step <= 40} {incr step} {
    set reach [expr {int($step * 2.5 * $dbu)}]
    foreach {dx dy} {0 1 0 -1 1 0 -1 0} {
      set px [expr {$x + $dx * $reach}]
      set py [expr {$y + $dy * $reach}]
      if {[in_core $px $py]} {
        return [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
      }
    }
  }
  return {}
}
