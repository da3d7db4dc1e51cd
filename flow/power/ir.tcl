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

# Sets each macro's power for the grid and returns the block's total in W.
proc block_power {} {
  set total [lindex [sta::design_power [sta::cmd_scene]] 3]
  foreach inst [insts_of_masters [dict keys $::macro_estimate_mw]] {
    set watts [expr {[inst_power $inst] + 1e-3 * [dict get $::macro_estimate_mw [[$inst getMaster] getName]]}]
    dict set ::macro_watts [$inst getName] $watts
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
      dict set ::macro_watts [$inst getName] $watts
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
set macro_watts {}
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

# INSTANCE POWER
# The drop analysis runs in a session of its own and takes each
# instance's power from this table, macros with their estimates.
set stream [open [file join $out_dir instances.tsv] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $macro_watts $name]} {
    set watts [dict get $macro_watts $name]
  } else {
    set watts [inst_power $inst]
  }
  puts $stream "$name\t$watts"
}
close $stream
puts [format "POWER %s scope %s total_mw %.2f" $block_name $worst_scope [expr {1e3 * $worst_watts}]]
