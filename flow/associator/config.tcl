# ============================================================================
# config.tcl  associator top implementation settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.44
set tapcell_distance  14
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer   met3
set pin_layer         met3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       7
set scan_max_length   1000
set scan_pin_edge     south

# The engines' chains pass through on bits 0 to 19
set scan_domains {
  core_clk {20 21 22 23 24 25}
  ring_clk {26}
}
set scan_chain_end_avoid {*.stage1$*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At a density of 0.60 the merger packed into a strip 95 um tall over the
# engines' pins, 70% full, and repair overflowed global routing there.

set place_density     0.50
set place_padding     1
set place_buffer_gain 4.0
set setup_margin      0.0
set hold_margin       0.05

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The cut and point buses run through the band over the engines, where the
# met4 straps begin and their via stacks take met2 and met3 at every rail.
# The platform's adjustments left single overflows there that stopped repair
# on the routed wires (GRT-0232). The top's layers are under 25% full, so
# they keep more of their tracks.

set route_adjustments {met1 0.5 met2 0.3 met3 0.1 met4 0.1 met5 0.1}
