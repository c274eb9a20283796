# =============================================================================
# share_0.6.toml
# Static drop share of a block, 0.6% of VDD
# =============================================================================

# A lower level of a hierarchy with 0.6% of VDD as its share.
[limits]
ir_drop_pct = 0.6
