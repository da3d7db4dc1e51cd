source [file join $flow_dir steps parasitics.tcl]

set_propagated_clock [all_clocks]

# FILL AND CHECKS
filler_placement [kit_fill_masters]
global_connect
check_placement
stage_save finish

# FINAL TIMING
time_on_extraction [file join $build_dir finish.def] [file join $build_dir finish.spef]
stage_timing_report finish

# ENDPOINT SLACKS
# Setup at the slow corner and hold at the fast one, in the functional mode
# as sign-off times it, for the timer comparison.
set_case_analysis 0 [get_ports scan_en]
foreach {corner side name} {slow max setup_slow fast min hold_fast} {
  set slacks [open [file join $build_dir finish.$name.tsv] w]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    puts $slacks [join [list $slack [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
  }
  close $slacks
}
