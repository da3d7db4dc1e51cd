source [file join [file dirname [info script]] verdict.tcl]
set report_path [lindex $argv 0]
set pairs [lrange $argv 1 end]
if {[llength $pairs] == 0 || [llength $pairs] % 2} {
  puts stderr "sdc compare: give the report and pairs of times, the project's constraints and the written ones, a corner each"
  exit 1
}

# Both constraints must time every endpoint alike, to within this many ps.
set tolerance 1.0

# TIMES FILES
proc read_times {path} {
  set source [open $path]
  set times [dict create session {} worst {} ends {} checks {} spare {} used {} faults {}]
  foreach line [split [read $source] \n] {
    switch -- [lindex $line 0] {
      session {
        dict set times session [lrange $line 1 3]
      }
      worst {
        dict set times worst [lindex $line 1] [lindex $line 2]
      }
      end {
        lassign $line - check slack pin
        if {![string is double -strict $slack]} {
          error "sdc compare: unreadable slack in $path: $line"
        }
        if {[dict exists $times ends $check $pin]} {
          set slack [expr {min($slack, [dict get $times ends $check $pin])}]
        }
        dict set times ends $check $pin $slack
      }
      check {
        dict lappend times checks [lrange $line 1 end]
      }
      spare {
        if {[dict get $times spare] ne "" || ![string is integer -strict [lindex $line 1]] || [llength $line] != 2} {
          error "sdc compare: unreadable or second count of spare pins in $path: $line"
        }
        dict set times spare [lindex $line 1]
      }
      used {
        if {[dict get $times used] ne "" || ![string is integer -strict [lindex $line 1]] || [llength $line] != 2} {
          error "sdc compare: unreadable or second count of used spare cells in $path: $line"
        }
        dict set times used [lindex $line 1]
      }
      fault {
        dict lappend times faults [lrange $line 1 end]
      }
      "" {}
      default {
        error "sdc compare: unreadable line in $path: $line"
      }
    }
  }
  close $source
  foreach check {setup hold} {
    if {![dict exists $times worst $check] || ![dict exists $times ends $check]} {
      error "sdc compare: $path has no $check times"
    }
  }
  if {[llength [dict get $times session]] != 3} {
    error "sdc compare: $path names no session"
  }
  if {[dict get $times spare] eq ""} {
    error "sdc compare: $path gives no count of spare pins left out of its setup checks"
  }
  return $times
}

# COMPARISON
set rows {}
set used_rows {}
set faults {}
foreach {project_path handoff_path} $pairs {
  set project [read_times $project_path]
  set handoff [read_times $handoff_path]
  lassign [dict get $project session] level role corner
  lassign [dict get $handoff session] handoff_level handoff_role handoff_corner
  if {$role ne "project" || $handoff_role ne "handoff" || $level ne $handoff_level || $corner ne $handoff_corner} {
    lappend faults "$project_path and $handoff_path are no pair of one corner"
    continue
  }
  foreach check {setup hold} {
    set want [dict get $project worst $check]
    set have [dict get $handoff worst $check]
    set difference [expr {$have - $want}]
    set ends [dict get $project ends $check]
    set handoff_ends [dict get $handoff ends $check]
    set missing 0
    set apart 0
    set widest 0.0
    dict for {pin slack} $ends {
      if {![dict exists $handoff_ends $pin]} {
        incr missing
        continue
      }
      set gap [expr {abs([dict get $handoff_ends $pin] - $slack)}]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $tolerance} {
        incr apart
      }
    }
    set added 0
    foreach pin [dict keys $handoff_ends] {
      if {![dict exists $ends $pin]} {
        incr added
      }
    }
    lappend rows [format "%-10s %-6s %-6s %10.3f %10.3f %8.3f %8d %8.3f %6d %6d %6d %6d" $level $corner $check \
      $want $have $difference [dict size $ends] $widest $apart $missing $added [dict get $handoff spare]]
    if {abs($difference) > $tolerance} {
      lappend faults "$level $corner worst $check [format %.3f $have] ps against [format %.3f $want] ps"
    }
    if {$apart || $missing || $added} {
      lappend faults "$level $corner $check: $apart endpoints more than $tolerance ps apart, $missing untimed, $added timed only by the written file"
    }
  }
  # Spare cells' pins are left out of both setup checks, and alike. Used
  # spares are counted alike too, where a list names them.
  if {[dict get $project spare] != [dict get $handoff spare]} {
    lappend faults "$level $corner spare pins left out: [dict get $handoff spare] on the written file, [dict get $project spare] on the project's constraints"
  }
  if {[dict get $project used] ne [dict get $handoff used]} {
    lappend faults "$level $corner used spare cells: '[dict get $handoff used]' on the written file, '[dict get $project used]' on the project's constraints"
  } elseif {[dict get $project used] ne ""} {
    lappend used_rows "$level $corner [dict get $project used]"
  }
  foreach finding [lsort -unique [concat [dict get $project faults] [dict get $handoff faults]]] {
    lappend faults "$level $corner spare cell: $finding"
  }
  foreach finding [dict get $handoff checks] {
    lappend faults "$level $corner check_setup on the written file: $finding"
  }
  foreach finding [dict get $project checks] {
    lappend faults "$level $corner check_setup on the project's constraints: $finding"
  }
}

set report [open $report_path.tmp w]
puts $report "Written constraints against the project's, slack in ps"
puts $report [format "%-10s %-6s %-6s %10s %10s %8s %8s %8s %6s %6s %6s %6s" level corner check project written change \
  endpoints widest apart untimed added spares]
puts $report [join $rows \n]
if {[llength $used_rows] > 0} {
  puts $report "Used spare cells, the same under both: [join $used_rows {, }]"
}
close_report $report $report_path $faults
