set level $::env(SPARES_BLOCK)
source [file join [file dirname [info script]] .. $level setup.tcl]
source [file join $flow_dir steps parasitics.tcl]
source [file join $flow_dir lib spares.tcl]
source [file join $flow_dir lib spares_used.tcl]
set_thread_count 4

# DATABASE
# The finished layout, or one named by SPARES_DB, held to the places that
# the place stage wrote.
set database [file join $build_dir finish.odb]
if {[info exists ::env(SPARES_DB)]} {
  set database $::env(SPARES_DB)
}
proc stage_open {stage} {
  read_db $::database
}
open_stage finish
set spef [file rootname $database].spef
read_corner_parasitics $spef
read_constraints $::env(SDC)
read_corner_parasitics $spef
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set reach_limit 20.0
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "SPARES fault: $text"
}

# USED SPARES
# A spare that a metal-only change used keeps its place, and its pins must
# be on the nets that the change's list gives them.
if {[catch {spares_used_read} used]} {
  fault $used
  set used [dict create]
}
set used_nets [dict create]

# PLACES OF THE PLACE STAGE
set listed [dict create]
set places [open [file join $build_dir spares.place.tsv]]
foreach line [split [string trim [read $places]] \n] {
  lassign [split $line \t] name master x y orient
  dict set listed $name [list $master $x $y $orient]
}
close $places
if {[dict size $listed] == 0} {
  fault "the place stage listed no spare cells"
}

# CELLS
set expected [dict create]
foreach row $spare_rows {
  foreach {cell kind} $row {
    dict set expected $cell ${kind}$spare_master_suffix
  }
}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} {
    continue
  }
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)$} $name -> group cell] || ![dict exists $expected $cell]} {
    fault "$name is not a cell of a spare group"
    continue
  }
  dict set groups $group $cell $inst
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $listed $name]} {
    fault "$name was not placed by the place stage"
    continue
  }
  lassign [dict get $listed $name] listed_master listed_x listed_y listed_orient
  if {$master ne $listed_master || $master ne [dict get $expected $cell]} {
    fault "$name is $master, placed as $listed_master"
  }
  if {$x != $listed_x || $y != $listed_y || [$inst getOrient] ne $listed_orient} {
    fault [format "%s moved from %.3f, %.3f to %.3f, %.3f" $name [dbu $listed_x] [dbu $listed_y] [dbu $x] [dbu $y]]
  }
  if {![$inst isFixed]} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
}
dict for {name place} $listed {
  if {[$block findInst $name] eq "NULL"} {
    fault "$name is missing"
  }
}

# CONNECTIONS
# Every input and the tie cell's output on the group's tie net, which
# reaches nothing else, and every other output open. A listed cell is held
# to its rows instead.
dict for {group cells} $groups {
  foreach cell [dict keys $expected] {
    if {![dict exists $cells $cell]} {
      fault "group $group has no $cell"
    }
  }
  set tie_name spare_g${group}_tie
  dict for {cell inst} $cells {
    if {[dict exists $used [$inst getName]]} {
      set nets [dict create]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
      }
      lassign [spare_judge $used [$inst getName] [[$inst getMaster] getName] $nets] kind text
      if {$kind eq "used"} {
        dict set used_nets [$inst getName] $nets
      } else {
        fault $text
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT" || $cell eq "tielo"} {
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          fault "$pin is not on $tie_name"
        }
      } elseif {$net ne "NULL"} {
        fault "$pin drives [$net getName]"
      }
    }
  }
  set tie_net [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    fault "$tie_name is missing"
    continue
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    fault "$tie_name reaches a port"
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match spare_g${group}_* [[$iterm getInst] getName]]} {
      fault "$tie_name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL" || ![string match spare_g* $name]} {
    fault "$name is listed as used and is no spare cell of the layout"
  }
}

# GROUP CENTRES
set centres [dict create]
dict for {group cells} $groups {
  set boxes [lmap inst [dict values $cells] {$inst getBBox}]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $group [list [dbu [expr {($x1 + $x2) / 2.0}]] [dbu [expr {($y1 + $y2) / 2.0}]]]
}

