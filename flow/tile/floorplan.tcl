# ============================================================================
# floorplan.tcl : chest_tile outline, macros, taps, grid, pins and scan flops
# ============================================================================

source [file dirname [info script]]/../common_pnr.tcl

set build_dir $::env(TILE_BUILD)
read_kit_lefs
read_kit_libs SS
read_verilog $::env(TILE_NETLIST)
link_design chest_tile

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width   0.054
set row_height   0.27
set die_margin   1.08

# The outline is fixed at RTL freeze. It was sized from the netlist of that
# time at 54% utilisation and an aspect of 1.5, and a later netlist keeps it.
set core_width   114.048
set core_height  171.180
set die_width    [expr {$core_width + 2 * $die_margin}]
set die_height   [expr {$core_height + 2 * $die_margin}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "Cells        %9.1f um2" $cell_area]
puts [format "Macros       %9.1f um2" $macro_area]
puts [format "Core         %9.3f x %.3f um, utilisation %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Die          %9.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# M1 carries the cell pins and rails only, as in the kit's own flow.
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Core-relative positions in um. The profile macros stand at the west edge,
# two columns of two with their pins facing the channel between them. The
# working buffer stands in two stacks of two with the engine between them,
# each stack's pins facing the engine. The interface band along the east
# edge takes a third of the width east of the west stack, and never less
# than 16.2 um, which holds tapped rows beside the east stack.
set core_x      [um [[$block getCoreArea] xMin]]
set core_y      [um [[$block getCoreArea] yMin]]
set macro_halo        1.08
set stack_gap         0.96
set profile_channel   6.48
set east_band_min     16.2

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_stack {insts x orientation} {
  global core_x core_y core_height stack_gap
  set height [um [[[lindex $insts 0] getMaster] getHeight]]
  set stack_height [expr {[llength $insts] * $height + ([llength $insts] - 1) * $stack_gap}]
  # The memories' pins lie 0.06 um above their origin every 0.144 um, and the
  # M4 tracks 0.012 um above the die's origin every 0.048 um, so the stack
  # is snapped to 0.048 um from the die's origin to put every pin on a track.
  set y [round_up [expr {$core_y + ($core_height - $stack_height) / 2}] 0.048]
  foreach inst $insts {
    $inst setOrient $orientation
    $inst setLocation [dbu [expr {$core_x + $x}]] [dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $stack_gap}]
  }
}

set profile_macros [macros_of fakeram_256x64]
set buffer_macros  [macros_of fakeregfile_128x64]
if {[llength $profile_macros] != 4 || [llength $buffer_macros] != 4} {
  utl::error FLW 10 "Expected four fakeram_256x64 and four fakeregfile_128x64,\
    found [llength $profile_macros] and [llength $buffer_macros]."
}

set profile_width [um [[[lindex $profile_macros 0] getMaster] getWidth]]
set buffer_width  [um [[[lindex $buffer_macros 0] getMaster] getWidth]]

set profile_west_x  0.0
set profile_east_x  [round_up [expr {$profile_width + $profile_channel}] $site_width]
set buffer_west_x   [round_up [expr {$profile_east_x + $profile_width + $macro_halo}] $site_width]
set east_band       [expr {max($east_band_min, ($core_width - $buffer_west_x - 2 * $buffer_width) / 3)}]
set buffer_east_x   [round_up [expr {$core_width - $east_band - $buffer_width}] $site_width]
set engine_band     [expr {$buffer_east_x - $buffer_west_x - $buffer_width}]

# The kit's macros have their pins on the west edge in R0, so MY turns
# them east.
place_stack [lrange $profile_macros 0 1] $profile_west_x MY
place_stack [lrange $profile_macros 2 3] $profile_east_x R0
place_stack [lrange $buffer_macros 0 1]  $buffer_west_x  MY
place_stack [lrange $buffer_macros 2 3]  $buffer_east_x  R0

puts [format "Engine band  %9.3f um between the buffer stacks" $engine_band]
foreach inst [concat $profile_macros $buffer_macros] {
  set box [$inst getBBox]
  puts [format "  %-60s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Halos, channel blockage and taps
# ----------------------------------------------------------------------------

# The channel between the profile columns keeps its short rows for hold
# and repair buffers at the macro pins, but no logic.
set channel_box [[lindex $profile_macros 0] getBBox]
set channel_top [[lindex $profile_macros 1] getBBox]
create_blockage -soft -region [list \
  [um [$channel_box xMax]] [um [$channel_box yMin]] \
  [expr {$core_x + $profile_east_x}] [um [$channel_top yMax]]]

foreach inst [concat $profile_macros $buffer_macros] {
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] 0
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

insert_scan_flops

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/power_grid.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin lies on the east edge, which faces the spine in the
# tile's own frame. From south to north the groups follow the spine's bus
# order, and each bus rises in bit order. Pins alternate M4 and M6.
set pin_order {
  out_valid out_ready out_data out_floor
  sts_clear_ack sts_busy
  clk rst_n
  test_mode scan_en scan_in scan_out
  cfg_threshold cfg_shift cfg_neighbours cfg_passes cfg_clear
  in_valid in_ready in_data in_user
}

set pins {}
set listed {}
foreach base $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 11 "Port $base is in the pin order but not in the netlist."
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
    lappend listed [lindex $bit 1]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 12 "Port [$bterm getName] is missing from the pin order."
  }
}

# Free tracks on each layer, clear of the M6 supply straps by one pitch.
set layers {M4 M6}
set pin_length 0.24
set pin_width(M4) 0.024
set pin_width(M6) 0.032
set edge_low  [expr {$core_y + 0.5}]
set edge_high [expr {$core_y + $core_height - 0.5}]
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [um [$tech_layer getPitchY]]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $tech_layer} {
          lappend straps [list [expr {[um [$box yMin]] - $pitch}] [expr {[um [$box yMax]] + $pitch}]]
        }
      }
    }
  }
  set free($layer) {}
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    set y [um $y]
    if {$y < $edge_low || $y > $edge_high} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free($layer) $y
    }
  }
}

set count [llength $pins]
set spacing [expr {($edge_high - $edge_low) / ($count - 1)}]
set last_y -1
for {set i 0} {$i < $count} {incr i} {
  set layer [lindex $layers [expr {$i % 2}]]
  set target [expr {$edge_low + $i * $spacing}]
  set chosen ""
  foreach y $free($layer) {
    if {$y > $last_y + 0.1 && ($chosen eq "" || abs($y - $target) < abs($chosen - $target))} {
      set chosen $y
    }
    if {$y > $target + $spacing} {
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 13 "No free $layer track for pin [lindex $pins $i]."
  }
  place_pin -pin_name [lindex $pins $i] -layer $layer \
    -location [list $die_width $chosen] \
    -pin_size [list $pin_length $pin_width($layer)] \
    -force_to_die_boundary
  set last_y $chosen
}
puts "Pins         $count signal pins on the east edge, M4 and M6 in turn"
report_utilisation

write_db $build_dir/2_floorplan.odb
