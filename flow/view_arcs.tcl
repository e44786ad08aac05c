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
  shift {case {scan_en 1 test_mode 1} when "scan_en"  sdf "scan_en == 1'b1"}
  func  {case {scan_en 0 test_mode 0} when "!scan_en" sdf "scan_en == 1'b0"}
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

# {rise A fall A} of an output from the clock edge, at one side
proc view_output_arrivals {port side} {
  set arrivals {}
  foreach rf {rise fall} {
    set end [view_worst_end -${rf}_to $port -path_delay $side]
    if {$end ne ""} {
      dict set arrivals $rf [get_property [lindex $end 1] arrival]
    }
  }
  return $arrivals
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc view_numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

proc view_interpolate {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1} {incr i} {
    if {$load <= [lindex $index $i+1]} {
      break
    }
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc view_format {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

# A clock-to-output group with its delays from {rise {values} fall
# {values}}, and its slews as written
proc view_output_group {group delays early} {
  set lines {}
  set table ""
  foreach line $group {
    if {$early && [regexp {^\s+timing_type : rising_edge;} $line]} {
      lappend lines $line "        min_delay_flag : true;" "        sdf_cond : \"early\";"
      continue
    }
    if {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      lappend lines $line
      continue
    }
    if {[regexp {^(\s+values\(")[^"]+("\);)$} $line -> head tail] && $table in {cell_rise cell_fall}} {
      set values [dict get $delays [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
      lappend lines "$head[view_format $values]$tail"
      continue
    }
    lappend lines $line
  }
  return $lines
}

# {port {rf {value ...}}} from a table of the helper sessions, which end
# with a line "end"
proc view_read_table {file} {
  set table {}
  set finished 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$line eq "end"} {
      set finished 1
      break
    }
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $channel
  if {!$finished} {
    error "view_read_table: $file is not complete"
  }
  return $table
}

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

# ----------------------------------------------------------------------------
# Liberty of the writer
# ----------------------------------------------------------------------------

# {pins {name {capacitance C groups {...}}} lines {...}} where each group
# is {type lines}
proc view_parse {lib_file} {
  set channel [open $lib_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set pins {}
  set pin ""
  set in_group 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      dict set pins $pin capacitance 0.0
      dict set pins $pin groups {}
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^      capacitance : ([-0-9.]+);} $line -> value]} {
      dict set pins $pin capacitance $value
    } elseif {$line eq "      timing() \{"} {
      set in_group 1
      set group [list $line]
    } elseif {$in_group} {
      lappend group $line
      if {$line eq "      \}"} {
        set in_group 0
        set type ""
        regexp {timing_type : (\w+);} [join $group \n] -> type
        dict with pins $pin {
          lappend groups [list $type $group]
        }
      }
    } elseif {$line eq "    \}"} {
      set pin ""
    }
  }
  return [dict create pins $pins lines $lines]
}

proc view_table {group table} {
  set pattern [format {%s\(\w+\) \{\s+index_1\("([^"]+)"\);\s+values\("([^"]+)"\);} $table]
  if {![regexp $pattern [join $group \n] -> index values]} {
    error "view_table: no $table table in a clock-to-output group"
  }
  return [list [view_numbers $index] [view_numbers $values]]
}

# ----------------------------------------------------------------------------
# Rewrite of one view
# ----------------------------------------------------------------------------

# session: {db D spef S sdc C block_lib L}, what the view's own session
# read, for the helper sessions
proc rewrite_view {lib_file clock_name corner session} {
  global view_modes
  set writer [view_parse $lib_file]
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

  # OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is
  # held at 1, so every gate's SE is held at 0, as test_mode leaves it in
  # func, to keep the gated registers timed in shift.
  foreach gate [get_cells -quiet * -filter "ref_name=~ICG*"] {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }

  # Check arcs of each mode, derated
  set checks {}
  dict for {mode settings} $view_modes {
    dict for {port value} [dict get $settings case] {
      set_case_analysis $value [get_ports $port]
    }

    # In func, scan_en holds every scan flop on D, so setup into SI and
    # into the lockup latches is no path of the mode and gets no arc, as
    # flat timing leaves it out. The shift arcs, timed first, cover them.
    if {$mode eq "func"} {
      set scan_flops [get_cells -quiet * -filter "ref_name=~SDFH*"]
      foreach flop $scan_flops {
        if {[sta::pin_sim_logic_value [get_pins [get_full_name $flop]/SE]] ne "0"} {
          error "rewrite_view: [get_full_name $flop]/SE is not held at 0 in the func mode"
        }
      }
      set scan_ends [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name==SI"]
      set latches [get_cells -quiet scan_lockup_*]
      if {[llength $latches]} {
        set scan_ends [concat $scan_ends [get_pins -of_objects $latches -filter "lib_pin_name==D"]]
      }
      if {[llength $scan_ends]} {
        set_false_path -setup -to $scan_ends
      }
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

  # Clock-to-output arrivals, underated, in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  unset_timing_derate
  set arrivals {}
  foreach port $outputs {
    dict set arrivals $port max [view_output_arrivals [get_ports $port] max]
    dict set arrivals $port min [view_output_arrivals [get_ports $port] min]
  }

  # OpenSTA keeps each net's reduced parasitics from the first timing of
  # the session, load included, so a port load changed afterwards is read
  # wrongly, and the writer's tables, taken from the output buffer's own
  # table, read an output up to 0.4 ps early at the constraints' load. A
  # fresh session times every output at that load, and each late table is
  # raised, and each early table lowered, by what it falls short there.
  set load_file [file rootname $lib_file].load
  foreach key {db spef sdc block_lib} {
    set ::env(VIEW_[string toupper $key]) [dict get $session $key]
  }
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_LOADS)  $load_file
  exec openroad -no_init -no_splash -exit -threads 4 $::view_load_script >@ stdout 2>@ stderr
  set loaded [view_read_table $load_file]

  set tables {}
  set largest_guard 0.0
  foreach port $outputs {
    if {![dict exists $writer pins $port]} {
      error "rewrite_view: $port is not a pin of $lib_file"
    }
    set group ""
    foreach item [dict get $writer pins $port groups] {
      if {[lindex $item 0] eq "rising_edge"} {
        set group [lindex $item 1]
      }
    }
    if {$group eq ""} {
      continue
    }
    if {![dict exists $arrivals $port max rise] || ![dict exists $arrivals $port min rise]} {
      error "rewrite_view: $port has a clock-to-output arc in $lib_file but no timed path"
    }
    foreach rf {rise fall} table {cell_rise cell_fall} {
      lassign [view_table $group $table] index values
      lassign [dict get $loaded $port $rf] load late early
      set at [expr {[dict get $writer pins $port capacitance] + $load}]
      set shift [expr {[dict get $arrivals $port min $rf] - [dict get $arrivals $port max $rf]}]
      set guard [expr {max(0.0, $late - [view_interpolate $index $values $at])}]
      set early_guard [expr {min(0.0, $early - [view_interpolate $index $values $at] - $shift)}]
      set largest_guard [expr {max($largest_guard, $guard, -$early_guard)}]
      dict set tables $port late $rf [lmap value $values {expr {$value + $guard}}]
      dict set tables $port early $rf [lmap value $values {expr {$value + $shift + $early_guard}}]
    }
  }

  # The check arcs above count the constraints' driving cell, and a reader
  # counts its own. The delay that a reader with that cell adds at each
  # pin is taken out: setup less its late value, hold plus its early one.
  set drive_file [file rootname $lib_file].drive
  view_write $writer $lib_file $checks $tables
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_LIB)    $lib_file
  set ::env(VIEW_DRIVE)  $drive_file
  exec sta -no_init -no_splash -exit $::view_drive_script >@ stdout 2>@ stderr
  set drive [view_read_table $drive_file]
  dict for {port modes} $checks {
    dict for {mode margins} $modes {
      foreach rf {rise fall} {
        if {![dict exists $drive $port $rf]} {
          error "rewrite_view: no driver delay at $port"
        }
        lassign [dict get $drive $port $rf] late early
        if {[dict exists $margins setup $rf]} {
          dict set checks $port $mode setup $rf [expr {[dict get $margins setup $rf] - $late}]
        }
        if {[dict exists $margins hold $rf]} {
          dict set checks $port $mode hold $rf [expr {[dict get $margins hold $rf] + $early}]
        }
      }
    }
  }
  view_write $writer $lib_file $checks $tables
  puts [format "rewrite_view: %d inputs, %d outputs, tables moved by up to %.2f ps at the constraints' load" \
    [dict size $checks] [dict size $tables] $largest_guard]
}

proc view_write {writer lib_file checks tables} {
  global view_modes
  set written {}
  set pin ""
  set in_group 0
  foreach line [dict get $writer lines] {
    if {[regexp {^  comment +: ""; *$} $line]} {
      lappend written "  comment                        : \"write_timing_model, then check, early and mode arcs by flow/view_arcs.tcl\";"
      continue
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      lappend written $line
      continue
    }
    if {$pin eq ""} {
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
      if {$type eq "rising_edge" && [dict exists $tables $pin]} {
        lappend written {*}[view_output_group $group [dict get $tables $pin late] 0]
        lappend written {*}[view_output_group $group [dict get $tables $pin early] 1]
        continue
      }
      lappend written {*}$group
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
              lappend written {*}[view_check_group ${check}_rising clk $when $sdf [dict get $margins $check]]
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
}

set view_drive_script [file join [file dirname [info script]] view_drive.tcl]
set view_load_script  [file join [file dirname [info script]] view_load.tcl]
