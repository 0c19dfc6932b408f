# ============================================================================
# control.tcl  the engine's present flow at the 50% start, nothing else
# ============================================================================
# The reference against which attempts a, b and c are judged.
