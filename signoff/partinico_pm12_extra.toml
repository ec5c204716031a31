# --------------------------------------------------------------------
# partinico_pm12_extra.toml     Derivative with the extra rules
# --------------------------------------------------------------------

include          = "signoff/partinico_pm12.block.toml"

[decks]
extra_rules      = true
