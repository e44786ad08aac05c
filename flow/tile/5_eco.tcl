# ============================================================================
# 5_eco.tcl : chest_tile threshold swaps on the routed database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl
source [file dirname [info script]]/../eco_swap.tcl

set build_dir   $::env(TILE_BUILD)
set report_file $build_dir/5_eco.rpt
file delete $report_file

# The last setup misses after routing are mended by swapping the cells on
# the failing paths to SLVT. Both corners are loaded, and a swapped cell
# that leaves less than 6 ps of hold at either is swapped back, since the
# frozen budgets leave the tile's inputs little hold at FF. The floor is
# the largest drift from this reading to the final one over the endpoints
# within 30 ps (3.3 ps), plus 2 ps (Repair Margin Record, section 2).
read_corner_libs {SS FF}
read_db $build_dir/5_route.odb

set ::clock_tree_built 1
read_constraints $::env(TILE_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/5_route.spef

# The constraints are read again on the parasitics, as in routing.
read_constraints $::env(TILE_SDC)
report_corner_timing before $report_file

set former   [swap_setup_paths 10.0 0.20 6]
set reverted [revert_hold_risks $former 6.0]

set channel [open $report_file a]
puts $channel [format "%-10s %d cells swapped to SLVT, %d swapped back for hold, SLVT share %.1f%%" \
  eco [dict size $former] $reverted [expr {100 * [slvt_share]}]]
close $channel
report_corner_timing eco $report_file

# ----------------------------------------------------------------------------
# Slew on the extracted wires
# ----------------------------------------------------------------------------

# Routing repairs slew on global routes only, so a few nets can end over
# the kit's 320 ps limit at SS on their detailed wires (two AO21x1 read
# muxes of the profile memory at 362 and 326 ps in one build). The driver
# of every net over the limit goes to the next faster flavour, which keeps
# its footprint and wires. Sign-off read the same slew on those wires
# (371.8 ps at the worst load), so no margin is kept.
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]

  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach net [get_nets -quiet -of_objects [get_pins $pin_name]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        foreach cell [get_cells -quiet -of_objects $driver] {
          if {![drives_clock $cell]} {
            lappend drivers [get_full_name $cell]
          }
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  foreach name [slew_drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
      continue
    }
    set faster [get_lib_cells -quiet */${stem}[dict get {R L L SL} $flavour]]
    if {$faster ne ""} {
      replace_cell [get_cells $name] [lindex $faster 0]
      incr swapped
    }
  }
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

set channel [open $report_file a]
puts $channel [format "%-10s %d drivers swapped to a faster flavour for slew, %d pins over the limit" \
  slew $slew_swaps [sta::max_slew_violation_count]]
close $channel
report_corner_timing slew $report_file
if {[sta::max_slew_violation_count] > 0} {
  utl::warn FLW 22 "Slew over the limit after the swaps, see $report_file."
}

write_db $build_dir/5_eco.odb
