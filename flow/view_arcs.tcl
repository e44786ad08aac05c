# ============================================================================
# view_arcs.tcl : check, early and mode arcs of a timing view
# ============================================================================

# write_timing_model sets the derate aside, keeps one check arc for every
# mode and gives each clock-to-output arc its latest arrival only. After
# the writer, every port is timed again in the same session and the check
# and clock-to-output groups of its Liberty are rewritten:
#   - setup and hold arcs carry the block's own derate, once per mode,
#     under a condition on scan_en, since no reader derates a check;
#   - clock-to-output arcs stay underated, as the reader derates them, and
#     each gets a second group with the earliest arrival for hold.

set view_modes {
  func  {case {scan_en 0 test_mode 0} when "!scan_en" sdf "scan_en == 1'b0"}
  shift {case {scan_en 1 test_mode 1} when "scan_en"  sdf "scan_en == 1'b1"}
}

# ----------------------------------------------------------------------------
# Timing of one port
# ----------------------------------------------------------------------------

proc view_worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [lindex [get_property $end points] end]]
    }
  }
  return $worst
}

# {setup {rise S fall S} hold {rise H fall H}} of an input, as margins
# from the clock edge at the clock pin, with the input delay at 0 and the
# uncertainty at 0.
proc view_check_margins {port period} {
  set margins {}
  foreach rf {rise fall} {
    set setup [view_worst_end -${rf}_from $port -path_delay max]
    if {$setup ne ""} {
      dict set margins setup $rf [expr {$period - [lindex $setup 0]}]
    }
    set hold [view_worst_end -${rf}_from $port -path_delay min]
    if {$hold ne ""} {
      dict set margins hold $rf [expr {-[lindex $hold 0]}]
    }
  }
  return $margins
}

# {max {rise A fall A} min {rise A fall A}} of an output from the clock edge
proc view_output_arrivals {port} {
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {max min} {
      set end [view_worst_end -${rf}_to $port -path_delay $side]
      if {$end ne ""} {
        dict set arrivals $side $rf [get_property [lindex $end 1] arrival]
      }
    }
  }
  return $arrivals
}

# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

proc view_check_group {type clock when sdf values} {
  set lines [list "      timing() {" "        related_pin : \"$clock\";" "        timing_type : $type;"]
  if {$when ne ""} {
    lappend lines "        when : \"$when\";" "        sdf_cond : \"$sdf\";"
  }
  foreach rf {rise fall} {
    if {[dict exists $values $rf]} {
      lappend lines "        ${rf}_constraint(scalar) {" \
        [format "          values(\"%.5f\");" [dict get $values $rf]] "        }"
    }
  }
  lappend lines "      }"
  return $lines
}

