# =============================================================================
# io.tcl
# Signal pin sides of the packet parser
# =============================================================================

# The input stream and the configuration port enter on the west, the output
# stream and the header vector leave on the east.
set_io_pin_constraint -pin_names {clk rst_n in_* cfg_*} -region left:*
set_io_pin_constraint -pin_names {out_* vector_*} -region right:*
