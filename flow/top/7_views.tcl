# ============================================================================
# 7_views.tcl : chest_top abstract, timing models and SDC
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir  $::env(TOP_BUILD)
set views_dir  $build_dir/views
set tile_views $::env(TILE_BUILD)/views
set view       $::env(VIEW)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Bump sites as sign-off feeds them: {net {{layer x y} ...}} in um.
proc read_bump_sites {file} {
  set sites [dict create]
  set net ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
      continue
    }
    if {[regexp {^\]} $line]} {
      set net ""
    } elseif {$net ne "" && [regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
      dict lappend sites $net [list $layer $x $y]
    }
  }
  close $channel
  return $sites
}

proc lef_rect {box} {
  return [format "        RECT  %.3f %.3f %.3f %.3f ;" \
    [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]]]
}

# The pin of one supply: its M9 straps as one port, and each bump site as
# a port of class BUMP, a square of the strap's width on the strap.
proc supply_pin {net_name use sites} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 40 "No supply net $net_name."
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 41 "$net_name has no M9 strap."
  }

  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"]
  foreach strap [lsort -integer -index 0 $straps] {
    lappend lines [lef_rect $strap]
  }
  lappend lines "    END"

  foreach site $sites {
    lassign $site layer x y
    set x [dbu $x]
    set y [dbu $y]
    set found {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$layer eq "M9" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found $strap
        break
      }
    }
    if {![llength $found]} {
      utl::error FLW 42 [format "Bump site of %s at (%.3f, %.3f) lies on no M9 strap of its net." $net_name [um $x] [um $y]]
    }
    lassign $found x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2}]
    set square [list $x0 [expr {max($y0, $y - $half)}] $x1 [expr {min($y1, $y + $half)}]]
    lappend lines "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;" [lef_rect $square] "    END"
  }
  lappend lines "  END $net_name"
  puts [format "%-4s %d M9 straps, %d bump sites" $net_name [llength $straps] [llength $sites]]
  return [join $lines \n]
}

if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/chest_top.lef.raw

  # The abstract writer gives each supply the shapes of its block pins. The
  # supply pins are written again from the M9 straps themselves, with the
  # bump sites that sign-off feeds.
  set sites [read_bump_sites signoff/chest_top_bumps.toml]
  set channel [open $views_dir/chest_top.lef.raw]
  set lef [read $channel]
  close $channel
  file delete $views_dir/chest_top.lef.raw
  foreach net_name {VDD VSS} use {POWER GROUND} {
    if {![dict exists $sites $net_name]} {
      utl::error FLW 43 "No bump sites of $net_name in signoff/chest_top_bumps.toml."
    }
    set pattern "\n  PIN $net_name\n.*?\n  END $net_name\n"
    set pin "\n[supply_pin $net_name $use [dict get $sites $net_name]]\n"
    if {![regsub $pattern $lef [string map {\\ \\\\ & \\&} $pin] lef]} {
      utl::error FLW 44 "The abstract has no pin $net_name."
    }
  }
  set note "  # VDD and VSS: their M9 straps, and a port of class BUMP at each bump\n  # site (Integration Notes, section 3.1), drawn as a square of the strap width.\n"
  regsub "\n  PIN VSS\n" $lef "\n$note  PIN VSS\n" lef

  set channel [open $views_dir/chest_top.lef w]
  puts -nonewline $channel $lef
  close $channel

  # Written last, so that the netlist is newer than the abstract.
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/chest_top.v
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, every model would get the slow clock-to-output. The kit has one
# set of extraction rules, so the final database's SPEF serves every corner.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  set role   [dict get {SS slow TT typical FF fast} $corner]
  set report_file $views_dir/chest_top_$role.rpt
  file delete $report_file
  read_corner_libs [list $corner] [dict create $corner $tile_views/chest_tile_$role.lib]
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef

  # write_timing_model counts the clock port's driving cell into every arc,
  # so the clock port is left out of set_driving_cell, as for the tile.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set kept {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }

  # The view models the top alone, so the port budgets and the output load
  # are the reader's and are left out while the constraints are read. The
  # load was counted twice (14.5 ps at SS), and the budgets on axi_clk would
  # stop the writer, which ties arcs only to clocks on ports.
  foreach command {set_load set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_constraints constraints/chest_top_func.sdc
  foreach command {set_load set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
  }
  set_propagated_clock [all_clocks]
  report_corner_timing $role $report_file

  # The port budgets count from these arrivals, and the model's arcs from
  # the clock port.
  set channel [open $report_file a]
  foreach clock {clk axi_clk} {
    set line [format "%-10s %-4s  mean arrival of %-8s %8.1f ps" $role $corner $clock [mean_clock_arrival $clock]]
    puts $line
    puts $channel $line
  }
  close $channel

  # axi_clk is deleted before the model is written, so that clk reaches the
  # s_axi_* registers through the gate and their arcs refer to clk. The
  # reader times them as a two-cycle path.
  delete_generated_clock [get_clocks axi_clk]
  write_timing_model -library_name chest_top_$role -cell_name chest_top $views_dir/chest_top_$role.lib
  source [file dirname [info script]]/../view_arcs.tcl
  rewrite_view $views_dir/chest_top_$role.lib clk $corner [dict create \
    db $build_dir/6_final.odb spef $build_dir/6_final.spef sdc constraints/chest_top_func.sdc \
    block_lib $tile_views/chest_tile_$role.lib]
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Each mode is written out with its port delays resolved against the
# routed tree, so the hand-off SDC needs neither the project's scripts nor
# its folder layout.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_corner_libs SS [dict create SS $tile_views/chest_tile_slow.lib]
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_constraints constraints/chest_top_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/chest_top_$mode.sdc
}
