# ============================================================================
# view_load.tcl : output arrivals at the constraints' load
# ============================================================================

# A fresh session, so that each net's reduced parasitics hold the load of
# the constraints from the first timing on. Writes {port rf load late
# early} in ps, underated, in the functional mode.

source [file dirname [info script]]/backend_common.tcl

set corner $::env(VIEW_CORNER)
set block_libs {}
if {$::env(VIEW_BLOCK_LIB) ne ""} {
  set block_libs [dict create $corner $::env(VIEW_BLOCK_LIB)]
}
read_corner_libs [list $corner] $block_libs
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Clock port without its driver, budgets left out, loads recorded
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept [lmap port [lindex $args end] {
    expr {[get_full_name $port] eq "clk" ? [continue] : $port}
  }]
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} {}
}
rename set_load sdc_set_load
set loads {}
proc set_load {value ports} {
  foreach port $ports {
    dict set ::loads [get_full_name $port] $value
  }
  sdc_set_load $value $ports
}
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
foreach command {set_input_delay set_output_delay set_load} {
  rename $command {}
  rename sdc_$command $command
}
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet axi_clk]]} {
  delete_generated_clock [get_clocks axi_clk]
}
unset_timing_derate
set_output_delay 0 -clock [get_clocks clk] [all_outputs]

# Latest and earliest arrival of each output
set channel [open $::env(VIEW_LOADS) w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $loads $name]} {
    error "view_load: the constraints set no load on $name"
  }
  foreach rf {rise fall} {
    set times {}
    foreach side {max min} {
      set ends [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        lappend times [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      } else {
        lappend times -
      }
    }
    puts $channel [join [list $name $rf [dict get $loads $name] {*}$times] \t]
  }
}
puts $channel end
close $channel
