# ============================================================================
# adak_dle.drc_release.toml  DRC deck of every whole run
# ============================================================================

# The kit's extra rules run on one core and take over an hour on this die,
# so the whole run leaves them out, as the release bars do at this size.
[decks]
extra_rules = false
