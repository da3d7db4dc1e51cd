set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib kit.tcl]
source [file join $flow_dir lib spares_used.tcl]

set_thread_count 4

# CORNERS
# The constraints are timed and written with one corner a session, as
# sign-off times them, so each corner's file counts its port budgets from
# the register nearest that corner's mean arrival. The hardened blocks
# inside come as their views at the same corner.
set role $::env(VIEW_SDC_ROLE)
set corners $::env(VIEW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  # The kit's fast view of XOR2x2 and XNOR2x2 in RVT has two timing groups
  # that its slow view lacks, and the timer warns at every check.
  suppress_message STA 1122
}
foreach corner_name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  set kit_corner [dict get $kit_corners $corner_name]
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $dates {
      read_liberty {*}$scene [kit_lib_path asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib]
    }
  }
  foreach macro $::env(VIEW_MACROS) {
    read_liberty {*}$scene [kit_lib_path $macro.lib]
  }
  foreach path $::env(VIEW_BLOCK_LIBS) {
    if {[string match *_$corner_name.lib $path]} {
      read_liberty {*}$scene $path
    }
  }
}
foreach path $::env(VIEW_BLOCK_LIBS) {
  if {![regexp "_([join $corners |])\\.lib\$" $path]} {
    error "SDC $path is a view of none of the corners $corners"
  }
}
kit_read_lefs $::env(VIEW_MACROS)
foreach path $::env(VIEW_BLOCK_LEFS) {
  read_lef $path
}

# HANDED-OFF NETLIST AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
set level $::env(VIEW_LEVEL)
read_verilog $::env(VIEW_NETLIST)
link_design $level
proc read_parasitics {} {
  foreach corner_name $::corners {
    read_spef {*}[expr {[llength $::corners] > 1 ? [list -corner $corner_name] : {}}] $::env(VIEW_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The project's constraints count port budgets from the built tree's mean
# arrival, through the sign-off helper, and leave the clocks to be
# propagated. A written file must stand alone, so it gets neither.
set sdc $::env(VIEW_SDC)
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $sdc]
set unmatched [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
if {[llength $unmatched] > 0} {
  puts [join [lrange $unmatched 0 19] \n]
  error "SDC $sdc gives [llength $unmatched] warnings"
}
if {$role in {project write}} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} elseif {$role ne "handoff"} {
  error "SDC role $role is not one of write, project and handoff"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for clock arrivals fixes each net's reduced load model,
# so the parasitics are read again for the loads it set.
read_parasitics

# WRITTEN CONSTRAINTS
# Every command as the timer holds it, with the reference pins resolved.
# The writer gives no units, so the file names those of the session after
# current_design, and a reader on other units is warned.
if {$role eq "write"} {
  set units {}
  foreach {quantity name} {time ps capacitance fF} {
    if {abs([sta::unit_scale $quantity] / [dict get {ps 1e-12 fF 1e-15} $name] - 1) > 1e-6} {
      error "SDC the session's $quantity unit is not $name"
    }
    lappend units -$quantity $name
  }
  set raw $::env(VIEW_SDC_OUT).raw
  write_sdc -no_timestamp -digits 6 $raw
  set source [open $raw]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set at [lsearch -exact $lines "current_design $level"]
  if {$at < 0} {
    error "SDC $raw has no current_design line"
  }
  set out [open $::env(VIEW_SDC_OUT).tmp w]
  puts $out [join [linsert $lines [expr {$at + 1}] "set_units $units"] \n]
  close $out
  file delete $raw
  file rename -force $::env(VIEW_SDC_OUT).tmp $::env(VIEW_SDC_OUT)
  puts "SDC $level wrote $::env(VIEW_SDC_OUT) from $sdc at $corners"
  exit 0
}

# TIMES
# Worst slack and the slack of every endpoint, in ps, and what the timer
# finds unconstrained.
if {[llength $corners] != 1} {
  error "SDC times one corner, not $corners"
}
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set out [open $::env(VIEW_TIMES).tmp w]
puts $out "session $level $role $corners $sdc"
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    error "SDC no $check slack ($worst)"
  }
  puts $out "worst $check [ps $worst]"
  set pins {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    puts $out "end $check [ps [$end slack]] $pin"
    dict set pins $pin 1
  }
  puts "SDC $level $role $corners worst $check [ps $worst] ps over [dict size $pins] endpoints"
}

# SETUP CHECKS
# Spare cells have every input on their group's tie net, so their flops
# are unclocked. A listed pin of a spare cell on that net is left out and
# counted. Every other item is kept, and so is a warning whose count
# differs from the items listed under it. A spare that a metal-only change
# used, as its list gives it, is checked as any other cell, and a spare off
# its tie net that the list leaves out is a fault.
lassign [spares_judge_all [spares_used_read]] spare_kinds spare_faults
foreach text $spare_faults {
  puts $out "fault $text"
}
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set spare_pins 0
set warning ""
set announced 0
set listed 0
proc close_warning {} {
  if {$::warning ne "" && $::listed != $::announced} {
    puts $::out "check $::warning lists $::listed items"
  }
}
foreach line [split $setup_messages \n] {
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) } $item -> count]} {
    close_warning
    set warning $item
    set announced $count
    set listed 0
    continue
  }
  incr listed
  if {$warning ne "" && [regexp {^(spare_g([0-9]+)_[a-z0-9]+)/[A-Z0-9]+$} $item -> cell group]
      && [dict exists $spare_kinds $cell] && [dict get $spare_kinds $cell] eq "spare"} {
    # A pin on no net gives a null net object, which has no name.
    set net [get_nets -quiet -of_objects [get_pins -quiet $item]]
    if {[llength $net] == 1 && ![catch {get_full_name $net} net_name] && $net_name eq "spare_g${group}_tie"} {
      incr spare_pins
      continue
    }
  }
  puts $out "check [expr {$warning eq "" ? $item : "[lindex [split $warning .] 0]: $item"}]"
}
close_warning
puts $out "spare $spare_pins"
puts "SDC $level $role $corners left out $spare_pins pins of spare cells"
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_cells [llength [lsearch -all -exact [dict values $spare_kinds] used]]
  puts $out "used $used_cells"
  puts "SDC $level $role $corners $used_cells used spare cells as $::env(SPARES_USED) lists them"
}
if {[llength $spare_faults] > 0} {
  puts "SDC $level $role $corners [llength $spare_faults] faults of spare cells: [lindex $spare_faults 0]"
}
close $out
file rename -force $::env(VIEW_TIMES).tmp $::env(VIEW_TIMES)
