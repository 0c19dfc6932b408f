# ============================================================================
# grt.tcl  global routing, repair on routed wires and antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl

set ::clock_tree_built 1
open_stage {ss tt ff}
set reports $::env(REPORT_DIR)

# Wire capacitance
# The layer values come from the extraction rules without neighbours. Where
# the routing is dense, the extraction of the routed layout gives long nets
# more capacitance than the global route's estimate, so a design may scale
# it here for repair.
set capacitance_scale [design_setting grt_capacitance_scale 1.0]
if {$capacitance_scale != 1.0} {
  foreach corner {ss tt ff} {
    foreach setting $::layer_rc($corner) {
      if {[lindex $setting 0] ne "-layer"} {
        continue
      }
      set values [dict create {*}$setting]
      set_layer_rc -corner $corner -layer [dict get $values -layer] -resistance [dict get $values -resistance] \
        -capacitance [expr {[dict get $values -capacitance] * $capacitance_scale}]
    }
  }
}

# Layer adjustments
# Lower layers lose more of their tracks to pins and rails, which keeps
# congestion out of detailed routing.
foreach {layer adjustment} [design_setting route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# A design may let the global route end with overflow left to the detailed
# router, where the adjustments above are set to what detailed routing
# needs rather than to what the global router can fit. The overflow is
# then reported, and the parasitics include the detours it forced.
set route_congestion {}
if {[design_setting route_allow_congestion 0]} {
  set route_congestion -allow_congestion
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose \
  {*}$route_congestion
estimate_parasitics -global_routing
report_stage 5_2_grt_first

# Repair on routed wires
# Each repaired net is routed again at once, and the router runs its
# congestion iterations on every such update while any overflow is left.
# With the overflow allowed above, that is a few iterations per update.
global_route -start_incremental {*}$route_congestion \
  -congestion_iterations [design_setting route_incremental_iterations 50]
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin [design_setting setup_margin 0.0] -repair_tns 100
repair_timing -hold -hold_margin [design_setting hold_margin 0.05] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_repair_congestion.rpt \
  -congestion_iterations 100 {*}$route_congestion

# Antennas
# The ratio margin leaves room for the detailed router's longer wires,
# so that a second detailed route is seldom needed.
# Each of its rounds routes the nets with new diodes again. Where the
# global route keeps overflow, those updates run for many minutes each, so
# such a design repairs its antennas after detailed routing only
# (grt_antenna_iterations 0).
# A design may keep a free site beside each diode, so that diodes packed
# beside a hardened block's pin field still leave the router room to reach
# each of them.
set antenna_iterations [design_setting grt_antenna_iterations 5]
set diode_padding [design_setting antenna_diode_padding 0]
if {$diode_padding > 0} {
  set_placement_padding -masters sky130_fd_sc_hd__diode_2 -right $diode_padding
}
if {$antenna_iterations > 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin [design_setting antenna_ratio_margin 30]
}
check_placement -verbose
check_antennas -report_file $reports/5_2_grt_antenna.rpt

estimate_parasitics -global_routing
report_stage 5_2_grt
report_clock_skew > $reports/5_2_grt_skew.rpt
report_design_area

global_connect
check_constraints
check_supplies
check_done
write_stage
