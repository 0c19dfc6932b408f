# ============================================================================
# flat_timing.tcl  flat timing of the top with its engine copies
# ============================================================================
# Results go to results.txt as "key value ..." lines for flat_timing.py.

set out $::env(FLAT_OUT)
set results [open $out/results.txt w]

proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc ns {value} {
  return [format %.4f $value]
}

# Report text as a string, for the few reports that are read back
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLAT_CELL_LIB FLAT_SRAM_LIB FLAT_TOP_NETLIST FLAT_ENGINE_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat_timing: missing input $name = $::env($name)"
  }
}
foreach sdc $::env(FLAT_SDC) {
  if {![file readable $sdc]} {
    error "flat_timing: missing constraints $sdc"
  }
}

result session mode $::env(SIGNOFF_MODE) corner $::env(FLAT_CORNER)
result input cell_lib       $::env(FLAT_CELL_LIB)
result input sram_lib       $::env(FLAT_SRAM_LIB)
result input top_netlist    $::env(FLAT_TOP_NETLIST)
result input engine_netlist $::env(FLAT_ENGINE_NETLIST)
result input top_spef       $::env(FLAT_TOP_SPEF)
result input engine_spef    $::env(FLAT_ENGINE_SPEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $::env(FLAT_CELL_LIB)
read_liberty $::env(FLAT_SRAM_LIB)
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design associator

set engines [lsort [lmap cell [get_cells -filter "ref_name == pair_engine" *] {get_full_name $cell}]]
if {$engines ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
  error "flat_timing: engine instances are '$engines', not u_engine0 to u_engine3"
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 8} {
  error "flat_timing: [llength $srams] SRAM instances, not 8"
}
result design engines [llength $engines] srams [llength $srams]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each engine copy takes the engine's own SPEF under its instance path.

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach engine $::engines {
    read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC measures port budgets from the mean arrival on the built tree,
# which needs the parasitics first. Its set_load then comes after them and
# is timed wrongly until the SPEF is read again. All of it is read again,
# because the top's SPEF alone drops the engines' side of every net that
# crosses a boundary.

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

foreach clock [all_clocks] {
  result clock_definition [get_name $clock] period [ns [get_property $clock period]] \
    propagated [get_property $clock is_propagated]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Drivers without parasitics are listed. One with a load is a hole in the
# SPEF. Unloaded outputs (SRAM data bits, dummy clock loads, spare tie
# outputs) have no wire to annotate. A partly annotated driver is a net cut
# at an engine boundary.

set unannotated [capture {report_parasitic_annotation -report_unannotated}]
set unloaded 0
set loaded {}
set partial -1
foreach line [split $unannotated "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    break
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set loads {}
  if {$pin ne "NULL"} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  if {$pin ne "NULL" && [llength $loads] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
result annotation unloaded_unannotated $unloaded loaded_unannotated [llength $loaded] partial $partial
foreach name [lrange $loaded 0 19] {
  result unannotated_driver $name
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [ns [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  result slack $check worst [ns $wns] tns [ns $tns] violations $count
  set worst [worst_path $side]
  if {[llength $worst]} {
    result worst $check {*}$worst
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 3 \
    > $out/${check}_paths.rpt
  report_checks -path_delay $side -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1 \
    -format end -digits 3 > $out/${check}_violators.rpt
}

# ----------------------------------------------------------------------------
# Engine boundary
# ----------------------------------------------------------------------------
# Paths through each copy's input pins (top into engine) and output pins
# (engine out to the top). The clock pin carries no data and is left out.

foreach check {setup hold} {
  file delete $out/crossing_${check}.rpt
}
foreach engine $engines {
  set pins(in)  [get_pins $engine/* -filter "direction == input && name != core_clk"]
  set pins(out) [get_pins $engine/* -filter "direction == output"]
  foreach direction {in out} {
    foreach {check side} {setup max hold min} {
      set worst [worst_path $side -through $pins($direction)]
      if {[llength $worst]} {
        result crossing $engine $direction $check {*}$worst
      } else {
        result crossing $engine $direction $check none
      }
      report_checks -path_delay $side -through $pins($direction) -group_path_count 3 \
        -endpoint_path_count 1 -format full_clock_expanded -digits 3 >> $out/crossing_${check}.rpt
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, so these slacks are estimates at every
# corner.

foreach direction {from to} {
  foreach {check side} {setup max hold min} {
    set worst [worst_path $side -$direction $srams]
    if {[llength $worst]} {
      result sram $direction $check {*}$worst
    } else {
      result sram $direction $check none
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The arrival of the source's rising edge at each register and SRAM clock
# pin, late and early, with its slew. Arrivals include the SDC's derates.
# Clock gates are no sinks and are left out.

proc rising_arrival {vertex side} {
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL"} {
      continue
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$mark ne "^"} {
      continue
    }
    set edge_time [[sta::find_clock $clock] time rise]
    return [list $clock [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]] $kind]
  }
  return {}
}

set table [open $out/clock_pins.tsv w]
puts $table "pin\tgroup\tclock\tlate_ns\tearly_ns\tslew_ns"
set unclocked {}
set ideal 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq $sram_master} {
    set group sram
  } elseif {[regexp {^(u_engine[0-3])/} $name -> engine]} {
    set group $engine
  } else {
    set group top
  }
  set vertex [lindex [$pin vertices] 0]
  set late  [rising_arrival $vertex max]
  set early [rising_arrival $vertex min]
  if {![llength $late] || ![llength $early]} {
    lappend unclocked $name
    continue
  }
  lassign $late clock late_time kind
  if {$kind ne "prop"} {
    incr ideal
  }
  set slew [get_property $pin slew_max]
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $group $clock $late_time [lindex $early 1] $slew]
  foreach key [list "$clock $group" "$clock all"] {
    dict lappend late_times $key $late_time
    dict lappend early_times $key [lindex $early 1]
    dict lappend slews $key [list $slew $name]
  }
}
close $table

result clock_pins unclocked [llength $unclocked] ideal $ideal
foreach name [lrange $unclocked 0 19] {
  result unclocked_pin $name
}
foreach key [lsort [dict keys $late_times]] {
  lassign $key clock group
  set late [lsort -real [dict get $late_times $key]]
  set early [lsort -real [dict get $early_times $key]]
  set worst_slew [lindex [lsort -real -index 0 -decreasing [dict get $slews $key]] 0]
  result arrival $clock $group count [llength $late] \
    late_min [ns [lindex $late 0]] late_max [ns [lindex $late end]] \
    skew [ns [expr {[lindex $late end] - [lindex $late 0]}]] \
    early_min [ns [lindex $early 0]] \
    slew_max [ns [lindex $worst_slew 0]] slew_pin [lindex $worst_slew 1]
}
report_clock_skew -setup -digits 3 > $out/clock_skew.rpt
report_clock_skew -hold -digits 3 >> $out/clock_skew.rpt

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Every pin over its limit, from the SDC's set_max_transition or the Liberty
# pin, whichever is tighter. Clock network pins are judged. Data pins are
# counted, because the SRAM view's 0.04 ns address limit is held to the SDC
# by sign-off's own macro pin list.

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set violators [capture {report_check_types -max_slew -violators -digits 4}]
set data_violations 0
set clock_violations 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {($pin ne "NULL" && [sta::is_clock $pin]) || $name in $clock_sources} {
    incr clock_violations
    if {$clock_violations <= 20} {
      result clock_slew_violation $name limit $limit slew $slew
    }
  } else {
    incr data_violations
  }
}
set fh [open $out/slew_violators.rpt w]
puts $fh $violators
close $fh

# Limit at the worst clock pin of each clock
foreach clock [lsort -unique [lmap key [dict keys $slews] {lindex $key 0}]] {
  set candidates {}
  dict for {key values} $slews {
    if {[lindex $key 0] eq $clock} {
      lappend candidates {*}$values
    }
  }
  lassign [lindex [lsort -real -index 0 -decreasing $candidates] 0] slew name
  set check [capture {report_check_types -max_slew -verbose -digits 4 -net [get_nets -of_objects [sta::find_pin $name]]}]
  set limit none
  regexp {max slew\s+(-?[0-9.]+)} $check -> limit
  result clock_slew $clock worst [ns $slew] pin $name limit $limit
}
result slew clock_violations $clock_violations data_violations $data_violations

result end
close $results
