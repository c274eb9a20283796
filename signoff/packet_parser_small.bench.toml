# =============================================================================
# packet_parser_small.bench.toml
# Testbench runs of the reduced packet parser
# =============================================================================

# Only the design and bench groups can run before the parser has a layout:
# signoff run signoff/packet_parser_small.bench.toml --only design,bench

kind   = "block"
kit    = "ihp-sg13g2"
design = "designs/packet_parser_small.json"
