# Almada-TSDF low-power derivative sign-off with the kit's whole DRC deck
# Revision A's configuration with the extra rules and the density rules turned on, for a drc run of
# its own:
#   signoff run signoff/almada_tsdf_lp_deck.toml --only drc --out build/lp/signoff_deck_a
# The density rules stay out of the main configuration, because the deck's global minimum of
# TopMetal2 (TM2.c) can be met only at the chip, which owns that layer.
include = "signoff/almada_tsdf_lp.toml"
name = "almada_tsdf_lp_deck"

[decks]
extra_rules = true
density = true
