# ============================================================================
# global_place.tcl  timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage

# Tie cells
# Synthesis drives every constant from a single tie cell. Each load gets a
# tie cell of its own, so that no constant net crosses the block.
set tie_low  [get_lib_pins -of_objects [get_lib_cells */$::env(TIE_CELL)] -filter "name == LO"]
set tie_high [get_lib_pins -of_objects [get_lib_cells */$::env(TIE_CELL)] -filter "name == HI"]
repair_tie_fanout -separation 2 [lindex $tie_low 0]
repair_tie_fanout -separation 2 [lindex $tie_high 0]

# High-fanout nets
# The placer's own repair takes hours on nets of thousands of sinks across
# a large die (scan_en, the core reset), so a design can have them buffered
# by fanout first. The input ports then get their buffers here.
set buffer_gain [design_setting place_buffer_gain 0]
if {$buffer_gain > 0} {
  buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
  repair_design -pre_placement -buffer_gain $buffer_gain
}

# Placement
# The placer takes no seed, so a run repeats only at the same thread count.
set place_options [list -timing_driven -density [design_setting place_density 0.6]]
if {[design_setting place_routability_driven 0]} {
  lappend place_options -routability_driven
}
set place_padding [design_setting place_padding 0]
if {$place_padding > 0} {
  lappend place_options -pad_left $place_padding -pad_right $place_padding
}
global_placement {*}$place_options

estimate_parasitics -placement
report_stage 4_1_global_place

global_connect
check_supplies global
check_done
write_stage
