# ============================================================================
# 6_spef.tcl : chest_top parasitics of the final database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir $::env(TOP_BUILD)
set tile_views $::env(TILE_BUILD)/views
read_corner_libs {SS} [dict create SS $tile_views/chest_tile_slow.lib]
read_db $build_dir/6_final.odb

# The finish stage renames nets, so the routing stage's SPEF no longer
# matches the final netlist, and flat timing reads this one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