# REACH AND SLACK
# A register's slack is the worst setup slack through any of its pins at
# the slow corner, in the functional mode. A used spare flop is a register.
set registers 0
set farthest 0.0
set farthest_name ""
set group_registers [dict create]
set group_slack [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[string match spare_g* $name] && ![dict exists $used_nets $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [dbu [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [dbu [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set slack ""
  foreach pin [get_pins -of_objects $cell] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && [string is double $pin_slack] && abs($pin_slack) < 1e6} {
      set slack [expr {$slack eq "" ? $pin_slack : min($slack, $pin_slack)}]
    }
  }
  set nearest ""
  dict for {group centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
    if {$distance <= $reach_limit} {
      dict incr group_registers $group
      if {$slack ne "" && (![dict exists $group_slack $group] || $slack < [dict get $group_slack $group])} {
        dict set group_slack $group $slack
      }
    }
  }
  if {$nearest eq "" || $nearest > $farthest} {
    set farthest [expr {$nearest eq "" ? 1e9 : $nearest}]
    set farthest_name $name
  }
}
if {$registers == 0} {
  fault "no registers found"
}
if {$farthest > $reach_limit} {
  fault [format "%s is %.2f um from the nearest group centre" $farthest_name $farthest]
}

set spare_cells 0
dict for {group cells} $groups {
  incr spare_cells [dict size $cells]
}

# REPORT AND SPARE LIST
# The time unit of the timer's slack is the constraints' (ps). With a list
# of used spares, the spare list marks each cell used or free.
set report [open [file join $build_dir spares.rpt] w]
set list_file [open [file join $build_dir spares.tsv] w]
set columns {group cell master x_um y_um orient}
if {[dict size $used] > 0} {
  lappend columns used
}
puts $list_file [join $columns \t]
set group_file [open [file join $build_dir spare_groups.tsv] w]
puts $group_file [join {group x_um y_um registers_within_20um worst_setup_slack_ps} \t]
puts $report [format "%s: %d spare groups, %d spare cells, %d registers, farthest register %.2f um from a group centre (%s)" \
  $level [dict size $groups] $spare_cells $registers $farthest $farthest_name]
foreach group [lsort -integer [dict keys $groups]] {
  lassign [dict get $centres $group] x y
  set count [expr {[dict exists $group_registers $group] ? [dict get $group_registers $group] : 0}]
  set slack [expr {[dict exists $group_slack $group] ? [format %.1f [dict get $group_slack $group]] : "none"}]
  puts $group_file [join [list $group [format %.3f $x] [format %.3f $y] $count $slack] \t]
  puts $report [format "group %d at %.3f, %.3f: %d registers within %.0f um, worst setup slack %s ps" $group $x $y $count $reach_limit $slack]
  dict for {cell inst} [dict get $groups $group] {
    lassign [$inst getLocation] cell_x cell_y
    set master [[$inst getMaster] getName]
    set row [list $group $cell $master [format %.3f [dbu $cell_x]] [format %.3f [dbu $cell_y]] [$inst getOrient]]
    set line [format "  %-20s %-22s %9.3f %9.3f %s" [$inst getName] $master [dbu $cell_x] [dbu $cell_y] [$inst getOrient]]
    if {[dict size $used] > 0} {
      lappend row [expr {[dict exists $used_nets [$inst getName]] ? "used" : "free"}]
    }
    if {[dict exists $used_nets [$inst getName]]} {
      append line " used:"
      dict for {pin net} [dict get $used_nets [$inst getName]] {
        append line " $pin=$net"
      }
    }
    puts $list_file [join $row \t]
    puts $report $line
  }
}
foreach text $faults {
  puts $report "fault: $text"
}
close $report
close $list_file
close $group_file

set slacks [dict values $group_slack]
if {[llength $slacks] == 0} {
  fault "no group has a timed register within reach"
  set slacks {0.0}
}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  puts "SPARES $level [dict size $used_nets] cells used as $::env(SPARES_USED) lists them, the others free"
}
puts [format "SPARES %s %d groups, %d cells, farthest register %.2f um, group slack %s to %s ps" $level [dict size $groups] \
  $spare_cells $farthest [format %.1f [tcl::mathfunc::min {*}$slacks]] [format %.1f [tcl::mathfunc::max {*}$slacks]]]
if {[llength $faults] > 0} {
  puts "SPARES $level FAIL ([llength $faults] faults)"
  exit 1
}
puts "SPARES $level PASS"
