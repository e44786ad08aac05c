# ============================================================================
# 4_cts.tcl : chest_top clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir   $::env(TOP_BUILD)
set tile_views  $::env(TILE_BUILD)/views
set report_file $build_dir/4_cts.rpt
file delete $report_file

read_corner_libs {SS FF} [dict create \
  SS $tile_views/chest_tile_slow.lib \
  FF $tile_views/chest_tile_fast.lib]
read_db $build_dir/3_place.odb

set sdc_file $::env(TOP_SDC)
read_constraints $sdc_file
set_wire_estimates
set_repair_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tiles' clock pins are macro sinks. With their views' insertion delay
# (237 to 266 ps at SS) the latency balancer put 23 delay buffers ahead of
# the tiles and the AXI clock gate, 565 ps in all, which clocked the tiles'
# pins 540 ps after the top's registers. Without it the pins are balanced
# with the top's registers, so the tiles' own registers follow them by
# their internal latency.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_corner_timing tree $report_file

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200

# Delay cells are freed for hold repair only, as in the tile.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_dont_use $delay_cells

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_corner_timing cts $report_file
report_stage_area cts $report_file

write_db $build_dir/4_cts.odb
