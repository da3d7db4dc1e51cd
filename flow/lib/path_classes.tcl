set level $::env(CLASSES_BLOCK)
source [file join [file dirname [info script]] .. $level setup.tcl]
source [file join $flow_dir steps parasitics.tcl]
set_thread_count 4

# DATABASE
# The stage's own, or one named by CLASSES_DB, which may lie in another
# build.
set stage $::env(CLASSES_STAGE)
set database [file join $build_dir $stage.odb]
if {[info exists ::env(CLASSES_DB)]} {
  set database $::env(CLASSES_DB)
}
proc stage_open {stage} {
  read_db $::database
}
open_stage $stage

# PARASITICS
# The finished layout is timed on its extraction, as the finish stage
# times it, and the stages before it on estimates.
if {$stage eq "finish"} {
  set spef [file rootname $database].spef
  read_corner_parasitics $spef
  read_constraints $::env(SDC)
  read_corner_parasitics $spef
} elseif {!$clock_tree_built} {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Reading the constraints frees scan_en for repair. Sign-off times the
# functional mode, so it is held at 0 again.
set_case_analysis 0 [get_ports scan_en]

# CLASSES
# A path goes to the first class whose rule it meets, in the order given,
# and to "other" if it meets none. A rule takes ports at either end (port),
# output ports at the end (output), instances at either end (pin), paths
# that a unit owns (unit) or SRAM pins at either end (ram). The unit of the
# endpoint owns a path, or the unit of the startpoint where the path ends
# outside the units or at a shared unit.
#
# Port and spine paths come first, because the port budgets decide them
# whatever unit holds the register. At the top the gather comes ahead of
# the quad ports and takes the tex_ outputs, which leave its own output
# registers. The tag and bank RAMs are read within their units, so the RAM
# class keeps what no unit owns.
set class_rules [dict create txc_slice {
  spine      {{port *}}
  tag_check  {{unit u_tag_check}}
  bank_read  {{unit u_read_head}}
  fill_stage {{unit u_fill_stage}}
  line_state {{unit u_line_state}}
  defer_fifo {{unit u_defer_fifo}}
  req_buffer {{unit u_req_buffer}}
  ram        {{ram *}}
} txc_top {
  spine       {{pin u_slice*}}
  gather      {{unit u_gather} {output tex_*}}
  l2_ports    {{port l2_*}}
  quad_ports  {{port req_*} {port tex_*}}
  crossbar    {{unit u_req_xbar}}
  miss_table  {{unit u_miss_table}}
  fill_router {{unit u_fill_router}}
  core_ring   {{unit u_core_ctrl} {unit u_ring_node}}
  ram         {{ram *}}
}]
set rules [dict get $class_rules $level]
set classes [concat [dict keys $rules] other]

# The fill and the read head share the data banks' pins, so a path into a
# bank goes by its startpoint.
set shared_units {u_bank_array}

set memories [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    dict set memories [string map {\\ ""} [$inst getName]] 1
  }
}

proc unit_of {instance} {
  if {[regexp {^(u_[^.]+)\.} $instance -> unit]} {
    return $unit
  }
  return ""
}

# Instance and port of a path's end, one of them empty.
proc end_parts {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [list "" $name]
  }
  return [list [string range $name 0 $slash-1] ""]
}

proc path_class {start end} {
  lassign [end_parts $start] start_inst start_port
  lassign [end_parts $end] end_inst end_port
  set owner [unit_of $end_inst]
  if {$owner eq "" || $owner in $::shared_units} {
    set owner [unit_of $start_inst]
  }
  dict for {class alternatives} $::rules {
    foreach rule $alternatives {
      lassign $rule kind pattern
      switch $kind {
        port {
          set hit [expr {($start_port ne "" && [string match $pattern $start_port])
            || ($end_port ne "" && [string match $pattern $end_port])}]
        }
        output {
          set hit [expr {$end_port ne "" && [string match $pattern $end_port]}]
        }
        pin {
          set hit [expr {[string match $pattern $start_inst] || [string match $pattern $end_inst]}]
        }
        unit {
          set hit [expr {$owner ne "" && [string match $pattern $owner]}]
        }
        ram {
          set hit [expr {[dict exists $::memories $start_inst] || [dict exists $::memories $end_inst]}]
        }
      }
      if {$hit} {
        return $class
      }
    }
  }
  return other
}

# Combinational cells between the path's two ends.
proc path_depth {end} {
  set points [get_property $end points]
  set ends [lmap point [list [lindex $points 0] [lindex $points end]] {
    lindex [end_parts [get_full_name [get_property $point pin]]] 0
  }]
  set seen [dict create]
  set cells 0
  set buffers 0
  set inverters 0
  foreach point $points {
    set pin [get_property $point pin]
    set instance [lindex [end_parts [get_full_name $pin]] 0]
    if {$instance eq "" || $instance in $ends || [dict exists $seen $instance]} {
      continue
    }
    dict set seen $instance 1
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    incr cells
    incr buffers [get_property $cell is_buffer]
    incr inverters [get_property $cell is_inverter]
  }
  return "depth $cells (buffers $buffers, inverters $inverters)"
}

