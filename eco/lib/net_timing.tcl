source [file join [file dirname [info script]] .. .. flow txc_top setup.tcl]
source [file join $flow_dir steps parasitics.tcl]

# ECO NETS AT ONE GRADE
# Worst setup slack at SS and hold slack at FF of the functional paths
# through each net that the ECO made, changed or released, on the ECO's
# extraction and the grade's functional constraints.
set eco_build $::env(ECO_BUILD_DIR)
read_db [file join $eco_build finish.odb]
set_top_rc
set ::clock_tree_built 1
set spef [file join $eco_build finish.spef]
read_corner_parasitics $spef
read_constraints $::env(SDC)
read_corner_parasitics $spef
set_case_analysis 0 [get_ports scan_en]

proc worst_through {net side corner} {
  set paths [find_timing_paths -through $net -path_delay $side -scenes $corner -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set report [open [file join $eco_build eco.rpt] r]
set out [open $::env(ECO_NET_TIMING) w]
puts $out [join {net kind setup_ps hold_ps} \t]
set count 0
while {[gets $report line] >= 0} {
  lassign $line kind name
  if {$kind ni {new changed released}} {
    continue
  }
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "ECO net $name of the report is not in the database"
  }
  puts $out [join [list $name $kind [worst_through $net max slow] [worst_through $net min fast]] \t]
  incr count
}
close $report
close $out
if {$count == 0} {
  error "the ECO report lists no net"
}
puts "ECO NETS $count timed with [file tail $::env(SDC)]"
