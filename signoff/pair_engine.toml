# ============================================================================
# pair_engine.toml  sign-off configuration of the partition
# ============================================================================

include = "signoff/pair_engine.limits.toml"
design  = "designs/pair_engine.json"

[files]
synth = "build/pair_engine/1_synth.v"
odb   = "build/pair_engine/6_final.odb"
gds   = "build/pair_engine/6_final.gds"
