set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set skew_limit 100e-12
set coverage_limit 99.9
set failed 0

# RESULT LINES
proc judge {name value unit pass} {
  if {!$pass} {
    set ::failed 1
  }
  puts "FLAT $::mode $::corner $name $value $unit [expr {$pass ? "PASS" : "FAIL"}]"
}

proc note {name args} {
  puts "FLAT $::mode $::corner $name [join $args] INFO"
}

proc ns {seconds} {
  format %+.3f [expr {$seconds * 1e9}]
}

proc design_name {spef} {
  set channel [open $spef]
  set design ""
  for {set line_number 0} {$line_number < 50 && [gets $channel line] >= 0} {incr line_number} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  close $channel
  return $design
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path [get_full_name $slice] $::slice_spef
  }
}

# Clock pin arrival halfway between early and late, from the pin's active edge.
proc pin_arrival {pin clock edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no $edge arrival of [get_name $clock] at [get_full_name $pin]"
  }
  set edge_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
  expr {([sta::time_ui_sta $early] + [sta::time_ui_sta $late]) / 2 - $edge_time}
}

proc level_of {name} {
  foreach slice $::slices {
    set prefix [get_full_name $slice]/
    if {[string match $prefix* $name]} {
      return [get_full_name $slice]
    }
  }
  return top
}

