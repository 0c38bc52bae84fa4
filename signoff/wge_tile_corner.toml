# ============================================================================
# wge_tile_corner.toml  Tile power and static IR drop at another corner
# ============================================================================

# The sign-off configuration judges power and IR drop at TT, the command's
# default. This one measures them at the corner given by -D corner=SS or
# -D corner=FF, with every other setting of the sign-off configuration; make
# power-corners runs its power and ir checks only.

include = "signoff/wge_tile.toml"
name    = "wge_tile_$corner"

[vars]
corner = "SS"

[power]
corner = "$corner"
