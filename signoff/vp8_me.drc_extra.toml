# ==============================================================================
# vp8_me.drc_extra.toml  DRC of vp8_me with the kit's extra rules
# ==============================================================================

# The configuration of vp8_me, run for its drc check alone with the kit's extra
# rules (make drc-extra). They run on one core for well over an hour on this
# block, so every time-out is stretched.
include  = ["signoff/vp8_me.toml"]
name     = "vp8_me"
patience = 4

[decks]
extra_rules = true
