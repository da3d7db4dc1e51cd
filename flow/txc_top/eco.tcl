source [file join [file dirname [info script]] setup.tcl]

open_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# HOLD ECO
# Hold is repaired once more on the routed top, on extracted wires at both
# corners. Sign-off run T2 found one scan input 2.3 ps short at FF where the
# flow's estimate had passed it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
set eco_spef [file join $build_dir eco.spef]
write_spef $eco_spef
read_spef $eco_spef
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $build_dir eco.drc.rpt]

source [file join $flow_dir steps finish.tcl]
