# Almada-TSDF sign-off with the kit's extra DRC rules
# Revision A's configuration with the extra rules turned on, for a drc run of its own:
#   signoff run signoff/almada_tsdf_extra.toml --only drc --out build/signoff_extra_a
include = "signoff/almada_tsdf.toml"
name = "almada_tsdf_extra"

[decks]
extra_rules = true
