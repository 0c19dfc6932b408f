# ============================================================================
# unfill.tcl  a final database without its filler cells
# ============================================================================
# The repair round reads a routed database's extraction and then edits it.
# Removing fillers in that session, after the parasitics are read, left
# them inconsistent, and repair_design stopped with EST-0104 on the top's
# ECO, which starts from the frozen final database. Fillers carry no net,
# so the final database's extraction stands for this stage's result.

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

read_db $::env(STAGE_IN)
set before [llength [[ord::get_db_block] getInsts]]
remove_fillers
set after [llength [[ord::get_db_block] getInsts]]
puts "unfill: [expr {$before - $after}] fillers removed, $after cells kept"
if {$after == $before} {
  check_fail "no filler removed from $::env(STAGE_IN)"
}
check_done
write_stage
