# ============================================================================
# route_estimate.tcl  global-route estimate of the placed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl

open_stage

# Global route
# The database is not written back. Clocks stay ideal until the tree is built.
set_global_routing_layer_adjustment met1-met5 0.2
global_route -congestion_report_file $::env(REPORT_DIR)/4_place_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage 4_place_grt

# Bank read paths
set read_pins [get_pins {u_bank*.u_sram/dout1*}]
report_checks -path_delay max -through $read_pins -group_path_count 3 -digits 3 \
  -fields {slew capacitance fanout} > $::env(REPORT_DIR)/4_place_grt_read.rpt
set read_path [find_timing_paths -path_delay max -through $read_pins]
puts [format "bank read wns ss %8.3f ns" [get_property $read_path slack]]
