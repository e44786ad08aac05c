# ============================================================================
# tile_paths.tcl : slack of the paths between tiles and spine
# ============================================================================

set start_time [clock seconds]
set side       $::env(PATHS_SIDE)
set corner     $::env(PATHS_CORNER)
set mode       $::env(PATHS_MODE)
set table_file $::env(PATHS_TABLE)
set checks     [dict get {SS {setup hold} FF {hold}} $corner]

if {$side ni {view flat}} {
  error "PATHS_SIDE is '$side', not view or flat"
}
file mkdir [file dirname $table_file]
file delete $table_file

proc elapsed {step} {
  puts [format "%-24s done at %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

# Messages of a command block
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$log"
  }
  return $log
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [dict create \
  "top netlist"    $::env(PATHS_TOP_NETLIST) \
  "top parasitics" $::env(PATHS_TOP_SPEF) \
  "constraints"    constraints/chest_top_$mode.sdc]
if {$side eq "view"} {
  dict set inputs "tile view" $::env(PATHS_TILE_LIB)
} else {
  dict set inputs "tile netlist"    $::env(PATHS_TILE_NETLIST)
  dict set inputs "tile parasitics" $::env(PATHS_TILE_SPEF)
}
set libraries [concat $::env(${corner}_LIBS) $::env(SLVT_${corner}_LIBS) $::env(MACRO_LIBS)]
foreach library $libraries {
  dict set inputs "library [file tail $library]" $library
}

set missing {}
dict for {name path} $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    lappend missing "$name $path"
  }
}
if {[llength $missing]} {
  error "missing input: [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Known kit warnings
suppress_msg 1111 1140 1212
foreach library $libraries {
  read_liberty $library
}
if {$side eq "view"} {
  read_liberty [dict get $inputs "tile view"]
}
set_cmd_units -time ps -capacitance fF
elapsed libraries

# Filler and tap cells have no Liberty and link as empty black boxes. Any
# other link message stops the run.
set log [capture {
  if {$side eq "flat"} {
    read_verilog [dict get $inputs "tile netlist"]
  }
  read_verilog [dict get $inputs "top netlist"]
  link_design chest_top
}]
foreach line [split $log \n] {
  if {$line ne "" && ![regexp {module (FILLER|TAPCELL)\w* not found\. Creating black box} $line]} {
    error "netlists did not link cleanly: $line"
  }
}

set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name==chest_tile"] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "chest_top holds [llength $tiles] instances of chest_tile, not 8"
}

set log [capture {
  read_spef [dict get $inputs "top parasitics"]
  if {$side eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile [dict get $inputs "tile parasitics"]
    }
  }
}]
if {[string trim $log] ne ""} {
  error "parasitics did not read cleanly:\n[join [lrange [split $log \n] 0 9] \n]"
}
elapsed design

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Leaf pins of the tile behind a port: the pin itself in a view, the
# tile-side pins of the port's net in the flat netlist
proc boundary_pins {tile port direction} {
  if {$::side eq "view"} {
    return [get_pins $tile/$port]
  }
  set net [get_nets -quiet "$tile/$port"]
  if {$net eq ""} {
    error "no net behind port $tile/$port"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# The top's sign-off counts its port budgets from the mean arrival at its
# own flops, with the tiles left out. The tiles' clock is cut while the
# constraints are read, as in flat timing, so both sides count from the
# same mean.
set tile_clock_loads {}
foreach tile $tiles {
  lappend tile_clock_loads {*}[boundary_pins $tile clk input]
}
set ::clock_tree_built 1
set_disable_timing $tile_clock_loads
set log [capture {
  source [dict get $inputs constraints]
}]
unset_disable_timing $tile_clock_loads
foreach line [split $log \n] {
  if {[regexp {Warning|Error} $line]} {
    error "[dict get $inputs constraints] did not read cleanly: $line"
  }
}

# OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1,
# so in shift every gate's SE is held at 0, as flat timing and the views do.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gate_test_pins {}
  foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    lappend gate_test_pins [get_pins [get_full_name $gate]/SE]
  }
  set_case_analysis 0 $gate_test_pins
}
set_propagated_clock [all_clocks]

