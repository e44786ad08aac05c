# ============================================================================
# backend_common.tcl : corners, parasitics and checks after placement
# ============================================================================

source [file dirname [info script]]/common_pnr.tcl

set rcx_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# SS (0.63 V, 100 C) is signed off for setup and hold, FF (0.77 V) for hold.
# A hardened block's own view for each corner comes in through block_libs,
# a dictionary from corner to Liberty file.
# The kit's FF SIMPLE libraries lack a few XOR and half-adder arcs that the
# SS ones have (STA-1111), and the memory views serve every corner from one
# file (STA-1140). Both warnings come once per cell and are silenced.
proc read_corner_libs {corners {block_libs {}}} {
  global platform_dir vt_flavours macro_masters loaded_corners
  set lib_dir $platform_dir/lib/NLDM
  suppress_msg 1111 1140
  define_corners {*}$corners
  set loaded_corners $corners
  foreach corner $corners {
    foreach vt $vt_flavours {
      foreach lib [list \
        AO_${vt}VT_${corner}_nldm_211120.lib.gz \
        INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${corner}_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    if {[dict exists $block_libs $corner]} {
      read_liberty -corner $corner [dict get $block_libs $corner]
    }
  }
}

# Parasitics are read once for each corner loaded. With SS and FF loaded,
# one read_spef without -corner read the routed top's hold at FF 5.8 ps
# better than sign-off on a tile-to-spine path (+5.48 ps against -0.36 ps,
# u_tile_2/out_data[98] to the result collector), and the post-route hold
# repair then left that path unrepaired. Read for each corner, the same
# session gives sign-off's figure.
proc read_corner_spef {spef_file} {
  global loaded_corners
  foreach corner $loaded_corners {
    read_spef -corner $corner $spef_file
  }
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# The platform gives clock wires 51 ohm/um, a value for trees on the low
# layers. The tree here runs on M4 to M6, so clock wires take M5's values.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# One line for each corner: worst setup slack, setup TNS and worst hold
# slack, in ps. The same lines go to the stage's report file.
proc report_corner_timing {stage report_file} {
  set channel [open $report_file a]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set line [format "%-10s %-4s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
      $stage $name $setup $tns $hold]
    puts $line
    puts $channel $line
  }
  close $channel
}

proc report_stage_area {stage report_file} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set cells 0
  set units [$block getDefUnits]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
  }
  set line [format "%-10s cells %d, cell area %.1f um2" $stage $cells $cell_area]
  puts $line
  set channel [open $report_file a]
  puts $channel $line
  close $channel
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Returns {instance pin net} for every clock pin of a memory macro, taken
# from the macros' Liberty.
proc memory_clock_pins {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [get_property $pin is_clock]} {
        lappend found [list $inst [[$iterm getMTerm] getName] $net]
      }
    }
  }
  return $found
}

# The tree builder would put the memories on a macro tree of their own,
# clocked ahead of the registers, so their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
proc disconnect_memory_clocks {} {
  set pins [memory_clock_pins]
  foreach entry $pins {
    lassign $entry inst pin net
    [$inst findITerm $pin] disconnect
  }
  puts "Memory clock pins: [llength $pins] taken off the tree"
  return $pins
}

# Each pin gets a buffer of its own, driven from the net one level above
# the register leaf whose driver stands nearest, and placed at the pin. The
# memory is then clocked with the registers around it, and no leaf carries
# a long wire to a memory at the core's edge.
proc reconnect_memory_clocks {pins} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $pins {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best_distance ""
    foreach leaf [register_leaf_nets $net] {
      set driver [$leaf getFirstOutput]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set leaf_driver [$driver getInst]
        set best_distance $distance
      }
    }
    if {$best_distance eq ""} {
      utl::error FLW 23 "No register leaf below [$net getName] for [$inst getName]/$pin."
    }
    foreach term [$leaf_driver getITerms] {
      if {[$term isInputSignal]} {
        set parent [$term getNet]
      }
    }
    $iterm connect $parent
    insert_buffer \
      -buffer_cell [[$leaf_driver getMaster] getName] \
      -load_pins [list [$inst getName]/$pin] \
      -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
      -buffer_name clkbuf_memory_${index}_ \
      -net_name clknet_memory_${index}_
    puts [format "  %-50s below %-36s leaf driver %5.1f um away" [$inst getName]/$pin [$parent getName] \
      [expr {$best_distance / double([$block getDefUnits])}]]
    incr index
  }
}

# Nets below a clock net, through buffers and inverters, that drive at
# least one flop. Nets that feed clock gates sit higher in the tree and are
# passed over.
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Macro pins on tracks
# ----------------------------------------------------------------------------

# A macro pin that lies between two tracks of its layer can only be reached
# by an off-track jog, and along a dense pin edge the detailed router then
# fails (DRT-0255). Every signal pin of every macro is checked against the
# tracks of its preferred direction before routing starts.
proc check_macro_pins_on_tracks {} {
  set block [ord::get_db_block]
  set tracks [dict create]
  set off 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set name [$layer getName]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {![dict exists $tracks $name]} {
          set grid [$block findTrackGrid $layer]
          set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
          dict set tracks $name [dict create {*}[concat {*}[lmap value $coordinates {list $value 1}]]]
        }
        if {$horizontal} {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        incr checked
        if {![dict exists [dict get $tracks $name] $center]} {
          incr off
          if {$off <= 5} {
            puts "Pin [$inst getName]/[[$iterm getMTerm] getName] on $name lies off its tracks"
          }
        }
      }
    }
  }
  if {$off > 0} {
    utl::error FLW 24 "$off of $checked macro pin shapes lie off their layer's tracks."
  }
  puts "Macro pins: $checked shapes on their tracks"
}

# ----------------------------------------------------------------------------
# Filled rows
# ----------------------------------------------------------------------------

# Every site of every row must hold a cell once filler is placed, since
# the DRC deck and the well check assume continuous rows.
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set cells {}
    if {[dict exists $spans [$box yMin]]} {
      set cells [lsort -integer -index 0 [dict get $spans [$box yMin]]]
    }
    foreach span $cells {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {$low > $x} {
        incr gaps
        if {$gaps <= 10} {
          puts [format "Gap in row %s from x = %.3f to %.3f um" [$row getName] \
            [expr {$x / double([$block getDefUnits])}] [expr {$low / double([$block getDefUnits])}]]
        }
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < [$box xMax]} {
      incr gaps
      if {$gaps <= 10} {
        puts "Row [$row getName] open at its end"
      }
    }
  }
  if {$gaps > 0} {
    utl::error FLW 22 "$gaps gaps left in the rows after filler placement."
  }
  puts "Rows: [llength [$block getRows]] filled from end to end"
}
