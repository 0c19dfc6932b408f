# ============================================================================
# final.tcl  final database, DEF and netlist
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage
set final [file rootname $::env(STAGE_OUT)]

global_connect
check_constraints
check_supplies
check_done

# Final views
# Written ahead of any extraction, which drops the router's patches.
write_stage
write_def $final.def

# Fillers and taps have no function, so the netlist leaves them out.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final.v