# Flat timing leaves setup into scan inputs out of the functional mode and
# gives the tiles' memories the 10% derate of their typical-only view. The
# same is done here, so that the flat side reads as flat timing does.
if {$side eq "flat"} {
  if {$mode eq "func"} {
    set scan_flops [get_cells -hierarchical * -filter "ref_name=~SDFH*"]
    set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "lib_pin_name==SI"]
    set latches [get_cells -quiet scan_lockup_*]
    if {[llength $latches]} {
      set_false_path -setup -to [get_pins -of_objects $latches -filter "lib_pin_name==D"]
    }
  }
  set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late  1.10 $memories
}
elapsed constraints

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

# Tile or top holding a pin
proc owner_of {name} {
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $::tiles} {
    return $instance
  }
  return chest_top
}

# Tile ports by direction, and the port behind each leaf pin of the
# boundary. In a view the leaf pin is the port.
set ports(input)  {}
set ports(output) {}
set through_pins  {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $tile/] end]
    set direction [get_property $pin direction]
    if {$port in {clk VDD VSS} || $direction ni {input output}} {
      continue
    }
    lappend ports($direction) $name
    set direction_of($name) $direction
    if {$direction eq "output"} {
      lappend through_pins $pin
    }
    foreach leaf [boundary_pins $tile $port $direction] {
      set port_of([get_full_name $leaf]) $name
    }
  }
}
puts "tile ports: [llength $ports(input)] inputs, [llength $ports(output)] outputs"

# Tile port that a path crosses, outward or inward
proc crossed_port {path_end direction} {
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {[info exists ::port_of($name)] && $::direction_of($::port_of($name)) eq $direction} {
      return $::port_of($name)
    }
  }
  return -
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set channel [open $table_file.tmp w]
puts $channel [join [list meta side $side] \t]
puts $channel [join [list meta corner $corner] \t]
puts $channel [join [list meta mode $mode] \t]
dict for {name path} $inputs {
  if {![string match "library *" $name]} {
    puts $channel [join [list meta $name $path] \t]
  }
}

# Clock at each tile: arrival and slew at the tile side of its clk pin
foreach tile $tiles {
  set pin [lindex [boundary_pins $tile clk input] 0]
  foreach item {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise} {
    set value [get_property $pin $item]
    puts $channel [join [list clock $tile [get_full_name $pin] $item [format %.3f $value]] \t]
  }
}

# Slew at the tile side of each port, the larger of rise and fall
foreach direction {input output} {
  foreach name $ports($direction) {
    lassign [split $name /] tile port
    set largest ""
    foreach leaf [boundary_pins $tile $port $direction] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $leaf $property]
        if {$largest eq "" || $value > $largest} {
          set largest $value
        }
      }
    }
    if {$largest ne ""} {
      puts $channel [join [list slew $name $direction [format %.3f $largest]] \t]
    }
  }
}

# From a tile into the spine: the worst path through any tile output to
# each endpoint. An endpoint inside a tile makes a path from tile to tile.
foreach check $checks {
  set path_delay [dict get {setup max hold min} $check]
  set count 0
  foreach path_end [find_timing_paths -through $through_pins -path_delay $path_delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set start    [get_full_name [get_property $path_end startpoint]]
    set slack    [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "slack '$slack' at $endpoint is no number"
    }
    # A path back into a tile is keyed by the tile input it enters.
    set key $endpoint
    set direction to_spine
    if {[owner_of $endpoint] ne "chest_top"} {
      set key [crossed_port $path_end input]
      set direction tile_to_tile
    }
    puts $channel [join [list row $direction $check $key [format %.3f $slack] $start \
      [crossed_port $path_end output]] \t]
    incr count
  }
  puts "$check to the spine: $count endpoints"
  elapsed "to spine $check"
}

