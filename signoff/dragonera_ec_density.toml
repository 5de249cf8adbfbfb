# DENSITY
# The released outline at the standard grade, with the kit's density rules run on the filled GDS as well.
include = ["signoff/dragonera_ec.toml"]
name = "dragonera_ec_density"

[decks]
density = true