proc view_table_at {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index $i+1]} {
      break
    }
  }
  if {$i == $last} {
    incr i -1
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The early group repeats the late one with every delay moved by the
# difference of the earliest and latest arrival. OpenSTA merges timing
# groups of the same pins, type and conditions and keeps the first, so the
# early group carries an sdf_cond of its own. It ignores min_delay_flag,
# takes the larger arc for late paths and the smaller for early ones.
proc view_early_group {group shift} {
  set lines {}
  set table ""
  foreach line $group {
    if {[regexp {^\s+timing_type : rising_edge;} $line]} {
      lappend lines $line "        min_delay_flag : true;" "        sdf_cond : \"early\";"
      continue
    }
    if {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      lappend lines $line
      continue
    }
    if {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head numbers tail] && $table in {cell_rise cell_fall}} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set moved [lmap value [split [string map {" " ""} $numbers] ,] {
        format %.5f [expr {$value + [dict get $shift $rf]}]
      }]
      lappend lines "$head[join $moved ,]$tail"
      continue
    }
    lappend lines $line
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Rewrite of one view
# ----------------------------------------------------------------------------

proc rewrite_view {lib_file clock_name} {
  global view_modes
  set clock  [get_clocks $clock_name]
  set period [get_property $clock period]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock

  set case_ports {scan_en test_mode}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      lappend inputs $name
    }
  }
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set_input_delay  0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]

  # Check arcs of each mode, derated
  set checks {}
  dict for {mode settings} $view_modes {
    dict for {port value} [dict get $settings case] {
      set_case_analysis $value [get_ports $port]
    }
    foreach port $inputs {
      if {$port ni $case_ports} {
        dict set checks $port $mode [view_check_margins [get_ports $port] $period]
      }
    }
  }

  # scan_en is held in both modes, so its own arcs are written without a
  # condition for the reader's flow, which leaves it free.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  dict set checks scan_en any [view_check_margins [get_ports scan_en] $period]

  # Clock-to-output arrivals, underated, as in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  unset_timing_derate
  set arrivals {}
  foreach port $outputs {
    dict set arrivals $port [view_output_arrivals [get_ports $port]]
  }

  # Liberty
  set channel [open $lib_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set written {}
  set pin ""
  set group {}
  set in_group 0
  set capacitance 0.0
  set largest_difference 0.0
  set counts [dict create check 0 early 0]
  foreach line $lines {
    if {[regexp {^  comment +: ""; *$} $line]} {
      lappend written "  comment                        : \"write_timing_model, then check, early and mode arcs by flow/view_arcs.tcl\";"
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      set capacitance 0.0
      lappend written $line
      continue
    }
    if {$pin eq ""} {
      lappend written $line
      continue
    }
    if {[regexp {^      capacitance : ([-0-9.]+);} $line -> capacitance]} {
      lappend written $line
      continue
    }
    if {$line eq "      timing() \{"} {
      set in_group 1
      set group [list $line]
      continue
    }
    if {$in_group} {
      lappend group $line
      if {$line ne "      \}"} {
        continue
      }
      set in_group 0
      set type ""
      regexp {timing_type : (\w+);} [join $group \n] -> type
      if {$type in {setup_rising hold_rising}} {
        continue
      }
      lappend written {*}$group
      if {$type eq "rising_edge"} {
        if {![dict exists $arrivals $pin max] || ![dict exists $arrivals $pin min]} {
          error "rewrite_view: $pin has a clock-to-output arc in $lib_file but no timed path"
        }
        set shift {}
        foreach rf {rise fall} {
          dict set shift $rf [expr {[dict get $arrivals $pin min $rf] - [dict get $arrivals $pin max $rf]}]
        }
        lappend written {*}[view_early_group $group $shift]
        dict incr counts early

        # The writer's late table read at the port's own load against the
        # latest arrival timed here
        foreach rf {rise fall} table {cell_rise cell_fall} {
          set pattern [format {%s\(\w+\) \{\s+index_1\("([^"]+)"\);\s+values\("([^"]+)"\);} $table]
          if {[regexp $pattern [join $group \n] -> index values]} {
            set difference [expr {[view_table_at $index $values $capacitance] - [dict get $arrivals $pin max $rf]}]
            if {abs($difference) > abs($largest_difference)} {
              set largest_difference $difference
            }
          }
        }
      }
      continue
    }
    if {$line eq "    \}"} {
      if {[dict exists $checks $pin]} {
        dict for {mode margins} [dict get $checks $pin] {
          set when ""
          set sdf ""
          if {$mode ne "any"} {
            set when [dict get $view_modes $mode when]
            set sdf  [dict get $view_modes $mode sdf]
          }
          foreach check {hold setup} {
            if {[dict exists $margins $check]} {
              lappend written {*}[view_check_group ${check}_rising $clock_name $when $sdf [dict get $margins $check]]
              dict incr counts check
            }
          }
        }
      }
      set pin ""
    }
    lappend written $line
  }

  set channel [open $lib_file w]
  puts $channel [join $written \n]
  close $channel
  puts [format "rewrite_view: %d check groups, %d early groups, late table against timing within %.2f ps" \
    [dict get $counts check] [dict get $counts early] $largest_difference]
  if {abs($largest_difference) > 2.0} {
    error "rewrite_view: the writer's clock-to-output table is $largest_difference ps off the timed arrival"
  }
}
