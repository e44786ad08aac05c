# ============================================================================
# 4_hold.tcl : chest_top hold repair at the fast corner
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir   $::env(TOP_BUILD)
set tile_views  $::env(TILE_BUILD)/views
set report_file $build_dir/4_hold.rpt
file delete $report_file

# FF is loaded alone, so that axi_clk carries its own corner's latency.
read_corner_libs {FF} [dict create FF $tile_views/chest_tile_fast.lib]
read_db $build_dir/4_cts.odb

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_estimates
set_repair_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
report_corner_timing before $report_file

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 25 -max_buffer_percent 20
set_dont_use $delay_cells

detailed_placement
check_placement
estimate_parasitics -placement
report_corner_timing hold $report_file
report_stage_area hold $report_file

write_db $build_dir/4_hold.odb
