# ============================================================================
# 6_finish.tcl : chest_top filler, supplies and final database
# ============================================================================

source [file dirname [info script]]/../backend_common.tcl

set build_dir $::env(TOP_BUILD)
read_db $build_dir/5_balance.odb

# ----------------------------------------------------------------------------
# Old scan output drivers
# ----------------------------------------------------------------------------

# Stitching moves each scan output port onto its chain's last net. The tie
# cell and buffer that drove the port before keep a net of the port's name
# without a load, which the netlist would write out as a second driver of
# the port, so they are taken away with their wires.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match scan_out* [$net getName]]} {
    continue
  }
  while {$net ne "NULL" && [unloaded $net]} {
    set next "NULL"
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "Old scan output drivers: $removed cells removed"

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The clock stage names each trunk and row buffer's output net after the
# buffer, and Verilog readers refuse a wire and a cell of one name, so such
# nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_clock
    incr renamed
  }
}
puts "Net names: $renamed nets renamed"

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain filler only, because decap cells placed after routing can break
# spacing to the wires above them. Each flavour has its own, so that a gap
# takes the implant of the cells beside it.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
check_rows_filled

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
