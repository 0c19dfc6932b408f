# ============================================================================
# handoff_sdc.tcl  constraints of one mode, written out resolved
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl

# Port budgets count from the built tree's mean arrival, which the SDC
# reads from the routed design and its extraction.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::sdc_mode $::env(SIGNOFF_MODE)
load_corners {ss}
read_db $::env(STAGE_IN)
read_spef -corner ss [file rootname $::env(STAGE_IN)].ss.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
