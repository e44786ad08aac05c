# ============================================================================
# 5_eco.tcl : chest_top threshold swaps on the routed database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl
source [file dirname [info script]]/../eco_swap.tcl

set build_dir   $::env(TOP_BUILD)
set tile_views  $::env(TILE_BUILD)/views
set report_file $build_dir/5_eco.rpt
file delete $report_file

# The last setup misses after routing are mended by swapping the cells on
# the failing paths to SLVT. The constraints are read as sign-off reads
# them, with scan_en held, so that paths into scan inputs are timed too.
# The slow corner is loaded alone, as in the clock tree stage, so hold at
# FF, which a swapped cell can only lose, is left to sign-off.
read_corner_libs {SS} [dict create SS $tile_views/chest_tile_slow.lib]
read_db $build_dir/5_route.odb

set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/5_route.spef

# The constraints are read again on the parasitics, because the port
# budgets take as reference the register nearest the mean arrival, chosen
# when they are read.
read_constraints $::env(TOP_SDC)
report_corner_timing before $report_file

set former [swap_setup_paths 10.0 0.20 6]

set channel [open $report_file a]
puts $channel [format "%-10s %d cells swapped to SLVT, SLVT share %.1f%%" eco [dict size $former] [expr {100 * [slvt_share]}]]
close $channel
report_corner_timing eco $report_file

write_db $build_dir/5_eco.odb
