# ============================================================================
# 4_cts.tcl : chest_tile clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir   $::env(TILE_BUILD)
set report_file $build_dir/4_cts.rpt
file delete $report_file

read_corner_libs {SS FF}
read_db $build_dir/3_place.odb

set sdc_file $::env(TILE_SDC)
read_constraints $sdc_file
free_scan_enable
set_wire_estimates
set_repair_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Gated branches are balanced against the free ones by the tree
# builder's own latency balancing.
repair_clock_inverters
set memory_clocks [disconnect_memory_clocks]

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

reconnect_memory_clocks $memory_clocks
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC is read again so that every port delay refers to the registers'
# mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $sdc_file
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_corner_timing tree $report_file

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 200

# The first routed tile kept 5 ps of hold at FF from a 15 ps margin here,
# and flat timing of both levels reads hold inside a tile 4 to 6 ps worse
# than the tile alone, so the margin is 25 ps. The kit's delay cells are
# barred with the other weak xp cells, and hold repair gets them back,
# because the memories' 50 ps input hold otherwise takes a chain of plain
# buffers at every input pin.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 25 -max_buffer_percent 20
set_dont_use $delay_cells

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_corner_timing cts $report_file
report_stage_area cts $report_file

write_db $build_dir/4_cts.odb
