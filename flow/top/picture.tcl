# ============================================================================
# picture.tcl : placement picture of chest_top
# ============================================================================

read_db $::env(ODB)

# The mesh and the tiles' blockages are hidden so that the spine's cells
# show.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  -display_option {Misc/Scale\ bar true} \
  $::env(PICTURE)
