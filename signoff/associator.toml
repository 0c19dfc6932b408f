# ============================================================================
# associator.toml  sign-off configuration of the top level
# ============================================================================

include = "signoff/associator.limits.toml"
design  = "designs/associator.json"

[files]
synth = "build/associator/1_synth.v"
odb   = "build/associator/6_final.odb"
gds   = "build/associator/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
