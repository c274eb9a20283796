# =============================================================================
# tapcell.tcl
# Rows of the packet parser
# =============================================================================

# The kit has no tap or end cap cell and the block has no macro, so cut_rows
# finds nothing to cut and the rows stay whole.
cut_rows
