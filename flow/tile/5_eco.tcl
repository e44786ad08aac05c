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

# A driver that is already SLVT is resized instead, to the smallest drive
# that leaves its loads 10 ps under the limit on the present wires, and only
# the nets of the cells that the legaliser moved are routed again. In the
# second build of the repaired RTL a BUFx5 placement buffer drove eleven
# loads over a long wire at 321.2 ps; BUFx8 read 301.6 ps on the same wire.
proc drive_strength {master_name} {
  if {[regexp {x(\d*)(p(\d+))?f?_ASAP7} $master_name -> whole - fraction]} {
    return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  }
  return 0.0
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

set block   [ord::get_db_block]
set resized {}
set leftover [slew_drivers]
if {[llength $leftover] > 0} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M6 0.15
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  foreach name $leftover {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $master_name -> stem flavour]} {
      continue
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
      set cell_name [get_property $cell name]
      if {![string match *p* [string range $cell_name [string length $stem] end-13]]
          && [drive_strength $cell_name] > [drive_strength $master_name]} {
        lappend sizes [list [drive_strength $cell_name] $cell]
      }
    }
    foreach size [lsort -real -index 0 $sizes] {
      replace_cell [get_cells $name] [lindex $size 1]
      if {[worst_load_slew $inst] <= 310.0} {
        break
      }
    }
    dict set resized $name $master_name
  }
  detailed_placement
  check_placement

  # The nets of every moved or resized cell are routed again, and so are
  # those of its neighbours in the row within a micron, since a router pass
  # over the changed nets may rip up a neighbour's wire (DRT-1231 at the
  # top's repair stage).
  set changed {}
  set reach [expr {int([$block getDbUnitsPerMicron])}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $resized $name] || [dict get $before $name] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  foreach inst $touched {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin] || [[$other getMaster] isBlock]} {
        continue
      }
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 20 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 23 "$violations violations left after routing the resized drivers, see $build_dir/5_eco_drc.rpt."
  }

  # The database is written before extraction, because extraction drops
  # the router's patches (six M2 shapes were missing from the GDS when it
  # was written after).
  write_db $build_dir/5_eco.odb

  # Timing and slew on the new wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/5_eco.spef
  read_corner_spef $build_dir/5_eco.spef
  read_constraints $::env(TILE_SDC)
}

set channel [open $report_file a]
puts $channel [format "%-10s %d drivers swapped to a faster flavour and %d resized for slew, %d pins over the limit" \
  slew $slew_swaps [dict size $resized] [sta::max_slew_violation_count]]
close $channel
report_corner_timing slew $report_file
if {[sta::max_slew_violation_count] > 0} {
  utl::error FLW 22 "Slew over the limit after the swaps and resizes, see $report_file."
}
if {[dict size $resized] == 0} {
  write_db $build_dir/5_eco.odb
}
