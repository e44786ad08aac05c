# ============================================================================
# picture.tcl : placement picture of chest_tile
# ============================================================================

read_db $::env(ODB)

# Supply straps are hidden so that the cells and macros show.
save_image -width 960 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE)
