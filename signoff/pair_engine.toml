# ============================================================================
# pair_engine.toml  sign-off configuration of the partition
# ============================================================================

include  = "signoff/pair_engine.limits.toml"
design   = "designs/pair_engine.json"
patience = 2

[files]
synth = "build/pair_engine/1_synth.v"
odb   = "build/pair_engine/6_final.odb"
gds   = "build/pair_engine/6_final.gds"

# The bench tests the engine where it stands, beside the top's SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pair_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pair_engine.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top takes 60% of the period at data ports and 70% at scan ports.

[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Bits [31:28] of a hit word (tag_pair, list_end and window_end) are used by
# the window builder. The engine takes the tag from load_tag instead.

[[allow]]
what   = "unread_input"
names  = ["load_phi[28]", "load_phi[29]", "load_phi[30]", "load_phi[31]",
          "load_z[28]", "load_z[29]", "load_z[30]", "load_z[31]"]
reason = "hit word control bits are consumed by the window builder, and the engine takes its tag from load_tag"

# ----------------------------------------------------------------------------
# Engine bench
# ----------------------------------------------------------------------------
# The engine's own load port reaches the page check with words off their
# page, which the top's banks never hold.

[[extra_bench]]
top       = "pair_engine_tb"
files     = ["tb/pair_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=model",
             "+test=stalls +seed=2",
             "+test=stalls +seed=3",
             "+test=reset +seed=4",
             "+test=reset +seed=5",
             "+test=throughput"]
