source [file join [file dirname [info script]] setup.tcl]

open_stage place
# The estimates price every clock net on the clock layers, but only the
# trunks route there, and the leaves route as signals on M2 to M7. Priced
# on the trunk layers, the top's registers came 21 ps later once routed
# than the tree had balanced them to, and the slices' pins 6 ps later, so
# the slices ran 27 ps early of the top (run M4). The tree and its repair
# price clock nets on the signal layers, and routing takes the trunk
# layers again.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# H-TREE TRUNK
# core_clk rises up the central channel to a root buffer at the spine
# centre, midway between the four slice clock pins. The root drives four
# branch buffers on the spine's centre line, one pair at each column of
# slice clock pins. Of each pair, one drives the north and south slice pins
# and the other the leaves of its half of the spine.
set block [ord::get_db_block]
set slices [insts_of_master txc_slice]
set trunk_master BUFx12f_ASAP7_75t_L
set root_net [[$block findBTerm core_clk] getNet]

set pin_x {}
set pin_y {}
foreach slice $slices {
  lassign [[$slice findITerm core_clk] getAvgXY] found x y
  lappend pin_x $x
  lappend pin_y $y
}
set west_x [tcl::mathfunc::min {*}$pin_x]
set east_x [tcl::mathfunc::max {*}$pin_x]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]

proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Sinks of the root net, split by half and by kind.
set sinks [dict create slices_west {} slices_east {} leaves_west {} leaves_east {}]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [[$inst getBBox] xCenter]
  }
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set kind [expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "txc_slice" ? "slices" : "leaves"}]
  dict lappend sinks ${kind}_$side $iterm
}

set spine_net [trunk_buffer clock_root $centre_x $centre_y $root_net]
# The branch buffers sit two microns apart at each column.
set branch_nets [dict create]
foreach {kind side x} [list slices west $west_x leaves west [expr {$west_x - [um 2]}] \
  slices east $east_x leaves east [expr {$east_x + [um 2]}]] {
  set net [trunk_buffer clock_${kind}_$side $x $centre_y $spine_net]
  foreach iterm [dict get $sinks ${kind}_$side] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch_nets ${kind}_$side $net
}
set trunk_insts [lmap name {clock_root clock_slices_west clock_leaves_west clock_slices_east clock_leaves_east} {$block findInst $name}]
foreach {key net} $branch_nets {
  puts "CLOCK branch $key drives [expr {[llength [$net getITerms]] - 1}] sinks"
}

# The trunk buffers are legalized once, then held.
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# LEAF TREES
# The tree builder keeps the trunk and builds below the branch buffers. It
# balances the branches behind clock gates against the rest, and the
# slices' pins by the insertion delay of the slices' timing views
# (min_clock_tree_path and max_clock_tree_path, about 120 to 185 ps at the
# slow corner).

# Left unbounded, the tree builder spends skew on data paths: without a
# bound the top's own registers spread over 71 ps, against the 40 ps that
# the skew budget gives the top. The bound holds 10 ps of that for routing.
set skew_bound 30
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable \
  -max_skew $skew_bound
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# Port delays count from the tree's mean arrival at the registers, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
repair_clock_nets
repair_setup_and_hold {} [list -hold_margin $hold_margin]
detailed_placement
check_placement

estimate_parasitics -placement
set skew_report [file join $build_dir cts.skew.rpt]
report_clock_skew > $skew_report
report_clock_skew -include_internal_latency >> $skew_report
report_clock_latency -include_internal_latency >> $skew_report
stage_timing_report cts
stage_save cts
