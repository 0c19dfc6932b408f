# ============================================================================
# associator.sdc  timing constraints of the associator top
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off names the mode. The flow names none and gets the functional mode
# with scan_en left free, so that shift paths get hold repair.

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "associator.sdc: unknown mode $mode"
}

set core_period 12.5
set ring_period 50.0
if {$mode eq "shift"} {
  set core_period 50.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Every flip-flop takes its functional input in this mode
  set_case_analysis 0 [get_ports scan_en]
}

# Resets pass through their synchronizers in this mode. The flow holds
# test_mode as well: left free, it timed the reset bypass, which only shift
# mode uses at 50 ns, against the 12.5 ns core period (setup -1.61 ns at
# ss), and the ECO's setup repair stopped on that path.
if {$mode in {func flow}} {
  set_case_analysis 0 [get_ports test_mode]
}

if {$mode eq "shift"} {
  # Clock gates are open and scan paths selected in this mode
  set_case_analysis 1 [get_ports scan_en]
  # Reset ports bypass their synchronizers and act directly
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it gets twice the margin.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_master]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram_master]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no
# cell meets at the slow corner. Those pins are held to this design limit
# instead, and the flow reads a copy of the view with a feasible pin limit.

set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of each clock at its registers.

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

# Hit streams
set hit_inputs  [get_ports {hit_valid[*] hit_data[*]}]
set hit_outputs [get_ports {hit_ready[*]}]
set_input_delay  {*}$core_outside -max 5.6 $hit_inputs
set_input_delay  {*}$core_outside -min 0.0 $hit_inputs
set_output_delay {*}$core_outside -max 5.6 $hit_outputs
set_output_delay {*}$core_outside -min 0.0 $hit_outputs

# Point output
set point_inputs  [get_ports point_ready]
set point_outputs [get_ports {point_valid point_data[*]}]
set_input_delay  {*}$core_outside -max 5.0 $point_inputs
set_input_delay  {*}$core_outside -min 0.0 $point_inputs
set_output_delay {*}$core_outside -max 5.0 $point_outputs
set_output_delay {*}$core_outside -min 0.0 $point_outputs

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_frame ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_frame ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 25.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 25.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------
# Chains 0 to 25 shift on core_clk and chain 26 on ring_clk. Every scan port
# gets half the period of its clock.

set scan_core_inputs  {}
set scan_core_outputs {}
for {set bit 0} {$bit < 26} {incr bit} {
  lappend scan_core_inputs  [get_ports "scan_in\[$bit\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$bit\]"]
}
set scan_ring_input  [get_ports {scan_in[26]}]
set scan_ring_output [get_ports {scan_out[26]}]

set core_half [expr {0.5 * $core_period}]
set ring_half [expr {0.5 * $ring_period}]

set_input_delay  {*}$core_outside -max $core_half $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0        $scan_core_inputs
set_output_delay {*}$core_outside -max $core_half $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0        $scan_core_outputs
set_input_delay  {*}$ring_outside -max $ring_half $scan_ring_input
set_input_delay  {*}$ring_outside -min 0.0        $scan_ring_input
set_output_delay {*}$ring_outside -max $ring_half $scan_ring_output
set_output_delay {*}$ring_outside -min 0.0        $scan_ring_output

# Test controls
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_half $test_inputs
set_input_delay {*}$core_outside -min 0.0        $test_inputs

# Both sign-off modes hold scan_en and test_mode by case analysis, so no path
# from either port is timed there. The flow leaves scan_en free only to time
# the scan paths behind it, and drops its own setup checks so that repair
# does not size its tree, which reaches every register, for a 12.5 ns period
# that it never runs at.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through two-flop
# synchronizers. Each port is given its own clock so that every path from it
# is timed.

set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# core_rst_n is asynchronous, so one core period replaces its recovery check.
# In shift mode the core clock runs at the shift period, and test_mode
# passes the port straight to the flops' resets (the reset bypass).
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so it has no hold or removal requirement
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous, so one ring period replaces its recovery check
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous, so it has no hold or removal requirement
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Configuration exchange
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Only the exchange crosses between them: req
# and ack through two-flop synchronizers, and the cut and status holding
# registers, which are read only after the matching req or ack edge has been
# synchronized. A bound of one core period on every crossing lets a holding
# register settle before the edge that qualifies it is seen.

# req and the status holding register cross to ring_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ack and the cut holding register cross to core_clk
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
