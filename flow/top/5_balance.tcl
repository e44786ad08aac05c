# ============================================================================
# 5_balance.tcl : chest_top tile clock rows and last hold misses, by flavour
#                 swaps on the routed database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir   $::env(TOP_BUILD)
set tile_views  $::env(TILE_BUILD)/views
set report_file $build_dir/5_balance.rpt
set swaps_file  $build_dir/5_balance.swaps
file delete $report_file $swaps_file

# The top built on the tile of a87b1c7 passed every sign-off check but one
# after 5_setup, and flat timing failed in two places:
# - Flat setup at SS of -18.5 ps from the spine into u_tile_6 (out_ready,
#   and -14.4 ps on cfg_*). The tile clock trunk of 4_cts.tcl balanced its
#   four row buffers on placement estimates to within 9 ps, but on the
#   routed wires the far row (u_tile_6, u_tile_7) reached its tiles' flops
#   51 ps before the near row (mean flop arrival 643 against 694 ps at SS,
#   flat timing): the estimate had overrated the trunk's long wires, which
#   only that row passes in full. The early capture clock ate the setup of
#   the spine-to-tile paths, which the port budgets count from a shared
#   mean arrival.
# - Hold at FF of -3.2 ps in sign-off on nine tile-to-spine endpoints
#   (u_tile_2/out_data to u_result_collector.entry_data), u_tile_2 being
#   the earlier tile of the second row, and -0.3 ps in flat timing on one
#   register-to-register scan path in the spine (bus_data[71] to
#   bus_data[64]).
#
# Both are mended by flavour swaps, which keep footprint, pins and every
# wire, so the routed database needs no new routing.
#
# Rows. Each buffer of the tile trunk whose rows all reach their tiles more
# than row_tolerance before the latest row is swapped from LVT to RVT, the
# one that serves the most such rows first, until no row is early or no
# such buffer is left. A swap that takes a row past the latest by more
# than the tolerance goes back.
#
# Hold. Each LVT cell on the worst hold path of an endpoint under the hold
# floor at FF is swapped to RVT, unless the setup at SS of any path through
# it, into it or out of it then falls under the setup margin, in which case
# it goes back. A register counts the paths that it captures as well as
# those that it launches: in a first run of this stage, which looked at
# outputs alone, the capturing register of u_tile_3/in_ready went to RVT,
# and flat timing read setup at SS on that path as -5.3 ps. The floor is that of
# 5_setup.tcl (Repair Margin Record, section 3); this build's sign-off read
# the worst hold at FF as this stage's reading does (-3.2 ps). The setup
# margin covers the 11 to 17 ps by which the tile's views read
# tile-to-spine setup better than flat timing does (run record Tile and
# Spine Paths).
#
# Both corners are loaded. As in 5_setup.tcl, paths launched or captured by
# axi_clk are left out of this session, since axi_clk's latency up to its
# clock gate would mix the corners; sign-off and flat timing time them. The
# tile trunk is on clk alone. The parasitics are those that 5_setup.tcl
# extracted from the same wires, and nothing is extracted here, so the
# database is written with the router's wires as read.
set row_tolerance 5.0
set hold_floor    7.0
set setup_margin  30.0

read_corner_libs {SS FF} [dict create \
  SS $tile_views/chest_tile_slow.lib FF $tile_views/chest_tile_fast.lib]
read_db $build_dir/5_setup.odb

set ::clock_tree_built 1
read_constraints constraints/chest_top_func.sdc
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks axi_clk]
set_false_path -to   [get_clocks axi_clk]
read_corner_spef $build_dir/5_setup_before.spef

# The constraints are read again on the parasitics, because the port
# budgets take as reference the register nearest the mean arrival, chosen
# when they are read.
read_constraints constraints/chest_top_func.sdc
report_corner_timing before $report_file

set block [ord::get_db_block]
set swap_log {}

proc report_line {line} {
  puts $line
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
}

proc clock_pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [split [$path tag]] 1] eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    utl::error FLW 41 "No clock arrival at $pin_name for corner $corner."
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Swaps a cell to the same cell in another flavour (R or L) and returns the
# former master's name. Cells are handled as timing objects, since a name
# such as entry_data[190] would be read as a pattern.
proc swap_flavour {cell flavour} {
  set former [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $former -> stem]} {
    utl::error FLW 42 "[get_full_name $cell] is $former, which has no RVT and LVT twins."
  }
  set lib_cell [get_lib_cells -quiet */${stem}$flavour]
  if {$lib_cell eq ""} {
    utl::error FLW 43 "No cell ${stem}$flavour for [get_full_name $cell]."
  }
  replace_cell $cell [lindex $lib_cell 0]
  return $former
}

# ----------------------------------------------------------------------------
# Tile clock rows
# ----------------------------------------------------------------------------

