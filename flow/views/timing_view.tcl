set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib kit.tcl]
source [file join $flow_dir lib stage.tcl]

set_thread_count 4

# One corner is loaded, so the view gets that corner's delays only. The
# hardened blocks inside come as their own views at the same corner.
set corner_name $::env(VIEW_CORNER)
kit_read_libraries [dict get $kit_corners $corner_name] $::env(VIEW_MACROS)
foreach path $::env(VIEW_BLOCK_LIBS) {
  if {![string match *_$corner_name.lib $path]} {
    error "VIEW $path is not a $corner_name view"
  }
  read_liberty $path
}

read_db $::env(VIEW_DB)
set block_name [[ord::get_db_block] getName]
kit_set_rc
read_spef $::env(VIEW_SPEF)

# The constraints carry no set_driving_cell here, which the model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The flow frees scan_en for its own repair, and the chip's views hold it at
# 0 as functional mode does. Left free, its worst path ran into the ring's
# shadow registers under the crossing bound, which no view carries, and the
# view read the port 44 ps optimistic (layout P18).
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(VIEW_TIMER_TCL)] && $::env(VIEW_TIMER_TCL) ne ""} {
  source $::env(VIEW_TIMER_TCL)
}

write_timing_model -library_name ${block_name}_$corner_name -cell_name $block_name $::env(VIEW_LIB).tmp
file rename -force $::env(VIEW_LIB).tmp $::env(VIEW_LIB)
puts "VIEW $block_name $corner_name"
