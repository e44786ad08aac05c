# ============================================================================
# check_top_lef.tcl : chest_top abstract read back, pin edges and supplies
# ============================================================================

# Run with openroad from the project's root, CHECK_LEF naming the abstract.
# The abstract is read as the chip reads it, beside the kit's technology
# alone.
set lef_file $::env(CHECK_LEF)
set problems {}

proc fail {message} {
  puts "LEF CHECK FAIL: $message"
  exit 1
}

if {![file isfile $lef_file] || [file size $lef_file] == 0} {
  fail "$lef_file is missing or empty"
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef_file} message]} {
  fail "read_lef stopped: $message"
}

set master [[ord::get_db] findMaster chest_top]
if {$master eq "NULL"} {
  fail "$lef_file holds no macro chest_top"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Every signal pin lies on the south edge, on M5 or M7.
set signal_pins 0
set layer_counts [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      dict incr layer_counts $layer
      if {[$box yMin] != 0} {
        lappend problems [format "%s has a shape at y = %.3f um, off the south edge" $name [expr {[$box yMin] / double($units)}]]
      }
      if {$layer ni {M5 M7}} {
        lappend problems "$name has a shape on $layer"
      }
    }
  }
  if {$shapes == 0} {
    lappend problems "$name has no shape"
  }
}
if {$signal_pins == 0} {
  lappend problems "no signal pin"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# One port holds a supply's M9 straps, and each further port one bump site.
set supplies {}
foreach net_name {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    lappend problems "no pin $net_name"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    lappend problems "$net_name is [$mterm getSigType], not $type"
  }
  set ports [$mterm getMPins]
  set straps 0
  foreach mpin $ports {
    set straps [expr {max($straps, [llength [$mpin getGeometry]])}]
  }
  set sites [expr {[llength $ports] - 1}]
  foreach mpin $ports {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        lappend problems "$net_name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$straps == 0 || $sites == 0} {
    lappend problems "$net_name has $straps straps and $sites bump sites"
  }
  lappend supplies "$net_name $straps straps and $sites bump sites"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Macro chest_top %.3f x %.3f um, %d signal pins, shapes %s" $width $height $signal_pins \
  [join [lmap {layer count} $layer_counts {string cat "$layer $count"}] ", "]]
puts "Supplies: [join $supplies {, }]"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  fail "[llength $problems] problem(s) in $lef_file"
}
puts "LEF CHECK PASS"
