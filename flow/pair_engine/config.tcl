# ============================================================================
# config.tcl  pair engine implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.50
set tapcell_distance  14
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer   met3
set pin_layer         met2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       5
set scan_max_length   1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set setup_margin      0.0
set hold_margin       0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The pair matrix is short of vertical tracks, so met2 and met4 keep most
# of theirs. met1 is mostly taken by pins and rails, so its wires go to met3.

set route_adjustments {met1 0.5 met2 0.1 met3 0.1 met4 0.05}
set antenna_ratio_margin 30
