# ============================================================================
# picture_final.tcl : finished chest_top, tiles and spine wiring
# ============================================================================

read_db $::env(ODB)

# The supply mesh is hidden, since over the whole die it covers the tiles
# and the spine's wiring.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE)
