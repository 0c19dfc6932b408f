# ============================================================================
# extract.tcl  parasitics of the final layout at one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl

read_db $::env(STAGE_IN)

# One session a corner, because the extractor keeps one rule set.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_OUT)
