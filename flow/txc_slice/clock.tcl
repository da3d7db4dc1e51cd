source [file join [file dirname [info script]] setup.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# CLOCK TREE
# Clock wires are estimated on the lower trunk layer, not at the kit's
# average clock resistance.
set_wire_rc -clock -layer [lindex $rules_trunk_layers($block_name) 0]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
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
report_clock_skew > [file join $build_dir cts.skew.rpt]
stage_timing_report cts
stage_save cts
