# ============================================================================
# eco_swap.tcl : threshold swaps on a routed database
# ============================================================================

# The kit's flavours share each cell's footprint and pins, so a cell swapped
# to SLVT keeps its routed wires, and a stage that only swaps needs no
# routing. SLVT may hold at most 25% of the cells at each level.

# Share of SLVT cells among the standard cells
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

# Each round swaps every RVT or LVT cell on the worst path of each endpoint
# whose setup slack is under the margin (ps), then times again. Returns a
# dictionary from each swapped instance to its former master.
#
# With propagated clocks a path starts at the clock port and runs through
# the tree to the launching register. Cells on the clock network are left
# alone, since a swapped tree buffer moves every register below it: the
# routed top's mean arrival fell 72 ps at SS when 76 were swapped.
proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc swap_setup_paths {margin share_limit max_rounds} {
  set former {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[sta::time_sta_ui [$path_end slack]] >= $margin} {
        continue
      }
      foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} {
          continue
        }
        foreach cell [get_cells -quiet -of_objects $pin] {
          if {![drives_clock $cell]} {
            lappend candidates [get_full_name $cell]
          }
        }
      }
    }
    set swaps 0
    foreach name [lsort -unique $candidates] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
        continue
      }
      set faster [get_lib_cells -quiet */${stem}SL]
      if {$faster eq ""} {
        continue
      }
      replace_cell [get_cells $name] [lindex $faster 0]
      dict set former $name $master_name
      incr swaps
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "ECO round %d: %d cells swapped to SLVT, worst setup %.1f ps, SLVT share %.1f%%" \
      $round $swaps $worst [expr {100 * [slvt_share]}]]
    if {$swaps == 0 || $worst >= $margin || [slvt_share] >= $share_limit} {
      break
    }
  }
  return $former
}

# A swapped cell whose output pin has less hold slack than the floor (ps)
# at any loaded corner goes back to its former master. Returns the count.
proc revert_hold_risks {former floor} {
  set reverted 0
  dict for {name master_name} $former {
    set risky 0
    foreach pin [get_pins -quiet $name/* -filter "direction==output"] {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_min_$edge]
        if {$slack ne "" && abs($slack) < 1e20 && $slack < $floor} {
          set risky 1
        }
      }
    }
    if {$risky} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
      incr reverted
    }
  }
  return $reverted
}
