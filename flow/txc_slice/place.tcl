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

# FIRST PLACEMENT
# Only to give the flops locations for the scan order.
set density 0.55
global_placement -density $density -skip_io

# SCAN CHAINS
set chain_report [file join $build_dir scan_chains.rpt]
file delete $chain_report
scan_stitch [scan_flops {}] scan_in scan_out {0 1 2 3 4 5 6 7} {*meta_q*} $chain_report

# Every endpoint is constrained once the scan inputs reach the chains.
check_constraints

# SPARE GROUPS
# Fixed on a grid before the timing-driven placement, which then places the
# logic around them. The pitch and reach keep every register within 20 um
# of a group's centre.
place_spare_groups 20.0 19.0

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $density -incremental
release_partial_blockages

# PORT BUFFERS
# Each switching port meets a buffer beside its pin, in LVT like the rest.
# The clock port feeds the root buffer of the tree, and test_mode is
# constant and unread.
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
