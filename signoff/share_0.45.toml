# =============================================================================
# share_0.45.toml
# Static drop share of a block, 0.45% of VDD
# =============================================================================

# A lower level of a hierarchy with 0.45% of VDD as its share.
[limits]
ir_drop_pct = 0.45
