# ============================================================================
# repair_last.tcl  settings of the top's last repair round
# ============================================================================
# Read by flow/scripts/repair_last.tcl after config.tcl. The round runs on
# the extraction of the second repair round, with the engine's routed views.

# First registers of the scan chains: the port registers' clock stages
# (config.tcl, eco_port_*), for sign-off's 0.5 ns about the mean.
set last_chain_ports       {scan_in*}
set last_chain_tolerance   0.42
set last_chain_target      0.3
set last_chain_stage_delay 0.23

# The reset synchronizers' last registers, whose outputs keep no delay cell
set last_reset_registers {u_core_reset.stage2$_DFF_PN0_ u_ring_reset.stage2$_DFF_PN0_}
set last_hold_cell       sky130_fd_sc_hd__dlygate4sd3_1
set last_reset_buffer    sky130_fd_sc_hd__buf_2

# Port budgets of the engine's inputs, as the budgets check derives them
# from the engine's SDC: its input delays count from a register 2.560 ns
# after its clock pin at ss, and the top gets 60% of the 12.5 ns period at
# data ports, so an input must arrive 2.560 + 7.5 = 10.06 ns after the
# engine's clock pin. The scan ports are judged in shift mode, at 50 ns.
set last_block_masters      {pair_engine}
set last_block_clock_pin    core_clk
set last_block_budget_skip  {core_clk scan_in* scan_en}
set last_block_input_budget 10.06
set last_block_budget_margin 0.1

# Estimates of the nets that the round changes: met2 and met3 at 1.4 times
# their RC, from a trial's routed nets (see the script)
set last_estimate_scale 1.4

# Setup margin of the round, on the extraction and the engine's routed views
set last_setup_margin 0.05

# A path that misses the margin loses the repairs' single-load buffers on it
# where they add up to 1 ns or more, and its net is buffered again.
set last_rebuffer_bound 1.0

# Hold uncertainty at the clock pins of the registers that core_clk's input
# ports reach: the SDC's 0.05 ns, the 0.167 ns by which flat timing's
# reference arrives earlier at ff, and 0.03 ns of margin.
set last_input_hold_clocks      {core_clk}
set last_input_hold_uncertainty 0.25
