# ============================================================================
# turn_macro.tcl : placed tile with one memory turned
# ============================================================================

# Writes a copy of the placed tile in which one profile memory faces away
# from its channel, as a bad input that the floorplan check must refuse.
read_db $::env(TILE_ODB)
set inst [[ord::get_db_block] findInst u_profile_unit.u_profile_ram.u_macro_0]
if {$inst eq "NULL"} {
  error "u_profile_unit.u_profile_ram.u_macro_0 not found"
}
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(BAD_ODB)
