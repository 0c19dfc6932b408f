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
write_verilog -remove_cells [find_physical_only_masters] $final.v
