# ============================================================================
# a.tcl  attempt a: the matrix placed as the array it is
# ============================================================================
# Cause aimed at: the matrix packs to the placement density wherever the
# placer puts it, and its evaluators mingle, so that their nets route at
# about three times their bounding boxes. The evaluators' own logic is
# 29% of the routed wire of route 10 (its nets that end only in evaluation
# registers), the largest share of any unit. Each evaluator is fenced into
# its tile of a 6 x 6 array (floorplan.py, place_regions).

set matrix_array      1
set matrix_size       6
# Each tile holds its evaluator at 45% of its area. At half, repair at the
# global route found no room for a resized cell in its tile (DPL-0017). The
# 10 um channels between the tiles take the orderings, the row and column
# registers, and the buffers.
set matrix_fence_fill 0.45
set matrix_channel    10
