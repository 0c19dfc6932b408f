# ============================================================================
# pair_engine.sdc  pair engine timing constraints
# ============================================================================

# Mode: func or shift from sign-off, otherwise the flow's own mode, which
# times func with scan_en left free so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "pair_engine.sdc: unknown mode $sdc_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period [expr {$sdc_mode eq "shift" ? 50.0 : 12.5}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode holds scan_en low, so every flop takes D and every clock
  # gate follows its functional enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds scan_en high, so every flop takes SCD and every clock
  # gate is open.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow times scan_en, which switches only between shift and capture.
  # Both run at the 50 ns shift period, so its paths get four core cycles.
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold  -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views leave the driver out, because the level above times its own
# driver into the view's arcs.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input lands on an engine register and every output leaves one. The
# top needs most of the cycle to carry the bank's read register across its
# L-shaped outline (about 3 mm) in one cycle, so it gets 7.5 ns of the
# 12.5 ns period (60%). The engine keeps 12.5 - 7.5 - 0.3 = 4.7 ns for the
# port buffer, the wire from the north edge and the register's setup, or
# for clock-to-output and the wire back to the edge.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set input_budget  [expr {0.6 * $core_period}]
set output_budget [expr {0.6 * $core_period}]

# Load port, from the dispatcher and the read registers beside the banks
set load_inputs [get_ports {load_valid load_first load_tag[*] load_sector[*] load_layer[*]
                            load_phi_count[*] load_z_count[*] load_phi[*] load_z[*]}]
set_input_delay  {*}$outside -max $input_budget  $load_inputs
set_input_delay  {*}$outside -min 0.0            $load_inputs
set_output_delay {*}$outside -max $output_budget [get_ports load_credit]
set_output_delay {*}$outside -min 0.0            [get_ports load_credit]

# Cuts, from the core's cut copy
set cut_inputs [get_ports {cut_time[*] cut_amplitude[*] cut_spare[*]}]
set_input_delay  {*}$outside -max $input_budget  $cut_inputs
set_input_delay  {*}$outside -min 0.0            $cut_inputs

# Point port, to and from the merger
set point_outputs [get_ports {point_valid point_data[*] page_error}]
set_output_delay {*}$outside -max $output_budget $point_outputs
set_output_delay {*}$outside -min 0.0            $point_outputs
set_input_delay  {*}$outside -max $input_budget  [get_ports point_credit]
set_input_delay  {*}$outside -min 0.0            [get_ports point_credit]

# Core reset, released by the top's synchronizer on core_clk
set_input_delay  {*}$outside -max $input_budget  [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0            [get_ports core_rst_n]

# Scan. The top's own scan ports take half the period outside the top, so
# the engine leaves the top 70% of it at its scan ports: 2.5 ns of wire from
# the top's port at the 12.5 ns func period. With 50% here the top had none
# (Associator Route, Run 9, budgets).
set scan_budget [expr {0.7 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0          $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]