# Register clock pins by active edge
proc register_arrivals {clock} {
  set arrivals {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set arrivals [get_full_name $pin] [pin_arrival $pin $clock $edge]
    }
  }
  return $arrivals
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# Mean arrival over a set of clock pins, judged against its target in func
proc judge_mean {name arrivals target} {
  set count [dict size $arrivals]
  if {!$count} {
    error "no core_clk clock pin for $name"
  }
  set mean [expr {[::tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
  if {$::mode ne "func"} {
    note $name [format "%.1f ps over %d clock pins" [expr {$mean * 1e12}] $count]
    return
  }
  set difference [expr {$mean - $target}]
  judge $name [format %.1f [expr {$mean * 1e12}]] ps [expr {abs($difference) <= $::insertion_tolerance}]
  note ${name}_target [format "%.1f ps difference %+.1f ps tolerance %.1f ps over %d clock pins" \
    [expr {$target * 1e12}] [expr {$difference * 1e12}] [expr {$::insertion_tolerance * 1e12}] $count]
}

if {[catch {

  # INPUTS
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set slice_netlist $::env(FLAT_SLICE_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  set slice_spef $::env(FLAT_SLICE_SPEF)
  set sdc $::env(FLAT_SDC)
  foreach path [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
    if {![file isfile $path]} {
      error "missing $path"
    }
  }
  foreach {spef design} [list $top_spef txc_top $slice_spef txc_slice] {
    if {[design_name $spef] ne $design} {
      error "$spef describes '[design_name $spef]', not $design"
    }
  }
  note inputs $top_netlist $slice_netlist $top_spef $slice_spef $sdc

  # INSERTION TARGETS
  # The chip's tree is balanced to the functional clock, so only func is judged.
  if {$mode eq "func"} {
    foreach name {FLAT_BALANCE_POINT FLAT_BLOCK_INSERTION FLAT_MEAN_TOLERANCE} {
      set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
      if {![regexp {^[0-9]+(\.[0-9]+)?$} $value]} {
        error "$name is '$value', not a figure in ps"
      }
    }
    set balance_target [expr {$::env(FLAT_BALANCE_POINT) * 1e-12}]
    set block_target [expr {$::env(FLAT_BLOCK_INSERTION) * 1e-12}]
    set insertion_tolerance [expr {$::env(FLAT_MEAN_TOLERANCE) * 1e-12}]
  } else {
    set balance_target ""
    set block_target ""
  }

  # LIBRARIES
  source flow/lib/kit.tcl
  source flow/lib/spares_used.tcl
  set used [spares_used_read]
  kit_read_libraries $corner $::env(FLAT_MACROS)

  # NETLISTS
  # Each slice links as its own netlist, so no slice Liberty view is read.
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design txc_top]} {
    error "txc_top does not link"
  }
  set slices [get_cells -quiet -filter "ref_name == txc_slice" *]
  if {![llength $slices]} {
    error "no txc_slice instance in txc_top"
  }
  foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
      error "[get_full_name $slice] is not linked to its netlist"
    }
  }

  # LINKED CELLS
  # Fill, decap and tap cells have no Liberty view and no pins, so they link as empty boxes.
  set linked 0
  set unlinked {}
  set drivers 0
  set cells_by_level {}
  foreach instance [sta::network_leaf_instances] {
    set pins [$instance pin_iterator]
    if {[$instance liberty_cell] eq "NULL"} {
      if {[$pins has_next]} {
        lappend unlinked [get_full_name $instance]
      }
      $pins finish
      continue
    }
    incr linked
    dict incr cells_by_level [level_of [get_full_name $instance]]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] eq "output" && [$pin net] ne "NULL"} {
        incr drivers
      }
    }
    $pins finish
  }
  judge unlinked [llength $unlinked] instances [expr {![llength $unlinked]}]
  foreach name [lrange $unlinked 0 9] {
    note unlinked_instance $name
  }
  foreach level [concat top [lmap slice $slices { get_full_name $slice }]] {
    set count [expr {[dict exists $cells_by_level $level] ? [dict get $cells_by_level $level] : 0}]
    judge cells_$level $count cells [expr {$count > 0}]
  }

  # PARASITICS
  read_parasitics

  # CONSTRAINTS
  # The layout is routed, so the SDC's port budgets take the built tree's mean arrival.
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # DERATES
  # The top SDC derates only the top's SRAM views, so every typical-only view read here gets its 10%.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro $::env(FLAT_MACROS) {
    set views [get_lib_cells -quiet */$macro]
    if {![llength $views]} {
      error "no Liberty view of $macro"
    }
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }

  # Arrivals that the SDC asks for fix each net's reduced model, so the parasitics are read again.
  read_parasitics

  # ANNOTATION
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts {}
  set listed {unannotated {} partial {}}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      dict set counts unannotated $count
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      dict set counts partial $count
      set section partial
    } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)\s*$} $line -> name]} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      error "unparsed annotation line: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
      error "unparsed report_parasitic_annotation"
    }
  }

  # A driver with no load needs no parasitics.
  set missing {}
  foreach name [concat [dict get $listed unannotated] [dict get $listed partial]] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ([$pin net] eq "NULL" || ![llength [sta::net_load_pins [$pin net]]])} {
      continue
    }
    lappend missing $name
  }
  if {!$drivers} {
    error "no driver found"
  }
  set coverage [expr {100.0 * ($drivers - [llength $missing]) / $drivers}]
  judge annotated [format %.3f $coverage] % [expr {$coverage >= $coverage_limit}]
  note unannotated_drivers [llength $missing] of $drivers
  foreach name [lrange $missing 0 9] {
    note unannotated_driver $name
  }

  # SETUP AND HOLD
  foreach {side check} {max setup min hold} {
    if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
      error "no timed $check path"
    }
    set worst [sta::worst_slack_cmd $side]
    if {![string is double -strict $worst] || abs($worst) > 1e-6} {
      error "unparsed worst $check slack '$worst'"
    }
    judge $check [ns $worst] ns [expr {$worst >= 0}]

    set failing {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end slack] < 0} {
        dict set failing [get_full_name [get_property $end endpoint]] [$end slack]
      }
    }
    judge ${check}_failing [dict size $failing] endpoints [expr {![dict size $failing]}]
    set failing_file [open $out_dir/${mode}_${corner}.$check.failing w]
    dict for {name slack} $failing {
      puts $failing_file "[ns $slack] $name"
    }
    close $failing_file

    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set end [lindex $ends 0]
    note ${check}_path [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [ns [$end slack]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $out_dir/${mode}_${corner}.$check.rpt
  }

  # CLOCKED REGISTERS
  # Spare flops (spare_g*) have every input tied low, clock included, so they
  # are left out and counted. A spare of the top that a metal-only change
  # used, as its list gives it, is timed as any other cell, and a spare off
  # its tie net that the list leaves out fails.
  lassign [spares_judge_all $used] spare_kinds spare_faults
  if {[dict size $used] > 0 || [llength $spare_faults] > 0} {
    judge spare_faults [llength $spare_faults] cells [expr {![llength $spare_faults]}]
    set counts [dict create spare 0 used 0 fault 0]
    foreach kind [dict values $spare_kinds] {
      dict incr counts $kind
    }
    note spare_cells [dict get $counts spare] tied [dict get $counts used] used of [dict size $used] listed
    foreach text [lrange $spare_faults 0 9] {
      note spare_fault $text
    }
  }
  set unclocked {}
  set spare_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {[dict exists $spare_kinds $cell] && [dict get $spare_kinds $cell] eq "spare"} {
      incr spare_pins
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  judge unclocked_registers [llength $unclocked] pins [expr {![llength $unclocked]}]
  note unclocked_spare_registers_left_out $spare_pins pins
  foreach name [lrange $unclocked 0 9] {
    note unclocked_register $name
  }

  # CORE CLOCK SKEW
  # Registers and SRAM clocks of every level
  set core_clock [lindex [get_clocks core_clk] 0]
  set arrivals [register_arrivals $core_clock]
  set srams 0
  foreach instance [sta::network_leaf_instances] {
    set view [$instance liberty_cell]
    if {$view eq "NULL" || [$view name] ni $::env(FLAT_MACROS)} {
      continue
    }
    incr srams
    set clock_pins 0
    foreach pin [get_pins -of_objects $instance] {
      set port [lindex [get_lib_pins */[$view name]/[get_property $pin lib_pin_name]] 0]
      if {[get_property $port is_clock]} {
        dict set arrivals [get_full_name $pin] [pin_arrival $pin $core_clock rise]
        incr clock_pins
      }
    }
    if {!$clock_pins} {
      error "no clock pin on SRAM [get_full_name $instance]"
    }
  }
  judge core_sram_instances $srams instances [expr {$srams > 0}]

  set by_level {}
  dict for {name time} $arrivals {
    dict set by_level [level_of $name] $name $time
  }
  foreach level [concat top [lmap slice $slices { get_full_name $slice }]] {
    set count [expr {[dict exists $by_level $level] ? [dict size [dict get $by_level $level]] : 0}]
    judge core_clock_pins_$level $count pins [expr {$count > 0}]
    if {$count} {
      set times [dict values [dict get $by_level $level]]
      note core_skew_$level [format %.3f [expr {[spread [dict get $by_level $level]] * 1e9}]] ns
      note core_arrival_$level [format "least %.3f mean %.3f most %.3f" [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
        [expr {[::tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]] ns
    }
  }
  set skew [spread $arrivals]
  judge core_skew [format %.3f [expr {$skew * 1e9}]] ns [expr {$skew <= $skew_limit}]
  set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  note core_skew_pins $earliest $latest

  # CORE CLOCK INSERTION
  # The balance point over the top's own registers and RAMs, outside the
  # slices, and the mean over the pins of the skew at every level
  judge_mean core_balance_point_top [expr {[dict exists $by_level top] ? [dict get $by_level top] : {}}] $balance_target
  judge_mean core_mean_insertion_block $arrivals $block_target

  # RING CLOCK SKEW
  set ring_arrivals [register_arrivals [lindex [get_clocks ring_clk] 0]]
  judge ring_clock_pins [dict size $ring_arrivals] pins [expr {[dict size $ring_arrivals] > 0}]
  note ring_skew [format %.3f [expr {[spread $ring_arrivals] * 1e9}]] ns

} message]} {
  set failed 1
  puts "FLAT $mode $corner error [string map {\n { }} $message] FAIL"
}

# VERDICT
puts "FLAT $mode $corner verdict [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
