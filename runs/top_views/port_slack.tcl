# ============================================================================
# port_slack.tcl : worst slack of chosen top ports, with and without derate
# ============================================================================

# Study of the run record Top Hand-off Views. Run with openroad from the
# project's root, with the flow's settings exported, CORNER set to SS or FF
# and CLOCK_DRIVER to 1 (constraints as written) or 0 (no driving cell on
# the clock port, as the timing views are written). The final database is
# timed with its own SPEF and the func constraints, once with their 5%
# derate and once without.
source flow/backend_common.tcl

set corner $::env(CORNER)
set role   [dict get {SS slow FF fast} $corner]
read_corner_libs [list $corner] [dict create $corner $::env(TILE_BUILD)/views/chest_tile_$role.lib]
read_db $::env(TOP_BUILD)/6_final.odb
read_spef $::env(TOP_BUILD)/6_final.spef

if {!$::env(CLOCK_DRIVER)} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set kept [lmap port [lindex $args end] {
      expr {[get_full_name $port] eq "clk" ? [continue] : $port}
    }]
    if {[llength $kept]} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
  }
}
set ::clock_tree_built 1
read_constraints constraints/chest_top_func.sdc
set_propagated_clock [all_clocks]

set inputs  {pilot_valid pilot_first pilot_last pilot_user[12] pilot_data[167] det_ready rst_n axi_clk_en
             s_axi_aresetn s_axi_awvalid s_axi_wdata[6] s_axi_wstrb[2]}
set outputs {pilot_ready det_valid det_data[63] det_user[28] s_axi_rdata[0] s_axi_rdata[22] s_axi_wready}

proc worst {side port delay} {
  set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set rows {}
foreach derate {on off} {
  if {$derate eq "off"} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
  }
  foreach port [concat $inputs $outputs] {
    set side [expr {$port in $inputs ? "-from" : "-to"}]
    dict set rows $port setup $derate [worst $side $port max]
    dict set rows $port hold  $derate [worst $side $port min]
  }
}

puts [format "%-16s %-6s %10s %10s   corner %s, clock driver %s" port check derate "no derate" $corner $::env(CLOCK_DRIVER)]
dict for {port checks} $rows {
  dict for {check values} $checks {
    puts [format "%-16s %-6s %10s %10s" $port $check [dict get $values on] [dict get $values off]]
  }
}