# WORST PATHS
# Every endpoint of every path group at the slow corner. A class that
# goes by the startpoint can hide behind a worse path of another class at
# the same endpoint, so each endpoint gives its 16 worst paths. On the
# release 2.0 databases 64 changed only the "other" class, far from
# critical, and took the top's search from 3 s to 8 s.
set path_count 1000000
set started [clock milliseconds]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 16]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set group_sizes [dict create]
set endpoints [dict create]
set worst [dict create]
set failing [dict create]
foreach end $ends {
  dict incr group_sizes [$end path_group_name]
  set end_name [get_full_name [get_property $end endpoint]]
  set start_name [get_full_name [get_property $end startpoint]]
  dict set endpoints $end_name 1
  set class [path_class $start_name $end_name]
  set slack [get_property $end slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $end $end_name $start_name]
  }
  if {$slack < 0} {
    dict set failing $class $end_name 1
  }
}
dict for {group size} $group_sizes {
  if {$size >= $path_count} {
    error "path group $group reached $path_count paths, so some endpoints went unseen"
  }
}

set lines [list [format "CLASSES %s %s %d paths to %d endpoints at slow in %.1f s" $level $stage \
  [llength $ends] [dict size $endpoints] $seconds]]
foreach class $classes {
  if {![dict exists $worst $class]} {
    lappend lines "CLASS $level $class none 0 - - -"
    continue
  }
  lassign [dict get $worst $class] slack end end_name start_name
  set below [expr {[dict exists $failing $class] ? [dict size [dict get $failing $class]] : 0}]
  lappend lines [format "CLASS %s %s %.1f %d %s %s %s" $level $class $slack $below [path_depth $end] $end_name $start_name]
}

# PORT REGISTERS
# Sign-off holds the clock arrival at each register on a port path within
# 5% of the period of its clock, or 30 ps if that is more, of the clock's
# mean arrival at all registers, at every corner. As there, the registers
# capture the inputs' timed paths, other than those that set_max_delay
# bounds, or launch into the outputs' fan-in, and the arrivals are those
# of the helper that the constraints' port budgets count from.
proc port_registers {ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } else {
      lappend inputs $port
    }
  }
  set found [dict create]
  if {[llength $inputs] > 0} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count $::path_count] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}

if {$clock_tree_built} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "the constraints did not load the clock arrival procs of sign-off's helper"
  }
  set groups [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set cut [string first _ $name]
    dict lappend groups [expr {$cut < 0 ? $name : [string range $name 0 $cut]}] $port
  }
  set registers [dict create]
  foreach group [lsort [dict keys $groups]] {
    dict set registers $group [port_registers [dict get $groups $group]]
  }

  # Lines of a clock other than core_clk name it after the group.
  set counted [dict create]
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  foreach clock [concat core_clk [lsearch -all -inline -not $clocks core_clk]] {
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    set arrivals [dict create]
    set means [dict create]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set sum 0.0
      dict for {pin latency} $pins {
        dict set arrivals [get_full_name $pin] $corner $latency
        set sum [expr {$sum + $latency}]
      }
      dict set means $corner [expr {$sum / [dict size $pins]}]
    }
    dict for {group names} $registers {
      set count 0
      set offset 0.0
      foreach name $names {
        if {[dict exists $arrivals $name]} {
          incr count
          dict for {corner latency} [dict get $arrivals $name] {
            set offset [expr {max($offset, abs($latency - [dict get $means $corner]))}]
          }
        }
      }
      if {$count > 0} {
        dict incr counted $group $count
        set label [expr {$clock eq "core_clk" ? $group : "$group/$clock"}]
        lappend lines [format "PORTREG %s %s %d %.1f %.1f %s" $level $label $count $offset $limit \
          [expr {$offset <= $limit ? "PASS" : "FAIL"}]]
      }
    }
  }

  # Ports under case analysis, or bounded by set_max_delay alone, reach
  # no register that sign-off holds.
  foreach group [dict keys $registers] {
    if {![dict exists $counted $group]} {
      lappend lines "PORTREG $level $group 0 none - PASS"
    }
  }
}

# REPORT
# The lines, then the worst path of each class in full.
puts [join $lines \n]
set report_path [file join $build_dir $stage.classes.rpt]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
foreach class $classes {
  if {[dict exists $worst $class]} {
    set end [lindex [dict get $worst $class] 1]
    report_checks -path_delay max -scenes slow -through [get_property $end startpoint] -to [get_property $end endpoint] \
      -fields {fanout cap slew} -digits 1 >> $report_path
  }
}
