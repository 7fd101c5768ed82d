# ============================================================================
# adak_dle.drc_extra.toml  DRC deck with the kit's extra rules
# ============================================================================

[decks]
extra_rules = true
