# ============================================================================
# report_synth.tcl : SDC check and slow-corner timing of a netlist
# ============================================================================

set design  $::env(DESIGN)
set mode    $::env(MODE)
set report  $::env(REPORT)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The kit's SIMPLE libraries carry timing groups on output pins, which
# OpenSTA ignores after a warning each.
suppress_msg 1212
foreach lib [concat $::env(SS_LIBS) $::env(SLVT_SS_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when an SDC names something that does not exist, and
# carries on with an empty list. Every warning raised while the SDC is read
# is collected here and stops the script.
set sdc_warnings {}
rename sta::sta_warn sta::sta_warn_unchecked
proc sta::sta_warn {msg_id msg} {
  lappend ::sdc_warnings "$msg_id $msg"
  sta::sta_warn_unchecked $msg_id $msg
}

set sdc_file $::env(SDC_DIR)/${design}_$mode.sdc
read_sdc $sdc_file
if {[llength $sdc_warnings]} {
  error "$sdc_file: [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. test_mode drives only
# the gates' SE pins, so its case analysis is lifted here, with a zero delay
# for the static pin, and the gates pass both edges as they do in silicon.
# A hardened block's own gates are checked at its level. Sign-off reads the
# SDC as written.
if {$mode eq "shift"} {
  set nets [get_nets test_mode]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set gate_pin [expr {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"}]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match *_ASAP7_75t_* $master] && !$gate_pin} {
        error "test_mode reaches [get_full_name $pin] ($master), not only clock gate SE pins"
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "$design, mode $mode, slow corner, ideal clocks, no wires\n"
close $channel

# A hardened block without a timing view leaves the paths through it open,
# so unconstrained endpoints can only be judged once its view is read.
set black_boxes {}
foreach cell [get_cells *] {
  if {![llength [get_lib_cells -quiet */[get_property $cell ref_name]]]} {
    lappend black_boxes [get_full_name $cell]
  }
}

report_clock_properties >> $report
if {[llength $black_boxes]} {
  set setup_clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
                     -loops -generated_clocks >> $report]
} else {
  set setup_clean [check_setup -verbose >> $report]
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_clock_min_period >> $report

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0 macro 0 other 0]
set flops 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } elseif {$name in $::env(MACROS)} {
    dict incr counts macro
  } else {
    dict incr counts other
  }
  if {[string match DFF* $name]} {
    incr flops
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set worst [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set channel [open $report a]
puts $channel "\n========== summary"
puts $channel [format "%-22s %s" "design" $design]
puts $channel [format "%-22s %s" "mode" $mode]
puts $channel [format "%-22s %d" "standard cells" $total]
puts $channel [format "%-22s %d" "flops" $flops]
puts $channel [format "%-22s %d" "macros" [dict get $counts macro]]
puts $channel [format "%-22s %d" "other instances" [dict get $counts other]]
foreach flavour {L R SL} {
  set share [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0}]
  puts $channel [format "%-22s %d (%.1f%%)" "cells ${flavour}VT" [dict get $counts $flavour] $share]
}
puts $channel [format "%-22s %.1f ps" "worst setup slack" [sta::time_sta_ui $worst]]
puts $channel [format "%-22s %.1f ps" "worst hold slack" [sta::time_sta_ui $worst_hold]]
puts $channel [format "%-22s %s" "check_setup" [expr {$setup_clean ? "clean" : "FAILED"}]]
if {[llength $black_boxes]} {
  puts $channel [format "%-22s %s" "not judged" "unconstrained endpoints, [llength $black_boxes] instances have no view"]
}
close $channel

if {!$setup_clean} {
  error "check_setup found unconstrained or unclocked logic, see $report"
}
if {$total == 0 || [dict get $counts SL] > 0.25 * $total} {
  error "SLVT cells are [dict get $counts SL] of $total, over the quarter allowed at each level"
}
