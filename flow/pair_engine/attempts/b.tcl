# ============================================================================
# b.tcl  attempt b: the matrix's load enable from registers (b.patch)
# ============================================================================
# Cause aimed at: the worst paths run from a row register through a
# resolution round's terms into the enables of the row and column banks'
# clock gates, all twelve of them spread over the matrix (route 5 at the
# 50% start: -3.162 ns, candidate_row_q to a column gate's enable). The
# patch frees the matrix one cycle after its last round, so that the load
# enable is the AND of two registers. The settings are the control's.
