set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir

proc stage_open {stage} {
  read_db [file join $::build_dir $stage.odb]
}

proc stage_save {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
  write_verilog [file join $::build_dir $stage.v]
}

# The report and the stage's slack line hold scan_en at 0, as sign-off
# times the functional mode. A second line gives the shift mode's setup and
# hold from the shift constraints (SHIFT_SDC), timed in a session of its own
# on a copy of this database and of the parasitics that the first line used.
# This session keeps the functional constraints for the repair that follows.
proc stage_timing_report {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set path [file join $::build_dir $stage.timing.rpt]
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 > $path
  report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_wns -digits 1 >> $path
  report_worst_slack -max -digits 1 >> $path
  report_design_area >> $path
  puts "STAGE $stage worst slack [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]\
    hold worst slack [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
  unset_case_analysis [get_ports scan_en]

  # SHIFT MODE
  set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : ""}]
  if {![file isfile $shift_sdc]} {
    error "no shift constraints for the stage's shift line (SHIFT_SDC '$shift_sdc')"
  }
  set base [file join $::build_dir $stage.shift]
  write_db $base.odb

  # The finished layout is timed on its extraction, the others on the
  # estimate that the stage made last, written out again.
  set scratch [list $base.odb]
  if {$stage eq "finish"} {
    set spef [file join $::build_dir finish.spef]
    set spefs [dict create slow $spef fast $spef]
  } else {
    estimate_parasitics [expr {$stage eq "route" ? "-global_routing" : "-placement"}] -spef_file $base.spef
    set spefs [dict create slow ${base}_slow.spef fast ${base}_fast.spef]
    lappend scratch {*}[dict values $spefs]
  }

  set script [open $base.tcl w]
  puts $script [list source [file join $::flow_dir $::block_name setup.tcl]]
  puts $script [list read_db $base.odb]
  puts $script [list set ::clock_tree_built [stage_has_tree $stage]]
  puts $script [list set spefs $spefs]
  puts $script [list set shift_sdc $shift_sdc]
  puts $script [list set report $base.timing.rpt]
  puts $script {
    # The port budgets read the clock arrivals, so the wires are read before
    # the constraints and again after them.
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
    read_constraints $shift_sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 1 > $report
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 1 >> $report
    puts "SHIFT worst slack [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]\
      hold worst slack [format %.1f [sta::worst_slack -min]] tns [format %.1f [sta::total_negative_slack -min]]"
  }
  close $script

  set log $base.log
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $base.tcl >& $log} message]} {
    error "shift timing of the $stage stage failed (see $log): $message"
  }
  set channel [open $log]
  set line [lsearch -inline -regexp [split [read $channel] \n] {^SHIFT worst slack }]
  close $channel
  if {$line eq ""} {
    error "shift timing of the $stage stage gave no slack line (see $log)"
  }
  puts "STAGE $stage shift [string range $line 6 end]"
  file delete {*}$scratch
}

# UTILIZATION
# Standard cells, taps and macros over the core, as the plan counts it.
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}

# CONSTRAINTS
# The functional constraints hold scan_en at 0. The flow frees it after
# each read, so that the shift paths get hold repair and scan_en gets its
# buffer tree. A constraint that matches nothing stops the stage.
proc read_constraints {path} {
  tee -variable ::constraint_messages -quiet [list read_sdc $path]
  set unmatched [regexp -all -inline -line {^.*WARNING.*(?:not found|does nothing|is empty).*$} $::constraint_messages]
  if {[llength $unmatched] > 0} {
    puts [join $unmatched \n]
    error "constraints in $path match nothing ([llength $unmatched] warnings)"
  }
  unset_case_analysis [get_ports scan_en]
}

# REPAIR
# Setup is repaired with scan_en held at 0, as the functional mode runs.
# With scan_en free the repair took scan_en into the ring's shadow registers
# under the one-period crossing bound for the worst paths, gave up on them
# and left a functional path 11.9 ps short (run B2). Shift runs at 10 ns.
# Hold is repaired with scan_en free, so the scan paths get it too.
proc repair_setup {options} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap {*}$options
  unset_case_analysis [get_ports scan_en]
}

proc repair_setup_and_hold {setup_options hold_options} {
  repair_setup $setup_options
  repair_timing -hold -skip_pin_swap {*}$hold_options
}

# Stages from the clock tree on count port budgets from the tree's mean
# arrival.
proc stage_has_tree {stage} {
  return [expr {$stage in {cts route finish}}]
}

# INPUT CHECKS
# Every endpoint constrained and every register clocked, once the chains
# are stitched. Ports bounded by set_max_delay alone need no input delay,
# so missing port delays count only where they leave an endpoint open.
# Spare cells (spare_g*) have their inputs tied low, so their flops are
# unclocked. Their pins are left out and counted, and the spare report
# stands in for them. Any other line stops the stage.
proc check_constraints {} {
  tee -variable ::setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set spare_pins 0
  set announced 0
  set listed 0
  set faults {}
  foreach line [split $::setup_messages \n] {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) } $item -> count]} {
      incr announced $count
      continue
    }
    incr listed
    if {[string match spare_g* $item]} {
      incr spare_pins
    } else {
      lappend faults $item
    }
  }
  puts "CHECK constraints left out $spare_pins pins of spare cells"
  if {[llength $faults] > 0 || $listed != $announced} {
    puts $::setup_messages
    error "the constraints leave endpoints or ports unchecked"
  }
}

# Every macro placed and fixed, inside the die and clear of the others.
proc check_macros {} {
  set die [[ord::get_db_block] getDieArea]
  set macros {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$inst getName] reaches outside the die"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "[llength $faults] macro placement faults"
  }
  puts "CHECK [llength $macros] macros inside the die and apart"
}

# Every supply pin on its net after global_connect, and every shape of
# each supply net joined to the grid.
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    puts [join [lrange $open 0 19] \n]
    error "[llength $open] supply pins unconnected after global_connect"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
