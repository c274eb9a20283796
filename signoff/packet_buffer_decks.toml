# =============================================================================
# packet_buffer_decks.toml
# Density and extra DRC rules of a full packet buffer layout
# =============================================================================

include = ["signoff/$judged.toml"]

[vars]
judged = "packet_buffer"

# Density runs only when asked for. Over 10,000 cells a release run leaves
# the extra rules out whatever extra_rules says, so these runs must go
# without --release.
[decks]
density     = true
extra_rules = true
