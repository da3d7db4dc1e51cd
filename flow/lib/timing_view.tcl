source [file join [file dirname [info script]] .. txc_slice setup.tcl]

# One corner is loaded, so the view gets that corner's delays only.
set view_stage $::env(VIEW_STAGE)
stage_open $view_stage
kit_set_rc
set ::clock_tree_built [stage_has_tree $view_stage]
if {$view_stage eq "finish"} {
  read_spef [file join $build_dir finish.spef]
} else {
  estimate_parasitics -placement
}

# The constraints carry no set_driving_cell here, which the model would
# otherwise count into every arc from the clock port.
read_constraints $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(VIEW_TIMER_TCL)] && $::env(VIEW_TIMER_TCL) ne ""} {
  source $::env(VIEW_TIMER_TCL)
}

set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# MEAN INSERTION
# The mean core_clk arrival at the registers from the clock pin, in ps, at
# this corner. The top brings the slices' registers to its own mean with it.
if {$::clock_tree_built} {
  set insertion [open [file join $abstract_dir ${block_name}_$corner_name.insertion] w]
  puts $insertion [format %.3f [mean_clock_arrival core_clk]]
  close $insertion
}
write_timing_model -library_name ${block_name}_$corner_name -cell_name $block_name \
  [file join $abstract_dir ${block_name}_$corner_name.lib]
puts "VIEW $block_name $corner_name from $view_stage"
