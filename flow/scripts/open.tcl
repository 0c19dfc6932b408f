# ============================================================================
# open.tcl  stage session setup with corners and constraints
# ============================================================================

source $::env(DESIGN_DIR)/config.tcl

set_thread_count $::env(THREADS)

proc design_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  return $default
}

# Options of repair_design: slew and capacitance margins, and a bound on
# wire length where a design sets one, since long wires on a large die
# break antenna rules faster than diodes can repair them.
proc repair_design_options {} {
  set options [list -slew_margin [design_setting slew_margin 10] -cap_margin [design_setting cap_margin 10]]
  set length [design_setting max_wire_length ""]
  if {$length ne ""} {
    lappend options -max_wire_length $length
  }
  return $options
}

proc write_stage {} {
  write_db $::env(STAGE_OUT)
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is judged at ss with maximum wire RC, hold at ff with minimum RC.
# The stages that repair hold load tt with nominal RC as well, since
# sign-off found hold misses at tt that ff did not show (wire-dominated
# clock skew).

proc load_corners {{corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    switch $corner {
      ss { read_liberty -corner ss $::env(SLOW_LIB) }
      ff { read_liberty -corner ff $::env(FAST_LIB) }
      tt { read_liberty -corner tt $::env(TT_LIB) }
    }
    set macro_libs MACRO_[dict get {ss SLOW ff FAST tt TT} $corner]_LIBS
    if {[info exists ::env($macro_libs)]} {
      foreach macro_lib [lsort -unique $::env($macro_libs)] {
        read_liberty -corner $corner $macro_lib
      }
    }
  }
}

proc load_layer_rc {{corners {ss ff}}} {
  source $::env(LAYER_RC)
  foreach corner $corners {
    foreach setting $::layer_rc($corner) {
      set_layer_rc -corner $corner {*}$setting
    }
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock  -layers [design_setting clock_rc_layers {met3 met4}]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

proc open_stage {{corners {ss ff}}} {
  load_corners $corners
  read_db $::env(STAGE_IN)
  load_layer_rc $corners
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal [design_setting min_routing_layer met1]-[design_setting max_routing_layer met4] \
    -clock [design_setting min_clock_layer met3]-[design_setting max_routing_layer met4]
  read_sdc $::env(SDC_FILE)
}

proc report_stage {name} {
  set reports $::env(REPORT_DIR)
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 -scenes ss > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 -scenes ff > $reports/${name}_hold.rpt

  puts "STAGE $name"
  puts [format "setup wns ss   %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "setup tns ss   %8.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "hold wns       %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_design_area
  puts "cells [llength [get_cells *]]"
}
