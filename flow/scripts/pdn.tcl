# ============================================================================
# pdn.tcl  power grid stage
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

read_db $::env(STAGE_IN)

source $::env(DESIGN_DIR)/pdn.tcl
pdngen

check_supplies
check_done
write_stage
