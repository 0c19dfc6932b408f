# ============================================================================
# pdn.tcl  pair engine supplies and power grid
# ============================================================================

# Supplies
# The supply nets carry the names of the cells' own supply pins (VPWR and
# VGND), and the met4 straps are the engine's supply pins.
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core_grid -layers {met1 met4}
