# =============================================================================
# packet_parser.limits.toml
# Specification limits of the packet parser
# =============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 22000

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
[timing]
max_delay_ns = 8.9

[[timing.clock]]
name           = "*"
period_ns      = 8.9
uncertainty_ns = [0.05, 0.15]

[[timing.port]]
name      = "*"
input_ns  = [0.1, 3.56]
output_ns = [0.0, 3.56]
driver    = "sg13g2_buf_4"
load_ff   = 10

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "an outside pin, asserted asynchronously and released through the reset synchronizer"
