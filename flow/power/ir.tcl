source [file join [file dirname [info script]] .. lib kit.tcl]

set_thread_count 4

set block_name $::env(IR_BLOCK)
set out_dir $::env(IR_DIR)
set scopes $::env(IR_SCOPES)
set min_annotated_pct $::env(IR_MIN_ANNOTATED_PCT)
file mkdir $out_dir

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
}

foreach name {IR_DB IR_SPEF IR_SDC IR_VCD} {
  require_file $::env($name)
}
if {[llength $scopes] == 0} {
  error "no VCD scope given"
}

# DESIGN AT THE TYPICAL CORNER
# Power and drop are taken at the typical corner, as sign-off takes them.
set corner TT
set supply_volts 0.70  ;# typical corner's supply
switch $block_name {
  txc_slice {
    set macros {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64}
  }
  txc_top {
    set macros {fakeregfile_64x64 fakeregfile_128x64}
  }
  default {
    error "no power set-up for block $block_name"
  }
}
kit_read_libraries $corner $macros
if {$block_name eq "txc_top"} {
  set slice_view [file join $::env(SLICE_ABSTRACT_DIR) txc_slice_typical.lib]
  require_file $slice_view
  read_liberty $slice_view
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

# The kit gives M8 and M9 no resistance. The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]

# MACRO POWER
# The specification's estimate for each macro, in mW, is added to what its
# Liberty view gives, as sign-off adds it.
set macro_estimate_mw {fakeram_256x64 4.0 fakeregfile_32x46 1.5 fakeregfile_128x64 1.5 fakeregfile_64x64 1.5}

proc insts_of_masters {names} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $names [[$inst getMaster] getName]] >= 0} {
      lappend insts $inst
    }
  }
  return $insts
}

proc inst_power {inst} {
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  return [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
}

# Each slice at the top draws what the slice's own analysis gave its copy.
proc read_slice_table {path} {
  require_file $path
  set powers {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> scope watts]} {
      error "unparsed line in $path: $line"
    }
    dict set powers [lindex [split $scope /] end] $watts
  }
  close $stream
  return $powers
}

# ACTIVITY
proc pin_total {} {
  tee -variable report -quiet {report_activity_annotation}
  set total 0
  foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $report] {
    incr total $count
  }
  if {$total == 0} {
    error "no pin count in the activity report"
  }
  return $total
}

proc clear_activity {} {
  unset_power_activity -pins [get_pins -hierarchical *]
  unset_power_activity -input_ports [all_inputs]
}

# Reads one scope of the VCD afresh and returns the share of pins it
# annotated, in percent.
proc read_scope {scope} {
  clear_activity
  tee -variable messages -quiet [list read_vcd -nets -scope $scope $::env(IR_VCD)]
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
    error "read_vcd of scope $scope reported no annotation"
  }
  set pct [expr {100.0 * $annotated / [pin_total]}]
  puts [format "POWER %s scope %s annotated_pct %.2f pins %d" $::block_name $scope $pct $annotated]
  if {$pct < $::min_annotated_pct} {
    error [format "scope %s annotates %.2f%% of pins, below %s%%" $scope $pct $::min_annotated_pct]
  }
  return $pct
}

# Sets each macro's grid power and returns the block's total in W.
proc block_power {} {
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  foreach inst [insts_of_masters [dict keys $::macro_estimate_mw]] {
    set watts [expr {[inst_power $inst] + 1e-3 * [dict get $::macro_estimate_mw [[$inst getMaster] getName]]}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total - [inst_power $inst] + $watts}]
  }
  if {$::block_name eq "txc_top"} {
    set slice_powers [read_slice_table $::env(IR_SLICE_TABLE)]
    set slices [insts_of_masters txc_slice]
    if {[llength $slices] != 4} {
      error "found [llength $slices] slices, expected 4"
    }
    foreach inst $slices {
      if {![dict exists $slice_powers [$inst getName]]} {
        error "no power for [$inst getName] in $::env(IR_SLICE_TABLE)"
      }
      set watts [dict get $slice_powers [$inst getName]]
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set total [expr {$total - [inst_power $inst] + $watts}]
    }
  }
  return $total
}

