# ============================================================================
# check_top_liberty.tcl : chest_top timing model against the port budgets
# ============================================================================

# One corner a session, because the budgets count from the mean clock
# arrival of that corner and an SDC delay holds for every corner loaded.
set corner      $::env(CHECK_CORNER)
set lib_file    $::env(CHECK_LIB)
set arrivals    $::env(CHECK_ARRIVALS)
set signoff_dir $::env(CHECK_SIGNOFF)
set report_file $::env(CHECK_REPORT)
set problems    {}

file mkdir [file dirname $report_file]
close [open $report_file w]

proc note {line} {
  puts $line
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
}

proc fail {message} {
  note "LIBERTY CHECK FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Interface Datasheet, section 2.2, in ps from the mean arrival of the
# clock at the block's registers. The s_axi_* ports count from that of
# axi_clk, which rises on every other edge of clk.
set budgets {
  pilot_in      in   clk      400  0  {pilot_valid pilot_data[*] pilot_first pilot_last pilot_user[*]}
  pilot_ready   out  clk      400  0  {pilot_ready}
  det_out       out  clk      470  0  {det_valid det_data[*] det_last det_user[*]}
  det_ready     in   clk      470  0  {det_ready}
  axi_in        in   axi_clk 1000  0  {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                                       s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  axi_out       out  axi_clk 1000  0  {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                                       s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}
  rst_n         in   clk      400  0  {rst_n}
  axi_clk_en    in   clk      400  0  {axi_clk_en}
}

# Ports without arcs: the responses are constant OKAY and the two low
# address bits are not read (Interface Datasheet, section 6.1).
set without_arcs {s_axi_bresp[*] s_axi_rresp[*] s_axi_araddr[0] s_axi_araddr[1] s_axi_awaddr[0] s_axi_awaddr[1]}

# Ports left out, with the reason.
set left_out {
  {scan_en test_mode} "held at 0 by case analysis in the func mode"
  {scan_in[*] scan_out[*]} "budgets of the shift mode, on the 8 ns scan clock"
  {VDD VSS} "supplies, which the view gives as plain inputs without arcs"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach file [list $lib_file $arrivals] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Mean arrivals as the view's own session measured them
set mean [dict create]
set channel [open $arrivals]
foreach line [split [read $channel] \n] {
  if {[regexp {mean arrival of (\S+) +([-0-9.]+) ps} $line -> clock value]} {
    dict set mean $clock $value
  }
}
close $channel
foreach clock {clk axi_clk} {
  if {![dict exists $mean $clock]} {
    fail "$arrivals gives no mean arrival of $clock"
  }
}

# Sign-off's worst slack of each port: {check port} -> ps. An input counts
# the endpoints whose worst path starts at it, an output its own check.
set signoff [dict create]
if {$signoff_dir ne ""} {
  set tsv $signoff_dir/sta.tsv
  if {![file isfile $tsv]} {
    fail "$tsv is missing"
  }
  set channel [open $tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role top_port value endpoint startpoint
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$top_port eq "1"} {
      set port $endpoint
    } elseif {[string first / $startpoint] < 0} {
      set port $startpoint
    } else {
      continue
    }
    set value [expr {1000.0 * $value}]
    if {![dict exists $signoff $check $port] || $value < [dict get $signoff $check $port]} {
      dict set signoff $check $port $value
    }
  }
  close $channel
  if {![dict size $signoff]} {
    fail "$tsv holds no port slack"
  }
}

# ----------------------------------------------------------------------------
# Wrapper of one instance
# ----------------------------------------------------------------------------

read_liberty $lib_file
if {[llength [get_lib_cells -quiet */chest_top]] != 1} {
  fail "$lib_file does not hold exactly one cell chest_top"
}

# Port names, directions and bus ranges, from the view
set scalars {}
set buses [dict create]
set directions [dict create]
foreach pin [get_lib_pins */chest_top/*] {
  set name [get_full_name $pin]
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

set wrapper [file rootname $report_file]_wrapper.v
set channel [open $wrapper w]
set names [concat $scalars [dict keys $buses]]
puts $channel "module chest_top_check ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $buses $name]} {
    set indices [dict get $buses $name]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  chest_top u_top ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design chest_top_check

# ----------------------------------------------------------------------------
# Clock and budgets
# ----------------------------------------------------------------------------

# The view's arcs count from its clock pin and hold the block's own tree.
# With an ideal clock OpenSTA takes the pin to stand for the registers and
# moves the capture edge back by the view's clock tree path, which would
# count the tree twice, so the clock is propagated, as at the chip.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Outputs carry the load of the block's own constraints. Their driving
# cell is already in the view's arcs.
set_load 4 [all_outputs]

# The chip sees an input budget of b as b plus the mean arrival after the
# edge at the clock pin, and an output budget as b less it.
set covered {}
set groups {}
foreach {label direction clock max min patterns} $budgets {
  set ports [get_ports -quiet $patterns]
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      lappend problems "$pattern is not a port of the view"
    }
  }
  if {![llength $ports]} {
    continue
  }
  set arrival [dict get $mean $clock]
  if {$direction eq "in"} {
    set_input_delay  -clock clk -max [expr {$max + $arrival}] $ports
    set_input_delay  -clock clk -min [expr {$min + $arrival}] $ports
  } else {
    set_output_delay -clock clk -max [expr {$max - $arrival}] $ports
    set_output_delay -clock clk -min [expr {$min - $arrival}] $ports
  }

  # The view ties the s_axi_* ports to clk, whose every other edge is an
  # edge of axi_clk.
  if {$clock eq "axi_clk"} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set_multicycle_path -setup 2 $side $ports
    set_multicycle_path -hold  1 $side $ports
  }
  lappend groups $label $direction $ports
  lappend covered {*}[lmap port $ports {get_full_name $port}]
}

set arcless [lmap port [get_ports -quiet $without_arcs] {get_full_name $port}]
set skipped {}
foreach {patterns reason} $left_out {
  foreach port [get_ports -quiet $patterns] {
    lappend skipped [get_full_name $port]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk" && $name ni $covered && $name ni $skipped} {
    lappend problems "$name has no budget"
  }
}

# ----------------------------------------------------------------------------
# Slack of each port
# ----------------------------------------------------------------------------

proc worst_slack {port direction delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc figure {value} {
  if {$value eq ""} {
    return [format %9s -]
  }
  return [format %9.1f $value]
}

note "Top timing model against the port budgets, corner $corner"
note ""
note [format "%-10s %s" liberty $lib_file]
note [format "%-10s clk %.1f ps, axi_clk %.1f ps (%s)" arrivals [dict get $mean clk] [dict get $mean axi_clk] $arrivals]
note [format "%-10s %s" sign-off [expr {$signoff_dir eq "" ? "not compared" : "$signoff_dir/sta.tsv"}]]
note ""
note [format "%-20s %-6s %9s %9s %9s" port check liberty sign-off difference]

set summary [dict create]
foreach {label direction ports} $groups {
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {setup hold} delay {max min} {
      set slack [worst_slack $port $direction $delay]
      set reference ""
      if {[dict exists $signoff $check $name]} {
        set reference [dict get $signoff $check $name]
      }
      set difference ""
      if {$slack ne "" && $reference ne ""} {
        set difference [expr {$slack - $reference}]
      }
      note [format "%-20s %-6s %s %s %s" $name $check [figure $slack] [figure $reference] [figure $difference]]

      if {$slack eq ""} {
        if {$name ni $arcless} {
          lappend problems "$name has no $check arc in the view"
        }
        continue
      }
      if {$slack < 0} {
        lappend problems [format "%s misses %s by %.1f ps" $name $check [expr {-$slack}]]
      }

      # Worst of the group, and the largest difference from sign-off
      set key [list $label $check]
      if {![dict exists $summary $key]} {
        dict set summary $key [list $slack $name "" "" 0.0 ""]
      }
      lassign [dict get $summary $key] worst worst_port worst_reference reference_port largest largest_port
      if {$slack < $worst} {
        set worst $slack
        set worst_port $name
      }
      if {$reference ne "" && ($worst_reference eq "" || $reference < $worst_reference)} {
        set worst_reference $reference
        set reference_port $name
      }
      if {$difference ne "" && abs($difference) > abs($largest)} {
        set largest $difference
        set largest_port $name
      }
      dict set summary $key [list $worst $worst_port $worst_reference $reference_port $largest $largest_port]
    }
  }
}

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------

note ""
note "Worst slack of each group in ps, and the largest difference from sign-off"
note [format "%-12s %-6s %9s %-16s %9s %-16s %9s %s" group check liberty port sign-off port difference port]
dict for {key values} $summary {
  lassign $key label check
  lassign $values worst worst_port worst_reference reference_port largest largest_port
  note [format "%-12s %-6s %s %-16s %s %-16s %s %s" $label $check [figure $worst] $worst_port \
    [figure $worst_reference] $reference_port [figure $largest] $largest_port]
}
note ""
note "No arc by design: [join $without_arcs {, }]"
foreach {patterns reason} $left_out {
  note "Not checked: [join $patterns {, }], $reason"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    note "  $problem"
  }
  fail "[llength $problems] problem(s) at $corner"
}
note "LIBERTY CHECK PASS"
