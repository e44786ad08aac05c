#!/usr/bin/env tclsh
# ============================================================================
# check_slvt.tcl : SLVT share of a mapped netlist
# ============================================================================

set limit_percent 25.0
set excluded      {fakeram_256x64 fakeregfile_128x64 chest_tile}
set physical      {TAPCELL* FILLER* DECAP*}
set keywords      {module endmodule input output inout wire reg assign supply0 supply1 tri}

proc fail {message} {
  puts "SLVT FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set netlist build/chest_tile/1_synth.v
set rest    $argv
while {[llength $rest] > 0} {
  set rest [lassign $rest word]
  switch -- $word {
    -exclude { set rest [lassign $rest excluded] }
    default  { set netlist $word }
  }
}

if {[catch {open $netlist r} channel]} {
  fail "cannot read $netlist"
}

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

foreach flavour {L R SL SRAM} {
  set count($flavour) 0
}
set modules      0
set skipped      0
set unknown_type {}

while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type name]} {
    continue
  }
  if {$type eq "module"} {
    incr modules
    continue
  }
  if {$type in $keywords} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $type -> flavour]} {
    set is_physical 0
    foreach pattern $physical {
      if {[string match $pattern $type]} {
        set is_physical 1
      }
    }
    if {$is_physical} {
      incr skipped
    } else {
      incr count($flavour)
    }
  } elseif {$type in $excluded} {
    incr skipped
  } elseif {$type ni $unknown_type} {
    lappend unknown_type $type
  }
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A hierarchical netlist would need each module weighted by its instances
if {$modules != 1} {
  fail "$netlist holds $modules modules, a flat netlist is expected"
}
if {[llength $unknown_type] > 0} {
  fail "cells of no known flavour: [lrange $unknown_type 0 9]"
}

set total 0
foreach flavour {L R SL SRAM} {
  incr total $count($flavour)
}
if {$total == 0} {
  fail "no standard cells found in $netlist"
}

puts "netlist  $netlist"
puts [format "%-8s %8s %8s" flavour cells percent]
foreach flavour {L R SL SRAM} {
  puts [format "%-8s %8d %8.2f" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d" excluded $skipped]

set slvt_percent [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_percent %.2f" $slvt_percent]
if {$slvt_percent > $limit_percent} {
  fail [format "%.2f%% SLVT cells, limit %.0f%%" $slvt_percent $limit_percent]
}
puts [format "SLVT PASS: %.2f%% SLVT cells, limit %.0f%%" $slvt_percent $limit_percent]
