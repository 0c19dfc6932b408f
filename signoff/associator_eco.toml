# ============================================================================
# associator_eco.toml  sign-off of the top after the late change
# ============================================================================

include = "signoff/associator.limits.toml"
design  = "designs/associator_eco.json"

# About 29,000 cells, eight SRAMs and four engines on an 8.7 mm2 L
patience = 3

[vars]
engine_views = "build/pair_engine_eco/views"
top_build    = "build/associator_eco"

# The top's RTL is unchanged by the late change, so its synthesis is the
# frozen one
[files]
synth = "build/associator/1_synth.v"
odb   = "build/associator_eco/6_final.odb"
gds   = "build/associator_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The ECO's round adds buffers and resizes cells where the engine's new
# views break the top's timing, so the netlist is held to logic: only
# sizes, buffers, inverter pairs, cloned gates and swaps of like pins may
# differ, and no frozen cell moves.
[frozen]
start  = "build/associator/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "logic"]
reason = "the top takes the engine views of the late change and keeps its signed-off layout and logic; its repair round only buffers and resizes"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna values. The flow's run-time copy gives each
# input pin a gate area of 0.06 um2, and sign-off judges the same view.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$top_build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "pair_engine"
lef  = "$engine_views/pair_engine.lef"
gds  = "$engine_views/pair_engine.gds"
lib  = { slow = "$engine_views/pair_engine_ss_100C_1v60.lib", typical = "$engine_views/pair_engine_tt_025C_1v80.lib", fast = "$engine_views/pair_engine_ff_n40C_1v95.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/associator.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/associator.sdc"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_bank*.u_sram/addr0", "u_bank*.u_sram/addr1", "u_bank*.u_sram/wmask0"]
reason = "the SRAM view limits these pins to a 0.04 ns slew, which no cell meets at the slow corner; the SDC holds them to 0.75 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]", "scan_in[24]", "scan_in[25]", "scan_in[26]",
          "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]", "scan_out[25]", "scan_out[26]"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement; the engines' chains pass through in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode bypasses both reset synchronizers, so the reset ports act directly
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift and capture"

# The ring's synchronous reset samples the raw port on ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["u_ring.u_reset_sync.stage1"]
modes  = ["func"]
reason = "ring_rst_n is released to the cut, control and ack registers at a ring clock edge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside pin, asserted asynchronously and released by u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "outside pin, asserted asynchronously and released by u_ring_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sync.req"]
reason = "exchange request into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ack"]
reason = "exchange acknowledge into the core domain"

[[crossing]]
scheme = "qualified"
from   = ["u_sync.stream_status_hold", "u_sync.group_status_hold"]
reason = "status holding register, loaded before req rises and read by the ring only after it sees req; a core reset lasts at least two ring cycles, so the reload after it comes after the ring's last sample for a withdrawn req"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.hold_time", "u_ring.hold_amplitude", "u_ring.hold_spare", "u_ring.hold_dispatch_enable"]
reason = "cut holding register, loaded before ack rises and read by the core only after it sees ack"
