source [file join [file dirname [info script]] verdict.tcl]
set report_path [lindex $argv 0]
set corners {slow typical fast}
set paths [lrange $argv 1 end]
if {[llength $paths] != [llength $corners]} {
  puts stderr "corners: give the report and one Liberty view for each of $corners"
  exit 1
}

# TIMING GROUPS
# Each group gives the first entry of its tables, at the smallest slew and
# load. Early times stand in the groups with an sdf_cond.
proc read_groups {path} {
  set source [open $path]
  set groups {}
  set pin ""
  set depth 0
  set group_depth -1
  set table 0
  foreach line [split [read $source] \n] {
    set text [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $text -> name]} {
      set pin $name
    } elseif {[regexp {^timing\s*\(\s*\)} $text]} {
      set group [dict create pin $pin related "" type "" early 0 values {}]
      set group_depth $depth
    } elseif {$group_depth >= 0} {
      if {[regexp {^related_pin\s*:\s*"([^"]+)"} $text -> related]} {
        dict set group related $related
      } elseif {[regexp {^timing_type\s*:\s*(\w+)} $text -> type]} {
        dict set group type $type
      } elseif {[regexp {^sdf_cond\s*:} $text]} {
        dict set group early 1
      } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $text]} {
        set table 1
      } elseif {$table && [regexp {^values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> value]} {
        dict lappend group values $value
        set table 0
      }
    }
    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {$group_depth >= 0 && $depth <= $group_depth} {
      lappend groups $group
      set group_depth -1
      set table 0
    }
  }
  close $source
  if {$depth != 0} {
    error "corners: unbalanced braces in $path"
  }
  return $groups
}

# FIGURES BY CORNER
# Clock to output, late the largest and early the smallest, the clock
# insertion of each clock pin, and the largest setup and hold.
set figures [dict create]
foreach corner $corners path $paths {
  set late {}
  set early {}
  set setup {}
  set hold {}
  foreach group [read_groups $path] {
    set values [dict get $group values]
    if {[llength $values] == 0} {
      continue
    }
    switch [dict get $group type] {
      rising_edge {
        if {[dict get $group early]} {
          lappend early [tcl::mathfunc::min {*}$values]
        } else {
          lappend late [tcl::mathfunc::max {*}$values]
        }
      }
      max_clock_tree_path {
        dict set figures $corner insertion_[dict get $group pin] [tcl::mathfunc::max {*}$values]
      }
      setup_rising {
        lappend setup [tcl::mathfunc::max {*}$values]
      }
      hold_rising {
        lappend hold [tcl::mathfunc::max {*}$values]
      }
    }
  }
  foreach {name list} [list late $late early $early setup $setup hold $hold] {
    if {[llength $list] == 0} {
      puts stderr "corners: $path has no $name arcs"
      exit 1
    }
  }
  dict set figures $corner clock_to_output_late [tcl::mathfunc::max {*}$late]
  dict set figures $corner clock_to_output_early [tcl::mathfunc::min {*}$early]
  dict set figures $corner setup [tcl::mathfunc::max {*}$setup]
  dict set figures $corner hold [tcl::mathfunc::max {*}$hold]
  dict set figures $corner arcs [llength $late]
}

# ORDER
# Delays fall from the slow corner to the fast one. A view written with
# another corner loaded keeps that corner's clock to output.
set report [open $report_path.tmp w]
puts $report [format "%-26s %10s %10s %10s" figure {*}$corners]
set faults {}
foreach name [dict keys [dict get $figures slow]] {
  set row {}
  foreach corner $corners {
    if {![dict exists $figures $corner $name]} {
      lappend faults "$name is missing at $corner"
      lappend row -
    } else {
      lappend row [dict get $figures $corner $name]
    }
  }
  puts $report [format "%-26s %10s %10s %10s" $name {*}$row]
  if {[string match clock_to_output* $name] || [string match insertion* $name]} {
    lassign $row slow typical fast
    if {"-" ni $row && !($slow > $typical && $typical > $fast)} {
      lappend faults "$name does not fall from slow to fast: $row"
    }
  }
}
close_report $report $report_path $faults
