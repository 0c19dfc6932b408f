# ============================================================================
# ci.tcl  design checks after global placement and scan
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage
estimate_parasitics -placement

check_constraints
check_macros
check_supplies global
check_done
puts "ci checks clean"
