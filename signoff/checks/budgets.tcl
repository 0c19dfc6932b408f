# ============================================================================
# budgets.tcl  engine port budget times, alone and in the top
# ============================================================================
# Results go to results.txt as "key value ..." lines for budgets.py.

set level  $::env(BUDGETS_LEVEL)
set mode   $::env(BUDGETS_MODE)
set corner $::env(BUDGETS_CORNER)
set out    $::env(BUDGETS_OUT)
set results [open $out/results.txt w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {$level ni {pair_engine associator}} {
  error "budgets: unknown level $level"
}
foreach file [concat $::env(BUDGETS_LIBS) $::env(BUDGETS_ODB) $::env(BUDGETS_SPEF) $::env(BUDGETS_SDC)] {
  if {![file readable $file]} {
    error "budgets: missing input $file"
  }
}

result session level $level mode $mode corner $corner
foreach lib $::env(BUDGETS_LIBS) {
  result input lib $lib
}
result input odb $::env(BUDGETS_ODB)
result input spef $::env(BUDGETS_SPEF)
foreach sdc $::env(BUDGETS_SDC) {
  result input sdc $sdc
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# Read in sign-off's order. The SDC measures its port budgets from the mean
# arrival on the extracted tree, and its set_load is timed only after the
# SPEF is read again.

foreach lib $::env(BUDGETS_LIBS) {
  read_liberty $lib
}
read_db $::env(BUDGETS_ODB)
read_spef $::env(BUDGETS_SPEF)

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1

# The engine is read without its driving cells, as for its timing views, so
# that an input arrives at its port exactly its input delay after the
# reference register's clock.
if {$level eq "pair_engine"} {
  set ::sdc_without_drivers 1
}

foreach sdc $::env(BUDGETS_SDC) {
  uplevel #0 [list source $sdc]
}
set_propagated_clock [all_clocks]
read_spef $::env(BUDGETS_SPEF)

sta::worst_slack_cmd max
sta::find_requireds

set core_clock [sta::find_clock core_clk]
if {$core_clock eq "NULL"} {
  error "budgets: no clock core_clk"
}
result clock core_clk period [ns [$core_clock period]]

# ----------------------------------------------------------------------------
# Times at a pin
# ----------------------------------------------------------------------------

# Rising edge of core_clk at a clock pin, late or early
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
    return {}
  }
  return [$path arrival]
}

# {clock {arrival required}} over the late data paths at a pin: the latest
# arrival and earliest required of each launching clock. An unconstrained
# tag has a required time of 1e30 s.
proc data_times {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] || [string match "(clock*" $clock]} {
        set clock unclocked
      }
      if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        continue
      }
      set arrival [$path arrival]
      set required [$path required]
      if {[dict exists $found $clock]} {
        lassign [dict get $found $clock] last_arrival last_required
        set arrival [expr {max($arrival, $last_arrival)}]
        set required [expr {min($required, $last_required)}]
      }
      dict set found $clock [list $arrival $required]
    }
    $paths finish
  }
  return $found
}

proc constrained {required} {
  return [expr {$required < 1.0}]
}

# ----------------------------------------------------------------------------
# Engine alone
# ----------------------------------------------------------------------------
# The budget time of every port: the arrival that its input delay gives, or
# the required time that its output delay leaves, from the edge at core_clk.

if {$level eq "pair_engine"} {
  foreach label [array names ::clock_arrival::chosen core_clk,*] {
    set pin $::clock_arrival::chosen($label)
    result reference core_clk pin [string range $label 9 end] \
      late [ns [clock_arrival $pin max]] early [ns [clock_arrival $pin min]]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    if {$direction in {power ground}} {
      result port $name supply
      continue
    }
    if {$direction ni {input output} || $name eq "core_clk"} {
      continue
    }
    set times [data_times [sta::get_port_pin $port]]
    if {![dict size $times]} {
      result port $name $direction none
      continue
    }
    dict for {clock pair} $times {
      lassign $pair arrival required
      if {$direction eq "input"} {
        result port $name input $clock arrival [ns $arrival]
      } elseif {[constrained $required]} {
        result port $name output $clock required [ns $required]
      } else {
        result port $name output $clock unconstrained
      }
    }
  }
  result end
  close $results
  exit
}

# ----------------------------------------------------------------------------
# Engine copies in the top
# ----------------------------------------------------------------------------

set engines [lsort [lmap cell [get_cells -filter "ref_name == pair_engine" *] {get_full_name $cell}]]
result design engines {*}$engines

foreach engine $engines {
  set clock_pin [get_pins $engine/core_clk]
  set late [clock_arrival $clock_pin max]
  set early [clock_arrival $clock_pin min]
  if {$late eq "" || $early eq ""} {
    result instance $engine clock none
    continue
  }
  result instance $engine clock late [ns $late] early [ns $early]

  set inputs {}
  set outputs {}
  foreach pin [get_pins $engine/*] {
    set name [get_property $pin lib_pin_name]
    set direction [sta::pin_direction $pin]
    if {$direction ni {input output} || $name eq "core_clk"} {
      continue
    }
    if {$direction eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      result pin $engine $name $direction held $value
      continue
    }
    set timed 0
    dict for {clock pair} [data_times $pin] {
      lassign $pair arrival required
      if {![constrained $required]} {
        continue
      }
      set timed 1
      if {$direction eq "input"} {
        result pin $engine $name input $clock arrival [ns $arrival]
      } else {
        result pin $engine $name output $clock required [ns $required]
      }
    }
    if {!$timed} {
      result pin $engine $name $direction untimed
    }
  }

  # Paths of each clock across the pins. Only core_clk is budgeted, and its
  # count shows that the search works.
  foreach clock [all_clocks] {
    set count 0
    if {[llength $inputs]} {
      incr count [llength [find_timing_paths -path_delay max -from $clock -through $inputs -group_path_count 100]]
    }
    if {[llength $outputs]} {
      incr count [llength [find_timing_paths -path_delay max -through $outputs -to $clock -group_path_count 100]]
    }
    result clock_paths $engine [get_name $clock] $count
  }
}

result end
close $results