# Row buffer of each tile, and the tile trunk buffers above each row
set row_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "chest_tile"} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^tile_clock_row_[0-9]+$} [[$driver getInst] getName]]} {
    utl::error FLW 44 "[$inst getName]/clk is not driven by a tile clock row buffer."
  }
  dict lappend row_pins [[$driver getInst] getName] "[$inst getName]/clk"
}
if {[dict size $row_pins] != 4} {
  utl::error FLW 45 "[dict size $row_pins] tile clock rows found, not 4."
}

set cell_rows [dict create]
dict for {row pins} $row_pins {
  set inst [$block findInst $row]
  while {1} {
    dict lappend cell_rows [$inst getName] $row
    if {[$inst getName] eq "tile_clock_root"} {
      break
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match tile_clock_* [[$driver getInst] getName]]} {
      utl::error FLW 46 "The trunk above $row leaves the tile clock buffers at [$inst getName]."
    }
    set inst [$driver getInst]
  }
}

proc row_arrivals {} {
  set arrivals [dict create]
  dict for {row pins} $::row_pins {
    dict set arrivals $row [mean [lmap pin $pins {clock_pin_arrival $pin SS}]]
  }
  return $arrivals
}

proc report_rows {stage arrivals} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  foreach row [lsort -dictionary [dict keys $arrivals]] {
    report_line [format "%-10s %-18s tiles %-20s clock pins at SS %6.1f ps, %5.1f ps before the latest" \
      $stage $row [join [lmap pin [dict get $::row_pins $row] {file dirname $pin}] ","] \
      [dict get $arrivals $row] [expr {$latest - [dict get $arrivals $row]}]]
  }
}

set arrivals [row_arrivals]
report_rows rows $arrivals
set tried {}
set row_swaps 0
for {set round 0} {$round < 40} {incr round} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {row arrival} $arrivals {
    if {$latest - $arrival > $row_tolerance} {
      lappend early $row
    }
  }
  if {[llength $early] == 0} {
    break
  }
  set best ""
  set best_count 0
  foreach name [lsort -dictionary [dict keys $cell_rows]] {
    if {$name in $tried} {
      continue
    }
    if {![string match *_ASAP7_75t_L [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set rows [lsort -unique [dict get $cell_rows $name]]
    set all_early 1
    foreach row $rows {
      if {$row ni $early} {
        set all_early 0
      }
    }
    if {!$all_early} {
      continue
    }
    if {[llength $rows] > $best_count} {
      set best $name
      set best_count [llength $rows]
    }
  }
  if {$best eq ""} {
    break
  }
  lappend tried $best
  set former [swap_flavour [get_cells $best] R]
  set after [row_arrivals]
  if {[tcl::mathfunc::max {*}[dict values $after]] > $latest + $row_tolerance} {
    swap_flavour [get_cells $best] L
    report_line [format "%-10s %-28s back to LVT, a row would pass the latest" rows $best]
    continue
  }
  lappend swap_log [list $best $former [get_property [get_cells $best] ref_name]]
  incr row_swaps
  set arrivals $after
}
report_line [format "%-10s %d tile trunk buffers swapped to RVT" rows $row_swaps]
report_rows rows $arrivals
report_corner_timing rows $report_file
report_checks -path_delay max -digits 1

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Worst setup slack through a cell: the paths into its data inputs (for a
# register, the paths that it captures) and out of its outputs (for a
# register, the paths that it launches). Clock pins are left out.
proc setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      continue
    }
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {$slack ne "" && abs($slack) < 1e20 && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_swaps 0
set hold_reverted 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates [dict create]
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[sta::time_sta_ui [$path_end slack]] >= $hold_floor} {
      continue
    }
    incr endpoints
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} {
        continue
      }
      foreach cell [get_cells -quiet -of_objects $pin] {
        set name [get_full_name $cell]
        if {[string match *_ASAP7_75t_L [get_property $cell ref_name]] && $name ni $tried} {
          dict set candidates $name $cell
        }
      }
    }
  }
  set swapped 0
  foreach name [lsort -dictionary [dict keys $candidates]] {
    set cell [dict get $candidates $name]
    lappend tried $name
    set former [swap_flavour $cell R]
    if {[setup_slack $cell] < $setup_margin} {
      swap_flavour $cell L
      incr hold_reverted
      continue
    }
    lappend swap_log [list $name $former [get_property $cell ref_name]]
    incr swapped
  }
  incr hold_swaps $swapped
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_line [format "%-10s round %d: %d endpoints under %.1f ps, %d cells swapped to RVT, worst hold %.1f ps" \
    hold $round $endpoints $hold_floor $swapped $worst]
  if {$swapped == 0 || $worst >= $hold_floor} {
    break
  }
}
report_line [format "%-10s %d cells swapped to RVT, %d back for setup under %.1f ps at SS" \
  hold $hold_swaps $hold_reverted $setup_margin]
report_corner_timing hold $report_file

set channel [open $swaps_file w]
foreach swap $swap_log {
  puts $channel $swap
}
close $channel

report_stage_area balance $report_file
write_db $build_dir/5_balance.odb
