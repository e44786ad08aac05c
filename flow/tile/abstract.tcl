# ============================================================================
# abstract.tcl : chest_tile abstract LEF and Liberty views for the top
# ============================================================================

source [file dirname [info script]]/../common_pnr.tcl

set build_dir $::env(TILE_BUILD)
set views_dir $::env(TILE_VIEWS)
set view      $::env(VIEW)
file mkdir $views_dir
read_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Every layer that the tile uses is blocked whole, so the top routes over
# the tile on M7 only.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/chest_tile.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set corner [dict get {slow SS fast FF} $view]
read_kit_libs $corner
read_constraints $::env(TILE_SDC)
free_scan_enable
source $platform_dir/setRC.tcl

# The placed tile has no clock tree, and its clock gates drive thousands of
# flops unbuffered, which would put several nanoseconds of clock tree path
# into the view. A tree is built in this session alone so that the view
# carries a plausible insertion delay. The tile's own clock tree stage
# replaces it, and the hand-off views are written from the final tile.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# The model would count the clock port's driving cell into every arc, and
# the top's own tree drives that port, so the port gets an ideal drive.
# Source latency is left to the top.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name chest_tile_$view -cell_name chest_tile $views_dir/chest_tile_$view.lib
