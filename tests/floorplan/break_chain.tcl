# ============================================================================
# break_chain.tcl : placed tile with one scan chain cut
# ============================================================================

# Writes a copy of the placed tile in which one flop's scan input is taken
# off its chain, as a bad input that the floorplan check must refuse.
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set cut $inst
    break
  }
}
if {$cut eq ""} {
  error "no scan flop found"
}
set scan_input [$cut findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut_open]
puts "SI of [$cut getName] cut off its chain"
write_db $::env(BAD_ODB)
