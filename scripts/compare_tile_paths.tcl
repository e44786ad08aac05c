# ============================================================================
# compare_tile_paths.tcl : tile and spine slacks of two sessions
# ============================================================================

# tclsh scripts/compare_tile_paths.tcl FIRST.tsv SECOND.tsv
# Each row of the two tables is matched by direction, check and key, and
# the difference is the first slack less the second.

if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/compare_tile_paths.tcl FIRST.tsv SECOND.tsv"
  exit 2
}
set problems {}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# {meta {name value} rows {direction,check {key {slack start port}}}}, or a
# list of problems in place of the rows
proc read_table {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    return [dict create problems [list "$file: missing or empty"]]
  }
  set meta {}
  set rows {}
  set problems {}
  set finished 0
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    if {$finished} {
      lappend problems "$file:$number: line after the end line"
      break
    }
    set fields [split $line \t]
    switch -exact -- [lindex $fields 0] {
      meta {
        dict set meta [lindex $fields 1] [lindex $fields 2]
      }
      clock {
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
          lappend problems "$file:$number: cannot parse '$line'"
        }
      }
      slew {
        if {[llength $fields] != 4 || [lindex $fields 2] ni {input output}
            || ![string is double -strict [lindex $fields 3]]} {
          lappend problems "$file:$number: cannot parse '$line'"
        }
      }
      row {
        lassign $fields kind direction check key slack start port
        if {[llength $fields] != 7 || $direction ni {to_spine to_tile tile_to_tile}
            || $check ni {setup hold} || ![string is double -strict $slack]} {
          lappend problems "$file:$number: cannot parse '$line'"
        } elseif {[dict exists $rows $direction,$check $key]} {
          lappend problems "$file:$number: $direction $check $key given twice"
        } else {
          dict set rows $direction,$check $key [list $slack $start $port]
        }
      }
      end {
        set finished 1
      }
      default {
        lappend problems "$file:$number: cannot parse '$line'"
      }
    }
  }
  close $channel
  if {!$finished} {
    lappend problems "$file: no end line"
  }
  if {![dict size $rows]} {
    lappend problems "$file: no rows"
  }
  return [dict create meta $meta rows $rows problems $problems]
}

lassign $argv first_file second_file
set first  [read_table $first_file]
set second [read_table $second_file]
foreach table [list $first $second] {
  lappend problems {*}[dict get $table problems]
}
proc refuse {problems} {
  foreach problem $problems {
    puts "problem: $problem"
  }
  set count [llength $problems]
  puts "TILE PATHS FAIL: $count [expr {$count == 1 ? "problem" : "problems"}] in the tables"
  exit 1
}

if {[llength $problems]} {
  refuse $problems
}

# Both sessions must time the same corner and mode.
set first_meta  [dict get $first meta]
set second_meta [dict get $second meta]
foreach name {side corner mode} {
  foreach meta [list $first_meta $second_meta] file [list $first_file $second_file] {
    if {![dict exists $meta $name]} {
      lappend problems "$file: no $name"
    }
  }
}
if {![llength $problems]} {
  foreach name {corner mode} {
    if {[dict get $first_meta $name] ne [dict get $second_meta $name]} {
      lappend problems "the tables time $name [dict get $first_meta $name] and [dict get $second_meta $name]"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {![llength $problems]} {
  foreach meta [list $first_meta $second_meta] title {First Second} {
    set tile [expr {[dict exists $meta {tile view}] ? [dict get $meta {tile view}] : [dict get $meta {tile netlist}]}]
    puts [format "%-7s %s, top %s, tile %s" $title: [dict get $meta side] [dict get $meta {top netlist}] $tile]
  }
  puts "Corner [dict get $first_meta corner], mode [dict get $first_meta mode]. Slack in ps, difference first less second."
  puts ""
  puts [format "%-13s %-5s  %6s %6s %6s  %7s %7s %7s  %6s" direction check compared first second mean least most "over 5"]
  puts [string repeat - 82]

  set details {}
  foreach group [lsort -unique [concat [dict keys [dict get $first rows]] [dict keys [dict get $second rows]]]] {
    lassign [split $group ,] direction check
    set first_rows  [expr {[dict exists $first rows $group]  ? [dict get $first rows $group]  : {}}]
    set second_rows [expr {[dict exists $second rows $group] ? [dict get $second rows $group] : {}}]
    set matched {}
    set first_only {}
    dict for {key values} $first_rows {
      if {[dict exists $second_rows $key]} {
        set first_slack  [lindex $values 0]
        set second_slack [lindex [dict get $second_rows $key] 0]
        lappend matched [list $key $first_slack $second_slack [expr {$first_slack - $second_slack}] \
          [lindex $values 2] [lindex [dict get $second_rows $key] 2]]
      } else {
        lappend first_only $key
      }
    }
    set second_only [lmap key [dict keys $second_rows] {
      expr {[dict exists $first_rows $key] ? [continue] : $key}
    }]

    set count [llength $matched]
    if {$count} {
      set differences [lmap item $matched {lindex $item 3}]
      set mean  [expr {[tcl::mathop::+ {*}$differences] / double($count)}]
      set least [tcl::mathfunc::min {*}$differences]
      set most  [tcl::mathfunc::max {*}$differences]
      set over  [llength [lmap value $differences {expr {abs($value) > 5.0 ? 1 : [continue]}}]]
      puts [format "%-13s %-5s  %6d %6d %6d  %7.1f %7.1f %7.1f  %6d" $direction $check $count \
        [llength $first_only] [llength $second_only] $mean $least $most $over]
    } else {
      puts [format "%-13s %-5s  %6d %6d %6d  %7s %7s %7s  %6s" $direction $check 0 \
        [llength $first_only] [llength $second_only] - - - -]
    }
    dict set details $group [list $matched $first_only $second_only]
  }

  # Largest differences, lowest slacks and unmatched keys of each group
  dict for {group detail} $details {
    lassign $detail matched first_only second_only
    lassign [split $group ,] direction check
    puts ""
    puts "$direction $check"
    if {[llength $matched]} {
      puts [format "  %-44s %9s %9s %7s  %s" "largest differences" first second diff "tile port (first, second)"]
      foreach item [lrange [lsort -real -decreasing -command {apply {{a b} {
            expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3])}}}} $matched] 0 4] {
        lassign $item key first_slack second_slack difference first_port second_port
        puts [format "  %-44s %9.1f %9.1f %7.1f  %s, %s" $key $first_slack $second_slack $difference $first_port $second_port]
      }
      puts [format "  %-44s %9s %9s %7s" "lowest slack (second)" first second diff]
      foreach item [lrange [lsort -real -index 2 $matched] 0 4] {
        lassign $item key first_slack second_slack difference
        puts [format "  %-44s %9.1f %9.1f %7.1f" $key $first_slack $second_slack $difference]
      }
    }
    foreach keys [list $first_only $second_only] which {first second} {
      if {[llength $keys]} {
        puts "  only in the $which table: [llength $keys], such as [join [lrange [lsort -dictionary $keys] 0 3] {, }]"
      }
    }
  }
}

if {[llength $problems]} {
  refuse $problems
}
puts ""
puts "TILE PATHS COMPARED"
