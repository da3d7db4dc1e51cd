source [file join [file dirname [info script]] .. lib kit.tcl]

set block_name $::env(IR_BLOCK)
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set supply_volts 0.70  ;# typical corner's supply

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
}

# LAYOUT
# The router's own drop solver joins no top via to the slice's pin metal,
# so the drop is solved in OpenROAD on the routed DEF, with the slice's
# abstract, as sign-off reads it.
require_file $::env(IR_DEF)
kit_read_lefs {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
if {$block_name eq "txc_top"} {
  read_lef [file join $::env(SLICE_ABSTRACT_DIR) txc_slice.lef]
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# RESISTANCE
# Ohms a square and a cut as sign-off's drop analysis takes them. The
# platform gives M8 and M9 none, and sign-off reads them as thin as M7.
set sheet_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
# A layer listed in IR_SHORT_LAYERS is nearly shorted, so that a run shows
# how much of the drop the others take.
set short_layers [expr {[info exists ::env(IR_SHORT_LAYERS)] ? $::env(IR_SHORT_LAYERS) : {}}]
set tech [ord::get_db_tech]
dict for {layer_name ohms} $sheet_ohms {
  if {[lsearch -exact $short_layers $layer_name] >= 0} {
    set ohms 1e-6
  }
  [$tech findLayer $layer_name] setResistance $ohms
}
if {[llength $short_layers] > 0} {
  puts "IR $block_name shorted layers $short_layers"
}

# INSTANCE POWER
proc plain {name} {
  return [string map {\\ {}} $name]
}

set watts_of {}
require_file $::env(IR_POWER)
set stream [open $::env(IR_POWER)]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\t([0-9.eE+-]+)$} $line -> name watts]} {
    error "unparsed line in $::env(IR_POWER): $line"
  }
  dict set watts_of [plain $name] $watts
}
close $stream
set total_watts 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $watts_of $name]} {
    incr missing
    continue
  }
  set watts [dict get $watts_of $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
if {$missing > 0} {
  error "$missing instances have no power in $::env(IR_POWER)"
}
puts [format "IR %s power_mw %.2f" $block_name [expr {1e3 * $total_watts}]]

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

# The top is fed at the bump map's points, read from the sign-off
# configuration's power sources, each a square of one M9 strap width as
# sign-off draws it.
set source_size 1.6
proc bump_feeds {net_name} {
  set stream [open $::env(IR_SOURCES)]
  set text [read $stream]
  close $stream
  if {![regexp -line "^sources\\.$net_name = (\\\[.*\\\])\\s*\$" $text -> list_text]} {
    error "no sources.$net_name in $::env(IR_SOURCES)"
  }
  set points {}
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list_text] {
    if {$layer ne "M9"} {
      error "source of $net_name on $layer, expected M9"
    }
    lappend points [list $x $y $::source_size]
  }
  puts [format "IR %s %s sources %d from %s" $::block_name $net_name [llength $points] $::env(IR_SOURCES)]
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

foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {$block_name eq "txc_slice"} {
    set points [pin_feeds $net_name]
  } else {
    set points [bump_feeds $net_name]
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
}
