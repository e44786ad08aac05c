# ============================================================================
# ports.tcl : chest_top ports on the spine's share of the south edge
# ============================================================================

# The spine runs between the inner edges of the west and east tiles, less
# a margin of 1.08 um on each side.
set port_block [ord::get_db_block]
set port_die   [$port_block getDieArea]
set spine_low  [$port_die xMin]
set spine_high [$port_die xMax]
foreach inst [$port_block getInsts] {
  if {[[$inst getMaster] getName] ne "chest_tile"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [[$inst getBBox] xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [[$inst getBBox] xMin])}]
  }
}
set units [$port_block getDefUnits]
set spine_low  [expr {$spine_low / double($units) + 1.08}]
set spine_high [expr {$spine_high / double($units) - 1.08}]
set die_right  [expr {[$port_die xMax] / double($units)}]

place_pins -hor_layers M6 -ver_layers {M5 M7} \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$spine_low \
  -exclude bottom:$spine_high-$die_right \
  -min_distance 2 -min_distance_in_tracks