# POWER OF EACH SCOPE
# The slice's four copies see different traffic. Its grid is judged on the
# copy that draws the most.
set worst_scope ""
set worst_watts 0.0
set table [open [file join $out_dir power.tsv] w]
foreach scope $scopes {
  set pct [read_scope $scope]
  set watts [block_power]
  puts [format "POWER %s scope %s power_mw %.2f" $block_name $scope [expr {1e3 * $watts}]]
  puts $table "$scope\t$watts"
  if {$watts > $worst_watts} {
    set worst_scope $scope
    set worst_watts $watts
  }
}
close $table
if {[llength $scopes] > 1} {
  read_scope $worst_scope
  block_power
}
tee -file [file join $out_dir power.rpt] {report_power}

# SOURCES
# One line a feed point: x, y, size in um and volts.
proc write_sources {path points volts} {
  set stream [open $path w]
  foreach point $points {
    lassign $point x y size
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $stream
}

# Centres in um of a net's strap shapes on one layer, across the strap.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::block getDbUnitsPerMicron]}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDbUnitsPerMicron]}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# The slice is fed over its M6 pin shapes, where the top's V6 stacks land.
# Squares of one feed pitch cover each shape end to end.
set slice_feed_pitch 5.376
proc pin_feeds {net_name} {
  set dbu [$::block getDbUnitsPerMicron]
  set points {}
  foreach bterm [[$::block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x_low [expr {[$box xMin] / double($dbu)}]
        set x_high [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {$x_low + $::slice_feed_pitch / 2}]} {$x < $x_high} {set x [expr {$x + $::slice_feed_pitch}]} {
          lappend points [list $x $y $::slice_feed_pitch]
        }
      }
    }
  }
  return $points
}

# The top is fed from 16 um bumps, each rail's on a 50 um grid and the two
# rails 25 um apart in x and y, centred on the die. Each bump sits on the
# nearest M9 strap of its rail and feeds every strap point under it.
set bump_pitch 50.0
set bump_size 16.0
set bump_offset 25.0
proc bump_feeds {net_name rail_index} {
  set die [$::block getDieArea]
  set dbu [$::block getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(($width - $::bump_size - $::bump_offset) / $::bump_pitch) + 1}]
  set rows [expr {int(($height - $::bump_size - $::bump_offset) / $::bump_pitch) + 1}]
  set x_first [expr {($width - ($columns - 1) * $::bump_pitch - $::bump_offset) / 2 + $rail_index * $::bump_offset}]
  set y_first [expr {($height - ($rows - 1) * $::bump_pitch - $::bump_offset) / 2 + $rail_index * $::bump_offset}]
  set straps [strap_centres $net_name M9]
  if {[llength $straps] == 0} {
    error "net $net_name has no M9 straps"
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [nearest [expr {$x_first + $column * $::bump_pitch}] $straps]
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list $x [expr {$y_first + $row * $::bump_pitch}] $::bump_size]
    }
  }
  puts [format "IR %s %s bumps %d x %d from (%.3f, %.3f) um" $::block_name $net_name $columns $rows $x_first $y_first]
  return $points
}

# STATIC DROP
proc worst_node {path net_name} {
  require_file $path
  set stream [open $path]
  gets $stream
  set worst ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$worst eq "" || ($net_name eq "VDD" && $volts < [lindex $worst 3]) || ($net_name eq "VSS" && $volts > [lindex $worst 3])} {
      set worst [list $inst $x $y $volts]
    }
  }
  close $stream
  if {$worst eq ""} {
    error "no node in $path"
  }
  return $worst
}

set rail_index 0
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {$block_name eq "txc_slice"} {
    set points [pin_feeds $net_name]
  } else {
    set points [bump_feeds $net_name $rail_index]
  }
  if {[llength $points] == 0} {
    error "no feed points for $net_name"
  }
  set sources [file join $out_dir $net_name.sources.csv]
  write_sources $sources $points $volts
  set voltages [file join $out_dir $net_name.voltage.csv]
  file delete -force $voltages
  tee -variable report [list analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages \
    -error_file [file join $out_dir $net_name.errors.txt]]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> drop_volts]} {
    error "no IR report for $net_name"
  }
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  lassign [worst_node $voltages $net_name] inst x y node_volts
  puts [format "IR %s %s feeds %d drop_pct %.3f drop_mv %.2f worst %s at (%s, %s)" \
    $block_name $net_name [llength $points] $drop_pct [expr {1e3 * $drop_volts}] $inst $x $y]
  incr rail_index
}
puts [format "POWER %s scope %s total_mw %.2f" $block_name $worst_scope [expr {1e3 * $worst_watts}]]
