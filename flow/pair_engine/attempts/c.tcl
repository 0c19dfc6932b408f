# ============================================================================
# c.tcl  attempt c: a square engine
# ============================================================================
# Cause aimed at: the overflow lies in one band across the matrix, nine
# tenths of it on the vertical layers met2 and met4. The engine 380 um wide
# gives those layers 380 um of tracks to carry the matrix's traffic
# between the north edge and the south. A square engine of the same area
# has 1.5 times the width and two thirds of the height. At the top, four
# square engines stand as two pairs facing a band of top logic between
# them (the lower pair as now, the upper pair mirrored to face south).

# 1,220 sites (561.2 um) of core, about the square root of the core area
# at the 50% start.
set core_sites 1220
