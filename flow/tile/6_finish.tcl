# ============================================================================
# 6_finish.tcl : chest_tile filler, supplies and final database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir $::env(TILE_BUILD)
read_db $build_dir/5_route.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain filler only, because decap cells placed after routing can break
# spacing to the wires above them. Each flavour has its own, so that a gap
# takes the implant of the cells beside it.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
check_rows_filled

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
