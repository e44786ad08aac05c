# ============================================================================
# view_drive.tcl : driver delay at each input pin of a view
# ============================================================================

# The data inputs' check arcs are first measured with the constraints'
# driving cell in front of each port, and a reader adds its own. This
# session reads the view as a reader does, with the constraints' BUFx4 on
# every data input and the constraints' derate, and writes the delay from
# the input delay to the view's pin: {port rf late early} in ps.

set corner   $::env(VIEW_CORNER)
set lib_file $::env(VIEW_LIB)
set out_file $::env(VIEW_DRIVE)

read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_file
set cell [lindex [get_lib_cells */*] end]
set cell_name [get_name $cell]

# Wrapper of one instance
set scalars {}
set buses [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    lappend scalars $name
    dict set directions $name $direction
  }
}
set names [concat $scalars [dict keys $buses]]
set wrapper $out_file.v
set channel [open $wrapper w]
puts $channel "module view_drive ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $cell_name u_view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_drive

# Reader's boundary
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_input_delay 0 -clock clk $inputs

# Delay to the pin
set channel [open $out_file w]
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set times {}
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend times -
        continue
      }
      set time ""
      foreach point [get_property [lindex $ends 0] points] {
        if {[get_full_name [get_property $point pin]] eq "u_view/$name"} {
          set time [get_property $point arrival]
        }
      }
      if {$time eq ""} {
        error "view_drive: no point at u_view/$name on the path from $name"
      }
      lappend times $time
    }
    puts $channel [join [list $name $rf {*}$times] \t]
  }
}
puts $channel end
close $channel
