# ============================================================================
# 7_views.tcl : chest_tile abstract, timing models, parasitics and SDC
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir $::env(TILE_BUILD)
set views_dir $build_dir/views
set view      $::env(VIEW)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/chest_tile.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/chest_tile.v
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, every model would get the slow clock-to-output.
if {$view eq "timing"} {
  set corner $::env(CORNER)
  set role   [dict get {SS slow TT typical FF fast} $corner]
  read_corner_libs [list $corner]
  read_db $build_dir/6_final.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/chest_tile_$role.spef

  # write_timing_model counts the clock port's driving cell into every arc
  # (about 25 ps), which shows the top a better hold than flat timing. The
  # SDC is read here with the clock ports left out of set_driving_cell.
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

  # The view models the tile alone, so the port budgets and the output load
  # are the reader's and are left out while the constraints are read. With
  # the load, the writer counted it twice after a timing update (12 to 15 ps
  # at SS).
  foreach command {set_load set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_constraints $::env(TILE_SDC)
  foreach command {set_load set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
  }
  set_propagated_clock [all_clocks]
  read_spef $views_dir/chest_tile_$role.spef
  file delete $views_dir/chest_tile_$role.rpt
  report_corner_timing $role $views_dir/chest_tile_$role.rpt

  write_timing_model -library_name chest_tile_$role -cell_name chest_tile $views_dir/chest_tile_$role.lib
  source [file dirname [info script]]/../view_arcs.tcl
  rewrite_view $views_dir/chest_tile_$role.lib clk $corner [dict create \
    db $build_dir/6_final.odb spef $views_dir/chest_tile_$role.spef sdc $::env(TILE_SDC) block_lib ""]
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

# Each mode is written out with its port delays resolved against the
# routed tree, so the hand-off SDC needs neither the project's scripts nor
# its folder layout.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  read_corner_libs SS
  read_db $build_dir/6_final.odb
  read_spef $views_dir/chest_tile_slow.spef
  set ::clock_tree_built 1
  read_constraints constraints/chest_tile_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/chest_tile_$mode.sdc
}
