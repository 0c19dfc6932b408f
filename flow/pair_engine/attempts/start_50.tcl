# ============================================================================
# start_50.tcl  engine at the 50% start of the requirements (every attempt)
# ============================================================================
# Appended to the engine's config.tcl for each attempt at the start
# utilization that the requirements give partitions. The placement density
# leaves the same six points above the start as 0.40 over 0.36 does in the
# engine's own settings.

set core_utilization 0.50
set place_density    0.56
# The first shape, 826 sites (380 um) wide, for four engines side by side
set core_sites       826
