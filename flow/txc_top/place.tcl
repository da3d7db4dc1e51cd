source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan swap.tcl]
source [file join $flow_dir scan stitch.tcl]
source [file join $flow_dir lib spares.tcl]

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# INPUT CHECKS
check_macros
check_supplies

# GATHER OUTPUT STAGE
# tex_ready arrives 40% into the cycle and must reach the clock gates of the
# output and skid registers, whose clock runs ahead of the registers'. The
# placer put their enable logic by the gather's control at the east end,
# beside the quad-order FIFO, so tex_ready crossed 224 um of spine and came
# back 94 um to the gates: 15.1 ps short after routing (run B3), while the
# gather's own input to the enables had 134 ps to spare. The gates and the
# output stage's valid flops are kept in a box near the west edge, at the
# pin's height, and the enable logic follows them.
set block [ord::get_db_block]
set stage_names {u_gather.u_tex_gate.u_icg u_gather.u_skid_gate.u_icg u_gather.tex_valid_q* u_gather.skid_valid_q*}
set pin_y [[[$block findBTerm tex_ready] getBBox] yCenter]
set region [odb::dbRegion_create $block gather_output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um 50.0] [expr {$pin_y - [um 4.0]}] [um 62.0] [expr {$pin_y + [um 4.0]}]
set group [odb::dbGroup_create $region gather_output_stage]
set stage_cells 0
foreach inst [$block getInsts] {
  foreach pattern $stage_names {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr stage_cells
    }
  }
}
if {$stage_cells != 4} {
  error "the gather's output stage has $stage_cells of its 4 cells"
}

# FIRST PLACEMENT
# Only the spine has rows. Its free area is about 12,660 um2, and repair
# brings the cells to about 65% of it.
set density 0.7
global_placement -density $density -skip_io

# SCAN CHAINS
# Four core chains on scan_in[32..35] and one ring chain on scan_in[36].
set core_chain {}
set ring_chain {}
foreach inst [scan_flops {}] {
  switch [clock_root_port $inst] {
    core_clk { lappend core_chain $inst }
    ring_clk { lappend ring_chain $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
set chain_report [file join $build_dir scan_chains.rpt]
file delete $chain_report
scan_stitch $core_chain scan_in scan_out {32 33 34 35} {*meta_q*} $chain_report
scan_stitch $ring_chain scan_in scan_out {36} {*meta_q*} $chain_report

# Synthesis named a shared tie-low net after the scan output that it held
# first. Once the port has left it, a net of that name reads as the port in
# a netlist, with two drivers, so it takes a name of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set new_name "[string map {\[ _ \] {}} $name]_tie"
    $net rename $new_name
    puts "SCAN net $name renamed $new_name"
  }
}

# Every endpoint is constrained once the scan inputs reach the chains.
check_constraints

# SPARE GROUPS
# Fixed on a grid before the timing-driven placement, which then places the
# logic around them. The pitch and reach keep every register within 20 um
# of a group's centre.
place_spare_groups 20.0 19.0

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $density -incremental

# PORT BUFFERS
# Each switching port meets a buffer beside its pin, as in the slice. Repair
# had buffered most ports for their wires, and left four without.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_setup {}
detailed_placement
check_placement
check_constraints

estimate_parasitics -placement
stage_timing_report place
puts [format "PLACE utilization %.3f" [core_utilization]]
stage_save place
