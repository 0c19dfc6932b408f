# ============================================================================
# cts.tcl  clock tree, timing repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

open_stage
estimate_parasitics -placement

# Clock tree
# Clock gates are kept as they are and the tree is built through them. The
# tree takes no non-default rule, because the global router otherwise drops
# the rules net by net in one congestion round after another.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
clock_tree_synthesis \
  -root_buf [design_setting cts_root_buffer sky130_fd_sc_hd__clkbuf_16] \
  -buf_list [design_setting cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}] \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets on the built tree
# The SDC is read again, so that each port delay counts from the mean
# arrival of the tree instead of the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_cts_tree
report_clock_skew > $::env(REPORT_DIR)/5_1_cts_skew.rpt

# Timing repair
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin [design_setting setup_margin 0.0] -repair_tns 100
repair_timing -hold -hold_margin [design_setting hold_margin 0.05] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_1_cts
report_clock_skew > $::env(REPORT_DIR)/5_1_cts_skew.rpt

global_connect
check_constraints
check_supplies
check_done
write_stage
