# TRUNK JOGS
# The router takes the trunk layers as a preference only, and where a trunk
# changes tracks it may jog on a layer below them. Each such jog is blocked
# where it lies and its net is routed again, round by round, until every
# trunk stays on its layers but for the stacks into its pins. The blocks go
# once routing is done.
source [file join $flow_dir rules report.tcl]
set jog_block [ord::get_db_block]
set jog_tech [[ord::get_db] getTech]
set jog_layers $rules_trunk_layers($block_name)
set jog_stub [expr {round(1.0 * [$jog_tech getDbUnitsPerMicron])}]
set jog_rounds 10
set jog_obstructions {}

proc trunk_jogs {} {
  set jogs {}
  foreach net [clock_trunk_nets $::rules_partitions($::block_name)] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    lassign [trunk_pieces_below $net $::jog_layers $::jog_stub] access misses
    foreach miss $misses {
      lappend jogs [list $net [lindex $miss 5]]
    }
  }
  return $jogs
}

lassign [split $signal_layers -] bottom top
for {set round 1} {$round <= $jog_rounds} {incr round} {
  set jogs [trunk_jogs]
  puts "TRUNK round $round: [llength $jogs] jogs below [lindex $jog_layers 0]"
  if {[llength $jogs] == 0} {
    break
  }
  set rerouted {}
  foreach jog $jogs {
    lassign $jog net boxes
    foreach box $boxes {
      lassign $box layer_name x1 y1 x2 y2
      lappend jog_obstructions [odb::dbObstruction_create $jog_block [$jog_tech findLayer $layer_name] $x1 $y1 $x2 $y2]
    }
    if {$net ni $rerouted} {
      lappend rerouted $net
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $build_dir trunk_jogs.drc.rpt]
}
foreach obstruction $jog_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "TRUNK [llength [trunk_jogs]] jogs left"
