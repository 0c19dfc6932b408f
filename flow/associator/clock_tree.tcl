# ============================================================================
# clock_tree.tcl  associator clock tree settings
# ============================================================================

# The SRAM Liberty has no insertion delay, so its clock pins join the
# register tree after it is built. The engine's view gives its own.
set cts_detached_pins {sky130_sram_2kbyte_1rw1r_32x512_8 {clk0 clk1}}
