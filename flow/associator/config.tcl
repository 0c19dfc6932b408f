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
# The clock runs on met4 and met5, whose wires are wider and thicker, across
# a die of 3.4 mm.
set min_clock_layer   met4
set clock_rc_layers   {met4 met5}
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
# The routed top missed hold by 0.17 ns at ss after repair with 0.05 ns,
# on scan paths whose clock arrivals moved when the tree was routed
# (Associator Route, Run 2).
set hold_margin       0.15

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# With the builder's defaults the registers' arrivals at ss spread over
# 1.13 ns on placement parasitics. Smaller leaf clusters, levels balanced
# across the clock gates and buffers kept off the macros brought that to
# 0.78 ns; closer trunk buffers and a 250 um bound on clock wires made it
# worse (1.5 and 9.5 ns). The macro tree drives the four engines from one
# buffer across 1.3 mm (0.65 ns slew at ss on placement parasitics, 1.54 ns
# routed). Bounding its clusters to 100 um spread the engines' arrivals over
# 0.9 ns, so each engine's clock pin gets a buffer of its own instead: the
# pins then arrive within 0.22 ns with a slew of 0.17 ns.

set cts_obstruction_aware      1
set cts_balance_levels         1
set cts_sink_cluster_size      12
set cts_sink_cluster_diameter  40
set cts_pin_buffers            {pair_engine core_clk}
# ring_clk's port net drove the root beside the port and a delay buffer far
# off with 1.37 ns of slew at ss (Associator Route, Run 7): each clock port
# drives its net through a buffer beside it.
set cts_port_buffer            sky130_fd_sc_hd__clkbuf_16
# The builder left 110 of its 184 level buffers over 50 um from their
# loads, up to 1.7 mm (Associator Route, Run 5): tree buffers further than
# 20 um from their loads' middle are moved there.
set cts_relocate_distance      20
# The engine's doubled clock wire capacitance is not taken. With it, and
# with the ring's gate delayed against the core clock's registers by a
# fault since mended, the top's tree stage placed 2,138 hold buffers and
# setup stood at -2.658 ns after its repair (Associator Route, Run 6).
# Registers hung on trunk nets get a buffer each, as in the engine.
set cts_trunk_register_buffer  sky130_fd_sc_hd__clkbuf_8
# Leaves wider than 120 um (half perimeter) are split among copies of their
# buffer, as in the engine.
set cts_leaf_span              120
# Clock gates whose registers arrive over 0.25 ns before the mean of all
# registers of their clock at ss get buffers ahead of their clock pin (see cts.tcl); the
# merger's queue registers were 1.2 ns early (Associator Route, Run 5).
set cts_gated_tolerance        0.25
# The extraction of route 7 put the gated groups further from the mean than
# the estimate of its tree stage did: a group 0.55 ns early on the estimate
# was 1.16 ns early, and one level with the mean 0.38 ns early, since the
# registers' mean arrival grew from 5.56 to 7.11 ns and the gates' subtrees
# grew less. A line fitted to the 16 groups that were early on the
# estimate gives 1.38 times the gap plus 0.27 ns, within 0.19 ns. The
# registers behind no gate went the other way (0.17 ns early on the
# estimate, 0.02 ns late extracted) and keep their estimate.
set cts_gated_gap_scale        1.4
set cts_gated_gap_offset       0.25
set cts_free_gap_scale         1.0
set cts_free_gap_offset        0.0

# At the global route 66 clock pins broke the 150 ps slew limit at tt, up to
# 527 ps, on registers hung straight on trunk nets a millimetre long and on
# leaves with an SRAM clock pin joined 500 um away. Sinks that far from
# their driver get a buffer of their own (42 to 18 pins over on placement
# parasitics, worst 0.36 to 0.19 ns).
set cts_far_sink_span          200
# Those far groups' leaves still drove the sinks beside them through the
# long wire, with up to 238 ps of clock slew at tt on u_sync's status
# registers (Associator Route, Run 10): on such a net every group gets a
# buffer.
set cts_far_sink_all_groups    1
# delaybuf_31_core_clk drove eight leaves of the builders' gates over 3 mm
# of wire, and they saw 1.52 ns of slew at ss (Associator Route, Run 10).
# Tree nets over 1,200 um of half perimeter with more than two loads are cut
# in halves behind clkbuf_16s (see cts.tcl). Routed, the run's clkbuf_16 nets
# of 1,450 um stayed under 0.61 ns.
set cts_tree_net_span          1200

