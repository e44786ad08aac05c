# ============================================================================
# check_floorplan.tcl : placed tile and top against the floorplan targets
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set tile_build   [setting TILE_BUILD build/chest_tile]
set top_build    [setting TOP_BUILD build/chest_top]
set tile_netlist [setting TILE_NETLIST $tile_build/1_synth.v]
set tile_odb     [setting TILE_ODB $tile_build/3_place.odb]
set top_odb      [setting TOP_ODB $top_build/3_place.odb]

set misses 0
proc result {ok name detail} {
  global misses
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr misses
  }
}

proc um {block value} { return [expr {$value / double([$block getDefUnits])}] }

proc open_block {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilisation  54.0
set utilisation_margin  1.0
set target_aspect       1.5
set aspect_margin       0.03
set tile_top_layer      M6
set top_top_layer       M7
set max_row_channel     10.0

# Spine bus order of the tile's east edge, south to north.
set group_rank {out_ 0 sts_ 1 clk 2 rst_n 3 test_mode 4 scan_ 4 cfg_ 5 in_ 6}

proc pin_rank {name} {
  global group_rank
  foreach {prefix rank} $group_rank {
    if {[string first $prefix $name] == 0} {
      return $rank
    }
  }
  return -1
}

# ----------------------------------------------------------------------------
# Scan chain tracing
# ----------------------------------------------------------------------------

# Chain elements reached from a net through buffers and inverters: SI of a
# scan flop, D of a lockup latch, a tile's scan input or a scan output port.
proc chain_elements {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {$master eq "chest_tile" && [string match scan_in* $pin]} {
        lappend found [list tile $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Follows chain k from scan_in[k] to scan_out[k] and returns the flops and
# the tile segments on it, or an error naming where it breaks.
proc trace_chain {block index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set flops {}
  set segments {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      error "chain $index breaks after [llength $flops] flops at an open output"
    }
    set next [chain_elements $net]
    if {[llength $next] != 1} {
      error "chain $index reaches [llength $next] elements from [$net getName]"
    }
    lassign [lindex $next 0] kind element pin
    switch $kind {
      port {
        if {$element ne "scan_out\[$index\]"} {
          error "chain $index ends at $element"
        }
        return [list $flops $segments]
      }
      flop {
        lappend flops $element
        set net [[$element findITerm QN] getNet]
      }
      latch {
        set net [[$element findITerm Q] getNet]
      }
      tile {
        lappend segments "[$element getName]/$pin"
        set net [[$element findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  error "chain $index does not end"
}

# Every scan flop must sit on exactly one chain.
proc check_chains {block count level} {
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set lengths {}
  set on_chains {}
  set all_segments {}
  for {set index 0} {$index < $count} {incr index} {
    if {[catch {trace_chain $block $index} traced]} {
      result 0 ${level}_scan_chains $traced
      return
    }
    lassign $traced flops segments
    lappend lengths [llength $flops]
    lappend on_chains {*}[lmap flop $flops {$flop getName}]
    lappend all_segments $segments
  }
  set unique [llength [lsort -unique $on_chains]]
  result [expr {$unique == $total && [llength $on_chains] == $total}] ${level}_scan_chains \
    "$count chains of [join $lengths {, }] flops, $unique of $total scan flops on them"
  return $all_segments
}

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

proc check_tile {block netlist} {
  global target_utilisation utilisation_margin target_aspect aspect_margin tile_top_layer
  set db   [[$block getChip] getDb]
  set tech [$db getTech]
  set die  [$block getDieArea]
  set core [$block getCoreArea]

  # Utilisation of the synthesised netlist in the floorplan's core
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set area 0.0
  set counted 0
  foreach {line master_name} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+\S+\s*\($} $text] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "netlist cell $master_name has no LEF master"
    }
    set area [expr {$area + [master_area $master]}]
    incr counted
  }
  if {$counted == 0} {
    error "no cells read from $netlist"
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilisation [expr {100.0 * $area / $core_area}]
  result [expr {abs($utilisation - $target_utilisation) <= $utilisation_margin}] tile_utilisation \
    [format "%.1f%% of the core from %d netlist cells and macros, target %.0f%%" $utilisation $counted $target_utilisation]

  set aspect [expr {double([$core dy]) / [$core dx]}]
  result [expr {abs($aspect - $target_aspect) <= $aspect_margin}] tile_aspect \
    [format "core %.3f x %.3f um, height %.3f times width" [um $block [$core dx]] [um $block [$core dy]] $aspect]

  # Signal pins
  set pins {}
  set off_edge {}
  set layer_misses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      lappend off_edge [$bterm getName]
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] != [$die xMax]} {
      lappend off_edge [$bterm getName]
    }
    if {$layer ni {M4 M6}} {
      lappend layer_misses [$bterm getName]
    }
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName] $layer]
  }
  set pins [lsort -integer -index 0 $pins]
  result [expr {[llength $off_edge] == 0}] pin_edge \
    "[llength $pins] signal pins, [llength $off_edge] off the east edge [lrange $off_edge 0 4]"
  result [expr {[llength $layer_misses] == 0}] pin_layers \
    "[llength $layer_misses] pins off M4 and M6 [lrange $layer_misses 0 4]"

  set alternation 0
  set order 0
  set previous_rank -1
  set previous_base ""
  set previous_index -1
  set finished_bases {}
  set first_miss ""
  for {set i 0} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins $i] y name layer
    if {$i > 0 && $layer eq [lindex $pins [expr {$i - 1}] 2]} {
      incr alternation
    }
    regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index
    if {$index eq ""} {
      set index 0
    }
    set rank [pin_rank $name]
    set wrong 0
    if {$rank < 0 || $rank < $previous_rank} {
      set wrong 1
    } elseif {$base eq $previous_base} {
      if {$index <= $previous_index} {
        set wrong 1
      }
    } elseif {$base in $finished_bases} {
      set wrong 1
    }
    if {$wrong} {
      incr order
      if {$first_miss eq ""} {
        set first_miss "$name after [lindex $pins [expr {$i - 1}] 1]"
      }
    }
    if {$base ne $previous_base && $previous_base ne ""} {
      lappend finished_bases $previous_base
    }
    set previous_rank $rank
    set previous_base $base
    set previous_index $index
  }
  result [expr {$order == 0}] pin_order "$order pins out of the spine order $first_miss"
  result [expr {$alternation == 0}] pin_alternation "$alternation neighbouring pins on one layer"

  set low  [um $block [expr {[lindex $pins 0 0] - [$core yMin]}]]
  set high [um $block [expr {[$core yMax] - [lindex $pins end 0]}]]
  set spread [expr {0.02 * [um $block [$core dy]]}]
  result [expr {$low <= $spread && $high <= $spread}] pin_spread \
    [format "first pin %.2f um above the core, last %.2f um below its top" $low $high]

  # Macros, orientation and keep-outs
  set profile {}
  set buffer {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x64     { lappend profile $inst }
      fakeregfile_128x64 { lappend buffer $inst }
    }
  }
  result [expr {[llength $profile] == 4 && [llength $buffer] == 4}] macro_count \
    "[llength $profile] fakeram_256x64 and [llength $buffer] fakeregfile_128x64"
  set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
  set profile [lsort -command $by_x $profile]
  set buffer  [lsort -command $by_x $buffer]
  set orientations [lmap inst [concat $profile $buffer] {$inst getOrient}]
  result [expr {$orientations eq {MY MY R0 R0 MY MY R0 R0}}] macro_orientation \
    "profile west, profile east, buffer west, buffer east: $orientations"
  set flush [expr {[[[lindex $profile 0] getBBox] xMin] == [$core xMin] &&
                   [[[lindex $profile 1] getBBox] xMin] == [$core xMin]}]
  set apart [expr {[[[lindex $buffer 0] getBBox] xMin] >= [[[lindex $profile 3] getBBox] xMax]}]
  result [expr {$flush && $apart}] macro_columns \
    "west profile column flush with the core: $flush, buffer stacks east of the profile columns: $apart"

  set halos {}
  set no_halo 0
  foreach inst [concat $profile $buffer] {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < 1000 || [$halo yMin] < 1000 || [$halo xMax] < 1000 || [$halo yMax] < 1000} {
      incr no_halo
      continue
    }
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
      lassign $halo x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr intruders
      }
    }
  }
  result [expr {$no_halo == 0 && $intruders == 0}] macro_keepout \
    "$no_halo macros without a 1 um halo, $intruders cells inside a halo"

  set channel_x0 [[[lindex $profile 0] getBBox] xMax]
  set channel_x1 [[[lindex $profile 2] getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $channel_x0 && [$box xMax] >= $channel_x1} {
      set covered 1
    }
  }
  result $covered channel_blockage "soft blockage over the channel between the profile columns"

  # Scan flops and chains
  set plain {}
  set scan 0
  set tied 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $name]} {
      incr scan
      set net [[$inst findITerm SI] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        incr tied
      }
    }
  }
  result [expr {[llength $plain] == 0 && $scan > 0}] scan_flops \
    "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"
  check_chains $block 4 tile

  # Routing layers and supply pins
  set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  result [expr {$top_layer eq $tile_top_layer && [$block getMinRoutingLayer] <= 2}] tile_routing_layers \
    "signal routing $bottom_layer to $top_layer"
  set supply_layers {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      lappend supply_layers "$net:none"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers $net:[[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq {VDD:M6 VSS:M6}}] supply_pins "supply pins $supply_layers"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

proc check_top {block} {
  global top_top_layer max_row_channel
  set tech [[[$block getChip] getDb] getTech]
  set die [$block getDieArea]

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "chest_tile"} {
      lappend tiles $inst
    }
  }
  result [expr {[llength $tiles] == 8}] top_tiles "[llength $tiles] chest_tile instances"

  set misplaced {}
  set rows {}
  foreach inst $tiles {
    if {![regexp {u_tile_(\d)$} [$inst getName] -> index]} {
      lappend misplaced [$inst getName]
      continue
    }
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]}]
    if {[$inst getOrient] ne $orientation || $west != ($index % 2 == 0) || ![$inst isFixed]} {
      lappend misplaced [$inst getName]
    }
    dict set rows [expr {$index / 2}] [list [$box yMin] [$box yMax]]
  }
  result [expr {[llength $misplaced] == 0}] top_tile_places \
    "even tiles west in R0, odd tiles east in MY, fixed: misses [list $misplaced]"

  set widest 0.0
  set disorder 0
  for {set row 1} {$row < 4} {incr row} {
    if {![dict exists $rows $row] || ![dict exists $rows [expr {$row - 1}]]} {
      incr disorder
      continue
    }
    set channel [um $block [expr {[lindex [dict get $rows $row] 0] - [lindex [dict get $rows [expr {$row - 1}]] 1]}]]
    if {$channel < 0} {
      incr disorder
    }
    set widest [expr {max($widest, $channel)}]
  }
  result [expr {$disorder == 0 && $widest <= $max_row_channel}] top_row_channels \
    [format "rows 0 to 3 from south to north, widest channel %.2f um" $widest]

  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] != [$die yMin] || [$box xMin] < $west_edge || [$box xMax] > $east_edge} {
        lappend strays [$bterm getName]
      }
    }
  }
  result [expr {[llength $strays] == 0}] top_ports \
    "[llength $strays] ports off the spine's share of the south edge [lrange $strays 0 4]"

  set outside 0
  set station 0
  if {[dict exists $rows 1] && [dict exists $rows 2]} {
    set low  [expr {[lindex [dict get $rows 1] 1] - 10000}]
    set high [expr {[lindex [dict get $rows 2] 0] + 10000}]
    foreach inst [$block getInsts] {
      if {[string match u_spine_station.* [$inst getName]]} {
        incr station
        set box [$inst getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] < $west_edge || [$box xMax] > $east_edge} {
          incr outside
        }
      }
    }
  }
  result [expr {$station > 0 && $outside == 0}] top_station \
    "$station station cells, $outside of them away from the spine between rows 1 and 2"

  set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  result [expr {$top_layer eq $top_top_layer}] top_routing_layers "signal routing up to $top_layer"

  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match scan_lockup_* [$inst getName]]} {
      incr plain
    }
  }
  result [expr {$plain == 0}] top_scan_flops "$plain plain flops at the top"

  # Each chain passes the four chains of its own tile in order.
  set segments [check_chains $block 8 top]
  set strays 0
  for {set index 0} {$index < [llength $segments]} {incr index} {
    set expected [lmap segment {0 1 2 3} {string cat u_tile_$index/scan_in\[$segment\]}]
    if {[lindex $segments $index] ne $expected} {
      incr strays
    }
  }
  result [expr {[llength $segments] == 8 && $strays == 0}] top_tile_segments \
    "$strays chains that miss their tile's four chains in order"
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {check_tile [open_block $tile_odb] $tile_netlist} message]} {
  result 0 tile "cannot be checked: $message"
}
if {[file exists $top_odb]} {
  if {[catch {check_top [open_block $top_odb]} message]} {
    result 0 top "cannot be checked: $message"
  }
} else {
  puts [format "NOTE  %-24s %s" top "$top_odb not built, top not checked"]
}

if {$misses > 0} {
  puts "Floorplan check: $misses miss(es)"
  exit 1
}
puts "Floorplan check: all targets met"
exit 0
