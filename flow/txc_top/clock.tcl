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

# SLICE CLOCK PINS
# The tree builder balances the slices' pins by their views' insertion
# delay, anywhere within its skew bound. With the spare cells in, it put
# them 24 ps earlier than in release 2.0 (run C2), so the slices' registers
# ran 31 ps ahead of the top's and the mean insertion over the whole block
# fell 20 ps under release 1.1's. Each slice pin now gets buffers beside it
# until the slice's registers, at the mean insertion of its slow view, reach
# the top's own registers' mean arrival at SS to within half a buffer.
# Both figures are estimates: the view's mean, at an ideal pin slew, reads
# 13 ps under the slice's own finished mean, and the top's registers come
# 14 ps later once routed, so after routing the slices' registers meet the
# top's to within 5 ps (run C3). Flat timing judges the result.
set ::clock_tree_built 1
set insertion_file [open [file join $::env(SLICE_ABSTRACT_DIR) txc_slice_slow.insertion]]
set slice_insertion [string trim [read $insertion_file]]
close $insertion_file
set top_mean [mean_clock_arrival core_clk slow]
set pin_target [expr {$top_mean - $slice_insertion}]
puts [format "CLOCK top registers' mean %.1f ps at SS, slice insertion %.1f ps, slice pin target %.1f ps" \
  $top_mean $slice_insertion $pin_target]

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set delay_master BUFx4_ASAP7_75t_L
set half_step 8.0
set delay_cells 0
foreach slice $slices {
  set pin [get_pins [$slice getName]/core_clk]
  lassign [[$slice findITerm core_clk] getAvgXY] found pin_x pin_y
  set toward_spine [expr {$pin_y < $centre_y ? 1 : -1}]
  set first [pin_arrival $pin slow]
  set added 0
  while {$pin_target - [pin_arrival $pin slow] > $half_step} {
    if {$added == 6} {
      error "[$slice getName]/core_clk is still short of its clock target after $added buffers"
    }
    set location [list [dbu $pin_x] [dbu [expr {$pin_y + $toward_spine * [um [expr {1.0 + $added}]]}]]]
    insert_buffer -buffer_cell $delay_master -load_pins $pin -location $location \
      -buffer_name [$slice getName]_clock_delay -net_name [$slice getName]_clock_delay
    [[$slice findITerm core_clk] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr added
  }
  incr delay_cells $added
  puts [format "CLOCK %s/core_clk %.1f ps at SS, %.1f ps after %d buffers" [$slice getName] $first [pin_arrival $pin slow] $added]
}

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