# Input ports
# Global placement left ring_in_data[6]'s buffer 650 um from its port, and
# the routed port net had 0.825 ns of slew at ss (Associator Route, Run 10):
# input buffers stand beside their ports.
set place_input_buffers_at_ports 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The cut and point buses run through the band over the engines, where the
# met4 straps begin and their via stacks take met2 and met3 at every rail.
# The platform's adjustments left single overflows there that stopped repair
# on the routed wires (GRT-0232). The top's layers are under 25% full, so
# they keep more of their tracks.

set route_adjustments {met1 0.5 met2 0.3 met3 0.1 met4 0.1 met5 0.1}

# ----------------------------------------------------------------------------
# Repair and antennas
# ----------------------------------------------------------------------------
# The routed top broke the slew limit on 8,042 pins at ss and the antenna
# rule on 229 nets (Associator Route, Run 2). Its global route had found
# 1,848 nets over the antenna rule and placed 7,349 diodes, since its long
# nets run for millimetres. Long wires are now buffered, the slew limit is
# kept with the margin that the antenna diodes need, and the diodes are
# placed with a larger ratio margin.

set max_wire_length      600
set slew_margin          50
set cap_margin           30
set antenna_ratio_margin 50
# The repair put about 1,120 diodes into the first 20 um above the westmost
# and eastmost engines' halos, packed to 85 to 107% of the rows, while the
# rest of the strip kept free for them stood empty (Associator Route, Run 5).
# Each diode keeps one free site on its right.
set antenna_diode_padding 1
# One net kept a met1 ratio of 405 against 400 after the ECO's rounds at a
# buf_6 input, its diodes on another branch (Associator Route, Run 11): the
# buffers on nets left over the rule take the next size up.
set antenna_upsize        1
# The SRAMs' and engines' inputs have 0.06 and 0.126 um2 of gate area, and
# the long nets into them carried up to 62 diodes each after the ECO's
# antenna rounds; 694 of the 856 pins over the slew limit at ss were those
# diodes (Associator Route, Run 5). Each data input of a macro gets a
# buffer 12 um outside the macro, whose gate area of 0.495 um2 lets one
# diode protect the long wire.
set macro_input_masters   {sky130_sram_2kbyte_1rw1r_32x512_8 pair_engine}
set macro_input_skip      {clk0 clk1 core_clk}
set macro_input_buffer    sky130_fd_sc_hd__buf_6
set macro_input_clearance 12
# The ECO repairs setup up to 0.2 ns, which the clock upsizing below costs.
# The flow's mode now holds test_mode as sign-off's func mode does, so the
# reset bypass, which stopped that repair with GRT-0703 (Associator Route,
# Run 6), is no longer a path to repair.
set eco_setup_repair 1
set eco_setup_margin 0.2
# The ECO lifts test_mode's case analysis for repair_design and balances the
# gated groups on the extraction to within 0.2 ns of the registers' mean
# (see repair.tcl).
set eco_held_ports      {test_mode 0}
set eco_gated_tolerance 0.2
# The builders' input registers stood 0.547 ns before the mean of core_clk's
# registers at ss against sign-off's 0.5 ns (Associator Route, Run 10). On
# the extraction, port registers over 0.42 ns early (late arrivals, about 5%
# above sign-off's gap) get stages of the gate chains' buffer, whose stage
# measured 0.231 ns routed, to within 0.3 ns. The test controls, held by case
# analysis in the functional mode, make no port paths.
set eco_port_tolerance  0.42
set eco_port_target     0.3
set eco_port_stage_delay 0.23
set eco_port_skip       {scan_en test_mode scan_in*}
# Tree buffers whose output slew exceeds 0.6 ns at ss take clkbuf_16 in the
# ECO (see repair.tcl); the SDC limits clock slew to 0.75 ns.
set eco_clock_slew 0.6
