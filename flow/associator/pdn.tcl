# ============================================================================
# pdn.tcl  power grid of the top over the L outline
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}

# Banks
add_global_connection -net VDD -inst_pattern {.*u_sram$} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*u_sram$} -pin_pattern {^vssd1$}

# Engines
add_global_connection -net VDD -inst_pattern {^u_engine[0-3]$} -pin_pattern {^(VDD|VPWR)$}
add_global_connection -net VSS -inst_pattern {^u_engine[0-3]$} -pin_pattern {^(VSS|VGND)$}

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# met1 rails and met4 straps serve the standard-cell rows, and met5 straps run
# across the whole L. The block pins are the met5 straps, where the supply is
# fed. The stage runs pdngen.

define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The banks' supply rings and the engines' supply straps are on met4. The
# top's met5 straps pass over both and drop vias wherever they cross.

define_pdn_grid -name banks -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

define_pdn_grid -name engines -macro -cells pair_engine \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid engines -layers {met4 met5}


# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] read_registers.tcl]
