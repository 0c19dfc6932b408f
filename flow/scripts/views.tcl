# ============================================================================
# views.tcl  abstract and timing views for the level above
# ============================================================================

source $::env(FLOW_DIR)/scripts/open.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set design $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "abstract"} {
  read_db $::env(STAGE_IN)
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstructions cover the bounding box of the shapes on each
  # layer, which before routing is the core and after it almost the die.
  # Each is widened to the whole outline, so that a level above built
  # against an early abstract matches the routed one and routes nothing
  # through the block's margins.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set handle [open $lef r]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "views.tcl: $lef has no obstructions"
  }
  set obstructions [string range $text $start end]
  set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions $outline obstructions]
  if {$count == 0} {
    error "views.tcl: $lef has no obstruction rectangles"
  }
  set handle [open $lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $handle

  # The abstract carries no antenna data. Each input pin gets the gate area
  # that it drives inside the block, so that the level above can repair its
  # own nets into the block.
  set loads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend pins [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
    lappend loads [$bterm getName] [join $pins ,]
  }
  exec $::env(PYTHON) $::env(FLOW_DIR)/tools/lef_antenna.py $lef $::env(CELL_LEF) {*}$loads
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded every model takes the
# slow corner's clock-to-output.

set short [dict get {ss_100C_1v60 ss tt_025C_1v80 tt ff_n40C_1v95 ff} $corner]

# Views leave out the input driver, which the level above times itself.
set ::sdc_without_drivers 1
# Port budgets follow the built tree from the clock tree stage on.
if {[regexp {^[5-9]_} $::env(VIEW_SOURCE)]} {
  set ::clock_tree_built 1
}
set ::sdc_mode func
open_stage $short

# Parasitics
# The final stage leaves one extracted SPEF a corner beside its database.
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef [file rootname $::env(STAGE_IN)].$short.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
