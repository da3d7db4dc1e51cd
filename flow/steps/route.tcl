set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# TRUNK LAYERS
# The router takes a net that feeds a clock gate for a leaf and routes it
# as a signal. A router hook, where the tools give one, holds the trunk
# nets of clock_trunk_nets to the trunk layers.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# GLOBAL ROUTE
global_route -congestion_report_file [file join $build_dir route.congestion.rpt]
estimate_parasitics -global_routing
set hold_options {}
if {[info exists hold_margin]} {
  set hold_options [list -hold_margin $hold_margin]
}
repair_setup_and_hold {} $hold_options
detailed_placement
global_route -start_incremental
global_route -end_incremental

lassign [split $signal_layers -] bottom top

# TRUNKS FIRST
# Where a level asks for it, the trunk nets are routed in detail on their
# own, with every other signal net hidden from the router, and their jogs
# below the trunk layers are routed out before the signal nets come in.
# Routed with the rest, the top's trunks jogged on M4 and M5 at 33 places
# (run M2) where the signal nets had taken the M6 tracks beside their pins.
if {[info exists trunks_first] && $trunks_first} {
  set trunk_names [dict create]
  foreach net [clock_trunk_nets $rules_partitions($block_name)] {
    dict set trunk_names [$net getName] 1
  }
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    $net setSpecial
    lappend hidden $net
  }
  puts "ROUTE [dict size $trunk_names] trunk nets first, [llength $hidden] nets hidden"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $build_dir trunks.drc.rpt]
  source [file join $flow_dir steps trunk_jogs.tcl]
  foreach net $hidden {
    $net clearSpecial
  }
  # The trunks are hidden in turn, so that the signal nets route around
  # their wires. The router moves sound wires to make way, and it moved
  # three trunks back onto M4 and M5 in the first try of this.
  set trunk_nets [clock_trunk_nets $rules_partitions($block_name)]
  foreach net $trunk_nets {
    $net setSpecial
  }
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $build_dir route.drc.rpt]
if {[info exists trunks_first] && $trunks_first} {
  foreach net $trunk_nets {
    $net clearSpecial
  }
}

stage_save route
