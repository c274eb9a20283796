# =============================================================================
# packet_parser_decks.toml
# Density and extra DRC rules of a full packet parser layout
# =============================================================================

include = ["signoff/$judged.toml"]

[vars]
judged = "packet_parser"

# The parser places about 20,000 cells, so a --release run would drop the
# extra rules whatever extra_rules says. These runs therefore go without
# --release, and density is asked for here.
[decks]
density     = true
extra_rules = true
