set level $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set role $::env(MODEL_ROLE)
set out_dir $::env(MODEL_OUT)
set tolerance 5.0
set worst_count 20
set name ${level}_$corner

# A port slack beyond this is no path.
set no_path 1e20

proc figures_path {role} {
  return [file join $::out_dir $::name.$role.figures]
}

if {[catch {

  # INPUTS
  foreach variable {MODEL_LIBS MODEL_SDC MODEL_MACROS MODEL_FREE_PORTS} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set inputs [list $::env(MODEL_SDC)]
  if {$role eq "flat"} {
    lappend inputs $::env(MODEL_NETLIST) $::env(MODEL_SPEF)
  } elseif {$role eq "model"} {
    lappend inputs $::env(MODEL_VIEW) [figures_path flat]
  } else {
    error "role $role is neither flat nor model"
  }
  foreach path [concat $inputs $::env(MODEL_LIBS)] {
    if {![file isfile $path]} {
      error "missing $path"
    }
  }

  # LIBRARIES
  # The kit at the model's corner, the SRAMs, and the views of the blocks
  # inside the level at the same corner.
  source flow/lib/kit.tcl
  kit_read_libraries [dict get $kit_corners $corner] $::env(MODEL_MACROS)
  foreach path $::env(MODEL_LIBS) {
    if {![string match *_$corner.lib $path]} {
      error "$path is not a $corner view"
    }
    read_liberty $path
  }

  # DESIGN
  # The flat session times the level's routed netlist with its SPEF. The
  # model session times the view alone, under a wrapper whose ports carry
  # the model's pin names, so that one SDC serves both.
  if {$role eq "flat"} {
    read_verilog $::env(MODEL_NETLIST)
    if {![link_design $level]} {
      error "$level does not link"
    }
    read_spef $::env(MODEL_SPEF)
  } else {
    read_liberty $::env(MODEL_VIEW)
    set view [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$view eq ""} {
      error "$::env(MODEL_VIEW) holds no cell $level in library ${level}_$corner"
    }
    set declarations {}
    set connections {}
    set ports [$view liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output} || [$port is_bus_bit]} {
        continue
      }
      set port_name [get_property $port name]
      set range ""
      if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          regexp {\[(\d+)\]$} [get_property [$members next] name] -> index
          lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  $direction $range$port_name;"
      lappend connections ".$port_name\($port_name\)"
    }
    $ports finish
    set wrapper [file join $out_dir $name.wrapper.v]
    set out [open $wrapper w]
    puts $out "module ${level}_model ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $level u_model ([join $connections {, }]);"
    puts $out endmodule
    close $out
    read_verilog $wrapper
    if {![link_design ${level}_model]} {
      error "the wrapper of $level does not link"
    }
  }

  # CONSTRAINTS
  # The constraints that the views were written from, with the ports free
  # that were free there (MODEL_FREE_PORTS). Every budget counts from the
  # clock edge at the port, since the model has no register to take a mean
  # arrival from. Each port delay is kept, so that it can be set again at
  # zero.
  set port_delays {}
  foreach command {set_input_delay set_output_delay} {
    rename $command model_real_$command
    proc $command {args} [format {
      lappend ::port_delays [list %1$s $args]
      model_real_%1$s {*}$args
    } $command]
  }
  set ::clock_tree_built 0
  with_output_to_variable messages { read_sdc $::env(MODEL_SDC) }
  set unmatched [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
  if {[llength $unmatched] > 0} {
    puts [join [lrange $unmatched 0 9] \n]
    error "the constraints give [llength $unmatched] warnings"
  }
  foreach free_port $::env(MODEL_FREE_PORTS) {
    unset_case_analysis [get_ports $free_port]
  }
  set_propagated_clock [all_clocks]

  # The view's clock-to-output arcs are written without the derates and its
  # checks with them, so the constraints' derates stay on the view, as they
  # will in the integrator's timing.

  # Loads that the constraints set take the parasitics again.
  if {$role eq "flat"} {
    read_spef $::env(MODEL_SPEF)
  }

  # PORT SLACKS
  # The worst setup and hold slack through each port, in ps, under the
  # budgets of the constraints and then with every budget at zero. At zero
  # budget the slack at an input is the period less the uncertainty and the
  # setup or hold constraint, and at an output the period less the
  # uncertainty and the clock-to-output delay, so a change of slack is a
  # change of that figure.
  proc port_slacks {context} {
    set figures {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      # A port held by case analysis keeps its delay but has no path.
      if {[sta::pin_sim_logic_value [sta::get_port_pin_error pin $port]] in {0 1}} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack]} {
          error "unparsed $check slack '$slack' at [get_full_name $port]"
        }
        if {abs($slack) < $::no_path} {
          lappend figures [list $context $check [get_full_name $port] [get_property $port direction] $slack]
        }
      }
    }
    return $figures
  }
  set figures [port_slacks budget]

  # WORST PORT PATHS
  # The ports with the least flat slack under the budgets, each with the
  # register at the other end of its worst path.
  set worst_paths {}
  if {$role eq "flat"} {
    foreach {side check} {max setup min hold} {
      set ranked [lmap figure $figures {
        lassign $figure context figure_check port direction slack
        if {$figure_check ne $check} continue
        list $port $direction $slack
      }]
      foreach entry [lrange [lsort -real -index 2 $ranked] 0 [expr {$worst_count - 1}]] {
        lassign $entry port direction slack
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths -path_delay $side $through [get_ports $port] -group_path_count 1]
        if {![llength $ends]} {
          error "no $check path through $port"
        }
        set other [get_property [lindex $ends 0] [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        lappend worst_paths [list path $check $port [get_full_name $other] [format %.3f [expr {[[lindex $ends 0] slack] * 1e12}]]]
      }
    }
  }
  # ZERO BUDGETS
  # Every port delay again, at the same clock and edge.
  foreach call $port_delays {
    lassign $call command arguments
    set position 0
    for {set at 0} {$at < [llength $arguments] - 1} {incr at} {
      set word [lindex $arguments $at]
      if {$word in {-clock -reference_pin}} {
        incr at
      } elseif {![string match -* $word]} {
        set position $at
        break
      }
    }
    if {![string is double -strict [lindex $arguments $position]]} {
      error "no delay in $command $arguments"
    }
    model_real_$command {*}[lreplace $arguments $position $position 0]
  }
  lappend figures {*}[port_slacks zero]
  if {[llength $figures] == 0} {
    error "no port is timed"
  }

  if {$role eq "flat"} {
    set out [open [figures_path flat].tmp w]
    foreach figure [concat $figures $worst_paths] {
      puts $out $figure
    }
    close $out
    file rename -force [figures_path flat].tmp [figures_path flat]
    puts "MODEL $level $corner flat [llength $figures] port figures"
    exit 0
  }

  # COMPARISON
  set source [open [figures_path flat]]
  set flat {}
  set worst_paths {}
  foreach line [split [string trim [read $source]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      error "unparsed line in [figures_path flat]: $line"
    }
    if {[lindex $line 0] eq "path"} {
      lappend worst_paths [lrange $line 1 end]
      continue
    }
    lassign $line context check port direction slack
    dict set flat [list $context $check $port] [list $direction $slack]
  }
  if {[llength $worst_paths] == 0} {
    error "[figures_path flat] lists no worst paths"
  }
  close $source
  set model {}
  foreach figure $figures {
    lassign $figure context check port direction slack
    dict set model [list $context $check $port] [list $direction $slack]
  }

  set rows {}
  set faults 0
  set widest 0.0
  set widest_key {}
  dict for {key value} $flat {
    lassign $key context check port
    lassign $value direction flat_slack
    if {![dict exists $model $key]} {
      lappend rows [format "%-6s %-5s %-6s %-24s %10.2f %10s %8s FAIL" $context $check $direction $port $flat_slack - -]
      incr faults
      continue
    }
    set model_slack [lindex [dict get $model $key] 1]
    set difference [expr {$model_slack - $flat_slack}]
    set pass [expr {abs($difference) <= $tolerance}]
    if {!$pass} {
      incr faults
    }
    if {abs($difference) > abs($widest) || $widest_key eq ""} {
      set widest $difference
      set widest_key $key
    }
    lappend rows [format "%-6s %-5s %-6s %-24s %10.2f %10.2f %8.2f %s" $context $check $direction $port \
      $flat_slack $model_slack $difference [expr {$pass ? "PASS" : "FAIL"}]]
  }
  dict for {key value} $model {
    if {![dict exists $flat $key]} {
      lassign $key context check port
      lappend rows [format "%-6s %-5s %-6s %-24s %10s %10.2f %8s FAIL" $context $check [lindex $value 0] $port - [lindex $value 1] -]
      incr faults
    }
  }

  set worst_rows {}
  foreach path $worst_paths {
    lassign $path check port other path_slack
    set key [list budget $check $port]
    set flat_slack [lindex [dict get $flat $key] 1]
    set model_slack [expr {[dict exists $model $key] ? [format %.2f [lindex [dict get $model $key] 1]] : "-"}]
    lappend worst_rows [format "%-5s %-24s %10.2f %10s %s" $check $port $flat_slack $model_slack $other]
  }

  set report [open [file join $out_dir $name.rpt] w]
  puts $report "$::env(MODEL_VIEW) against the flat timing of $level at $corner, slack in ps"
  puts $report "Budgets from the clock edge at each port (budget), and every budget at zero (zero)."
  puts $report "The change is the model's slack less the flat one."
  puts $report [format "%-6s %-5s %-6s %-24s %10s %10s %8s %s" context check port name flat model change verdict]
  puts $report [join [lsort $rows] \n]
  puts $report ""
  puts $report "WORST $worst_count PORT PATHS BY FLAT SLACK"
  puts $report [format "%-5s %-24s %10s %10s %s" check port flat model "register at the other end"]
  puts $report [join $worst_rows \n]
  close $report

  set compared [dict size $flat]
  puts "MODEL $level $corner figures $compared faults $faults widest [format %+.2f $widest] ps at [join $widest_key { }] [expr {$faults ? "FAIL" : "PASS"}]"
  set failed [expr {$faults > 0}]

} message]} {
  puts "MODEL $level $corner error [string map {\n { }} $message] FAIL"
  set failed 1
}

puts "MODEL $level $corner verdict [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
