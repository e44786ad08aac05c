#!/usr/bin/env tclsh
# ============================================================================
# scan_netlist.tcl : scan flop count and cell models for a netlist
# ============================================================================

set own_models {ICGx1_ASAP7_75t_R fakeram_256x64 fakeregfile_128x64}
set physical   {TAPCELL_* FILLER_* FILLERxp5_* DECAP*}
set keywords   {module endmodule input output inout wire reg assign supply0 supply1 tri}

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

set top       ""
set out_dir   ""
set libraries {}
set netlists  {}
set rest      $argv
while {[llength $rest] > 0} {
  set rest [lassign $rest word]
  switch -- $word {
    -top     { set rest [lassign $rest top] }
    -out     { set rest [lassign $rest out_dir] }
    -liberty { set rest [lassign $rest libraries] }
    default  { lappend netlists $word }
  }
}

if {$top eq "" || $out_dir eq "" || [llength $netlists] == 0} {
  fail "usage: scan_netlist.tcl -top MODULE -out DIR -liberty FILES NETLIST..."
}
if {[llength $libraries] == 0} {
  fail "no Liberty files given"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
}

# ----------------------------------------------------------------------------
# Instances per module
# ----------------------------------------------------------------------------

set modules {}
foreach netlist $netlists {
  if {[catch {open $netlist r} channel]} {
    fail "cannot read $netlist"
  }
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name]} {
      if {$name in $modules} {
        fail "module $name is defined twice"
      }
      set module $name
      lappend modules $module
      continue
    }
    if {![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type instance]} {
      continue
    }
    if {$type in $keywords} {
      continue
    }
    if {$module eq ""} {
      fail "instance $instance in $netlist lies outside a module"
    }
    incr instances($module,$type)
    if {![info exists masters($module)] || $type ni $masters($module)} {
      lappend masters($module) $type
    }
  }
  close $channel
}

if {$top ni $modules} {
  fail "module $top is not defined in $netlists"
}

# ----------------------------------------------------------------------------
# Cells below the top
# ----------------------------------------------------------------------------

# A tile's cells count once for every instance of the tile
proc count_cells {module weight} {
  global masters instances modules cell_count
  if {![info exists masters($module)]} {
    return
  }
  foreach type $masters($module) {
    set number [expr {$weight * $instances($module,$type)}]
    if {$type in $modules} {
      count_cells $type $number
    } else {
      incr cell_count($type) $number
    }
  }
}
count_cells $top 1

# Sequential cells
set scan_flops     0
set lockup_latches 0
set plain_flops    0
foreach type [array names cell_count] {
  if {[string match SDFH* $type]} {
    incr scan_flops $cell_count($type)
  } elseif {[string match DLL* $type]} {
    incr lockup_latches $cell_count($type)
  } elseif {[string match DFF* $type]} {
    incr plain_flops $cell_count($type)
  }
}

# Summary
puts [format "%-24s %s" top $top]
foreach module $modules {
  if {$module ne $top && [info exists instances($top,$module)]} {
    puts [format "%-24s %d" "$module instances" $instances($top,$module)]
  }
}
puts [format "%-24s %d" "scan flops" $scan_flops]
puts [format "%-24s %d" "lockup latches" $lockup_latches]
puts [format "%-24s %d" "flops without scan" $plain_flops]

if {$scan_flops == 0} {
  fail "no SDFH cell below $top"
}
if {$plain_flops > 0} {
  fail "$plain_flops flops below $top have no scan input"
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Liberty cells and physical stubs
set from_liberty {}
set stubs        {}
foreach type [lsort [array names cell_count]] {
  if {$type in $own_models} {
    continue
  }
  set is_physical 0
  foreach pattern $physical {
    if {[string match $pattern $type]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    lappend stubs $type
  } else {
    lappend from_liberty $type
  }
}

file mkdir $out_dir

# Yosys script
set script [open [file join $out_dir cells.ys] w]
foreach library $libraries {
  puts $script "read_liberty -ignore_miss_func $library"
}
foreach type $from_liberty {
  puts $script "select -assert-any =$type"
}
puts $script "select [lmap type $from_liberty {string cat = $type}]"
puts $script "write_verilog -noattr -selected [file join $out_dir cells.v]"
close $script

# Taps and fillers have no pins and no Liberty cell
set stub_file [open [file join $out_dir physical.v] w]
foreach type $stubs {
  puts $stub_file "module $type;\nendmodule\n"
}
close $stub_file

# Scan flop count
set count_file [open [file join $out_dir scan_flops] w]
puts $count_file $scan_flops
close $count_file