# From the spine into a tile: the worst path through each tile input. In
# a view the input holds the check, and the worst path to it is read at
# once. Pin slack is not read in the flat netlist, because it read hold up
# to 79 ps better than the worst path through the same pin. Each filtered
# search there takes about 0.4 s, so the inputs are searched in groups
# whose fanout endpoints do not meet, and every path of a group then passes
# exactly one of its inputs.
set groups {}
if {$side eq "flat"} {
  set order {}
  foreach name $ports(input) {
    lassign [split $name /] tile port
    set input_leaves($name) [boundary_pins $tile $port input]
    if {[llength $input_leaves($name)]} {
      set ends($name) [lmap pin [get_fanout -from $input_leaves($name) -endpoints_only -flat] {get_full_name $pin}]
      lappend order [list [llength $ends($name)] $name]
    }
  }
  set taken {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $order]] {
    set name [lindex $item 1]
    set index 0
    foreach group $groups {
      set free 1
      foreach end $ends($name) {
        if {[dict exists $taken $index $end]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
      incr index
    }
    if {$index == [llength $groups]} {
      lappend groups {}
    }
    lset groups $index [concat [lindex $groups $index] [list $name]]
    foreach end $ends($name) {
      dict set taken $index $end 1
    }
  }
  puts "tile inputs in [llength $groups] groups of disjoint fanout: [lmap group $groups {llength $group}] inputs"
}

foreach check $checks {
  set path_delay [dict get {setup max hold min} $check]
  array unset worst
  if {$side eq "view"} {
    foreach name $ports(input) {
      foreach path_end [find_timing_paths -to [get_pins $name] -path_delay $path_delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
          set worst($name) [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
      }
    }
  } else {
    foreach group $groups {
      set group_leaves {}
      foreach name $group {
        lappend group_leaves {*}$input_leaves($name)
      }
      foreach path_end [find_timing_paths -through $group_leaves -path_delay $path_delay \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set name [crossed_port $path_end input]
        if {$name ni $group} {
          error "a path to [get_full_name [get_property $path_end endpoint]] passes no input of its group"
        }
        set slack [get_property $path_end slack]
        if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
          set worst($name) [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
      }
    }
  }
  foreach name $ports(input) {
    if {[info exists worst($name)]} {
      lassign $worst($name) slack start
      if {![string is double -strict $slack]} {
        error "slack '$slack' through $name is no number"
      }
      puts $channel [join [list row to_tile $check $name [format %.3f $slack] $start $name] \t]
    }
  }
  elapsed "to tile $check"
}

puts $channel "end"
close $channel
file rename -force $table_file.tmp $table_file

# ----------------------------------------------------------------------------
# Paths in full
# ----------------------------------------------------------------------------

# PATHS_DETAIL names rows as check:key, such as hold:u_tile_3/in_valid, and
# their worst paths are written beside the table with the clock expanded.
if {[info exists ::env(PATHS_DETAIL)] && $::env(PATHS_DETAIL) ne ""} {
  set detail_file [file rootname $table_file].paths.rpt
  file delete $detail_file
  foreach item $::env(PATHS_DETAIL) {
    if {![regexp {^(setup|hold):(.+)$} $item -> check key]} {
      error "PATHS_DETAIL item '$item' is not check:key"
    }
    set path_delay [dict get {setup max hold min} $check]
    set options [list -path_delay $path_delay -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 2]
    set channel [open $detail_file a]
    puts $channel "==== $check $key"
    if {[lsearch -exact $ports(input) $key] >= 0} {
      lassign [split $key /] tile port
      set leaves [boundary_pins $tile $port input]
      lappend options -through $leaves
      foreach leaf $leaves {
        foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall
                          slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
          puts $channel [format "%-40s %-18s %10.3f" [get_full_name $leaf] $property [get_property $leaf $property]]
        }
      }
    } else {
      lappend options -through $through_pins -to [get_pins $key]
    }
    close $channel
    report_checks {*}$options >> $detail_file
  }
  puts "Paths in full: $detail_file"
}
puts "Tile paths, $side side, $mode at $corner: written to $table_file"
