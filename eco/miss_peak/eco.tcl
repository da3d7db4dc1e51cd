set eco_dir [file normalize [file dirname [info script]]]
source [file join $eco_dir .. .. flow txc_top setup.tcl]
source [file join $flow_dir scan stitch.tcl]
source [file join $eco_dir edit.tcl]

# START
# The finished top of release 1.0, as its finish stage left it.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_top_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
source $::env(ECO_CONES)
set eco_prefix miss_peak_eco

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each is the scan twin of the register that synthesis chose, under the same
# name. Their outputs get nets of their own.
set new_registers {}
set register_nets [dict create]
foreach entry $eco_registers {
  lassign $entry name master
  # Names keep the escaped brackets that the netlist reader gives the
  # start registers, so that the netlist, DEF and SPEF name them alike.
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [scan_twin_name $master]] [string map {[ \\[ ] \\]} $name]]
  set net [eco_net "${eco_prefix}_q_[llength $new_registers]"]
  [$inst findITerm QN] connect $net
  dict set register_nets $name $net
  lappend new_registers $inst
}

# CONE CELLS
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [eco_resolve $reference]
  }
  lappend new_cells $inst
}

# DATA INPUTS
foreach entry $eco_registers inst $new_registers {
  [$inst findITerm D] connect [eco_resolve [lindex $entry 3]]
}
set old_inputs {}
foreach entry $eco_changed {
  lassign $entry name reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO changed register $name is not in the start database"
  }
  set d [$inst findITerm D]
  lappend old_inputs [$d getNet]
  $d disconnect
  $d connect [eco_resolve $reference]
  eco_touch [$d getNet]
}

# DEAD GATES
# The old cones of the changed registers lose their loads. Each gate whose
# output drives nothing is removed, back to the first gate that still has a
# load.
set removed [eco_sweep $old_inputs]
puts "ECO removed [llength $removed] gates"

# PLACEMENT
# New cells start at the mean place of the cells that they connect to and
# are legalized into free sites with every start cell locked.
eco_seed_places [concat $new_registers $new_cells] 40
eco_legalize [concat $new_registers $new_cells]

# CLOCKS
# Each new register takes the nearest leaf of the net that clocks it in the
# synthesized netlist: a clock gate's tree or a clock port's ungated tree.
# Its scan enable follows that leaf's nearest register.
set added_sinks {}
foreach entry $eco_registers inst $new_registers {
  lassign [lindex $entry 2] kind source
  set leaf [eco_nearest_leaf $kind $source $inst]
  lassign $leaf leaf_net neighbour
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  eco_touch $leaf_net
  eco_touch [[$neighbour findITerm SE] getNet]
  lappend added_sinks [$inst getName]
  puts "ECO [$inst getName] on [$leaf_net getName] beside [$neighbour getName]"
}

# SCAN
# New core registers join the core chain whose end lies nearest, ring
# registers the ring chain, each behind the chain's last flop.
eco_stitch $new_registers

# FIRST ROUTE
source [file join $flow_dir rules report.tcl]
eco_release_covering [concat $new_registers $new_cells] {M1 M2}
eco_clear_wires
global_route -end_incremental
eco_route eco_route

# REPAIR
# The routed change is extracted as sign-off extracts it, and its new nets
# alone are repaired: every start cell and net is kept from repair. Setup
# is repaired with scan_en at 0, as the functional mode holds it, since the
# flow's freed scan_en reaches the ring shadows' scan enables under the
# crossing bound, a path that no mode of sign-off has. Hold is repaired
# with scan_en free, so that the new scan hops are timed too.
source [file join $flow_dir steps parasitics.tcl]
write_def [file join $build_dir eco_route.def]
time_on_extraction [file join $build_dir eco_route.def] [file join $build_dir eco_route.spef]
set_propagated_clock [all_clocks]
set new_net_objects [get_nets [dict keys $eco_new_nets]]
report_checks -path_delay max -through $new_net_objects -format end -group_path_count 20 > [file join $build_dir eco_route.timing.rpt]
report_checks -path_delay min -through $new_net_objects -format end -group_path_count 20 >> [file join $build_dir eco_route.timing.rpt]

set eco_names [dict create]
foreach inst [concat $new_registers $new_cells] {
  dict set eco_names [$inst getName] 1
}
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $eco_new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend repair_cells $inst
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
puts "ECO repair added [llength $repair_cells] cells"
if {[llength $repair_cells] > 0} {
  set new_cells [concat $new_cells $repair_cells]
  eco_legalize [concat $new_registers $new_cells]
  eco_release_covering $repair_cells {M1 M2}
  eco_clear_wires
}
global_route -end_incremental
if {[llength $repair_cells] > 0} {
  eco_route eco_repair
}

source [file join $flow_dir steps trunk_jogs.tcl]

# FILL AND SAVE
filler_placement [kit_fill_masters]
global_connect
check_placement
stage_save finish
eco_write_report [file join $build_dir eco.rpt] $removed $added_sinks

# FINAL TIMING
source [file join $flow_dir steps parasitics.tcl]
time_on_extraction [file join $build_dir finish.def] [file join $build_dir finish.spef]
stage_timing_report finish
