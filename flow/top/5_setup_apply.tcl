# ============================================================================
# 5_setup_apply.tcl : chest_top functional-mode setup repair on the routed
#                     database, the swaps made
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir   $::env(TOP_BUILD)
set report_file $build_dir/5_setup.rpt

# The swaps that 5_setup.tcl chose are made on the routed database as read,
# whose wires no extraction has reordered. A flavour swap keeps footprint
# and pins, so every wire stays as it is.
read_db $build_dir/5_clean.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set channel [open $build_dir/5_setup.swaps]
set lines [split [string trim [read $channel]] \n]
close $channel

set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "unparsed line in 5_setup.swaps: $line"
  }
  lassign $line name former_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of 5_setup.swaps not found"
  }
  if {[[$inst getMaster] getName] ne $former_name} {
    error "instance $name is [[$inst getMaster] getName], not $former_name"
  }
  set master [$db findMaster $new_name]
  if {$master eq "NULL"} {
    error "master $new_name of 5_setup.swaps not found"
  }
  if {![$inst swapMaster $master]} {
    error "swapping $name to $new_name failed"
  }
  incr swapped
}

set channel [open $report_file a]
puts $channel [format "%-10s %d cells swapped on the routed database" apply $swapped]
close $channel
report_stage_area setup $report_file

write_db $build_dir/5_setup.odb
