# ============================================================================
# eco_route.tcl  repair, placement and routing of an ECO's changes
# ============================================================================
# Sourced by eco.py once the patch is in the database.

set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# The patched netlist is checked as the final stage checks it, before any
# placement or routing: a loop or an unclocked register that the patch made
# stops the stage here and not three stages later.
check_constraints
check_done

# Placement of the new cells
# The frozen cells are locked and the new cells are placed by their nets.
# Incremental placement ignores -density and spreads its cells at the
# uniform density of the free area (0.27 here), which strewed the new gates
# over the whole core: wire length +26%, global route at 102.8% of its
# tracks with 17,099 overflowing edges (Pair Engine ECO, Run 1). A full
# placement run with the frozen cells fixed keeps the density given. At
# 0.56, 0.75 and 0.85 the global route overflowed on 3,279, 2,333 and 1,674
# edges, and without the padding on 2,781 at 0.85.
set movable {}
foreach name $::eco_new {
  dict set movable $name 1
}
set statuses {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $movable $name]} {
    $inst setPlacementStatus UNPLACED
    continue
  }
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_placement -density [design_setting eco_place_density 0.85] -pad_left 1 -pad_right 1

# Parasitics
# Unchanged nets keep the frozen design's extraction, and the patch's nets
# get an estimate. The frozen extraction still names the nets and pins that
# the patch removed or rewired, and the log check would stop the stage on
# the thousands of warnings about them, so these three are suppressed while
# it is read.
estimate_parasitics -placement
set spef_messages {1648 1650 1651}
foreach id $spef_messages {
  suppress_message STA $id
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(ECO_SPEF_BASE).$corner.spef
}
foreach id $spef_messages {
  unsuppress_message STA $id
}
report_stage 7_eco_before

# Repair of the new paths
set snapshot {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set snapshot [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin [design_setting eco_slew_margin 10] -cap_margin [design_setting eco_cap_margin 10]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
}
repair_timing -hold -hold_margin [design_setting eco_hold_margin 0.02] -allow_setup_violations \
  -max_buffer_percent [design_setting hold_buffer_percent 20]

# Legalisation
# The new cells, the repair's buffers and resized cells move, the rest
# keep their places.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
    dict unset statuses $name
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name status} $statuses {
  [[ord::get_db_block] findInst $name] setPlacementStatus $status
}
check_placement -verbose
puts "eco: [dict size $movable] cells placed"

# Nets that the patch left with no pin
set empty 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0
      && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: $empty empty nets removed, [llength $::eco_touched] nets changed"

# Routing
# The patch changes 396 register inputs across the matrix. An incremental
# global route of its 8,935 changed nets, with the unchanged nets' wires
# kept, left the detailed router's first pass at 108,401 violations
# halfway through after 50 minutes at 4 threads; with every wire destroyed
# but the incremental route's guides kept, at 107,057 (Pair Engine ECO,
# Run 1). The route stage's own first pass ends at about 15,000. The
# engine is therefore routed again as in its global route and route
# stages, with their settings.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} [design_setting route_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_congestion {}
if {[design_setting route_allow_congestion 0]} {
  set route_congestion -allow_congestion
}
global_route -congestion_iterations 100 -congestion_report_file $reports/7_eco_congestion.rpt -verbose \
  {*}$route_congestion

# Detailed route
# Antennas are left to the repair round, which takes the route stage's
# antenna rounds in a session of its own. Here repair_antennas crashed in
# its diode placement (segmentation fault in setDiodeLoc) after the route
# had ended clean, and the routed database was lost with the session.
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set handle [open $reports/7_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route violations $violations"
puts "antenna nets [check_antennas -report_file $reports/7_eco_antenna.rpt]"
if {![design_is_routed]} {
  check_fail "design is not fully routed"
}

estimate_parasitics -global_routing
report_stage 7_eco
global_connect
check_supplies
check_done
write_stage
