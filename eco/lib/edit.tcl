source [file join [file dirname [info script]] .. .. flow txc_top setup.tcl]
source [file join $flow_dir rules report.tcl]
source [file join $flow_dir scan stitch.tcl]

# START OF THE STAGE
# The start database with its constraints and routing layers, and the
# global route opened for the change. Returns the number of cells.
proc eco_open {start} {
  read_db $start
  set_top_rc
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set cells [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  return $cells
}

# NETS OF THE CHANGE
# Nets that the change creates, and start nets whose pins it changes. Only
# these, and the held nets whose wires cover a used spare's pins, are routed
# again.
set eco_new_nets [dict create]
set eco_touched [dict create]
set eco_used [dict create]
set eco_released [dict create]

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO net $name is in the start database already"
  }
  set net [odb::dbNet_create $block $name]
  dict set ::eco_new_nets $name $net
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell $name is not in the start database"
  }
  return $inst
}

# Register names keep the escaped brackets that the netlist reader gives.
proc eco_register {name} {
  return [eco_find_inst [string map {[ \\[ ] \\]} $name]]
}

proc eco_master {inst} {
  return [[$inst getMaster] getName]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO pin [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_driver_inst {net} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "ECO net [$net getName] has no driving cell"
  }
  return [$driver getInst]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc eco_is_inverter {master_name} {
  return [regexp {^INV} $master_name]
}

proc eco_expect {inst pattern what} {
  if {![string match $pattern [eco_master $inst]]} {
    error "ECO expected $what at [$inst getName], found [eco_master $inst]"
  }
}

# Up through buffers to the net that a logic cell drives.
proc eco_buffer_root {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [eco_master [$driver getInst]]]} {
      return $net
    }
    set net [eco_pin_net [$driver getInst] A]
  }
}

# An input port's net, or the output of the buffer that serves the port.
proc eco_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [eco_loads $net]
  if {[llength $loads] == 1 && [eco_is_buffer [eco_master [[lindex $loads 0] getInst]]]} {
    return [eco_pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

proc eco_move {iterm net} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# SPARES
# A used spare leaves its group's tie net pin by pin. The tie net keeps its
# dont_touch for the cells that stay on it.
proc eco_spare {group cell} {
  set inst [eco_find_inst spare_g${group}_$cell]
  set fault [spare_cell_fault $inst]
  if {$fault ne ""} {
    error "ECO spare [$inst getName] is not whole: $fault"
  }
  dict set ::eco_used [$inst getName] $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    eco_touch $old
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The group whose centre lies nearest the mean place of the given cells,
# among groups that are still whole.
proc eco_nearest_group {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [eco_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g([0-9]+)_tielo$} [$inst getName] -> group]} {
      continue
    }
    lassign [eco_center $inst] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO found no spare group"
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# CLOCK LEAVES
# The leaves of a clock below a port, through buffers only.
proc eco_clock_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      set master_name [eco_master $inst]
      if {[eco_is_buffer $master_name]} {
        lappend nets [eco_pin_net $inst Y]
      } elseif {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc eco_nearest_leaf {port inst} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set best {}
  set best_distance ""
  foreach leaf [eco_clock_leaves $root] {
    lassign $leaf net sinks
    foreach sink $sinks {
      if {[dict exists $::eco_used [$sink getName]]} {
        continue
      }
      set distance [eco_distance $sink $inst]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $net $sink]
      }
    }
  }
  if {$best eq ""} {
    error "ECO found no leaf below $port"
  }
  return $best
}

# SCAN CHAIN
# The chain's end is the flop that drives its scan output, through any
# buffers. The link to the port is the port itself or the input of the last
# buffer that serves the port alone.
proc eco_chain_end {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set link $bterm
  set net [$bterm getNet]
  set driver [eco_driver $net]
  while {$driver ne "NULL" && [eco_is_buffer [eco_master [$driver getInst]]]} {
    if {[llength [eco_loads $net]] + [llength [$net getBTerms]] > 1} {
      break
    }
    set link [[$driver getInst] findITerm A]
    set net [$link getNet]
    set driver [eco_driver $net]
  }
  while {$driver ne "NULL" && [eco_is_buffer [eco_master [$driver getInst]]]} {
    set driver [eco_driver [eco_pin_net [$driver getInst] A]]
  }
  if {$driver eq "NULL" || ![regexp {^SDF} [eco_master [$driver getInst]]]} {
    error "ECO found no flop at the end of the chain to $port"
  }
  return [list $link [$driver getInst]]
}

# WIRES OVER USED SPARES
# The used spares' outputs were open when the start was routed, so held
# wires on the lowest layers may cover them, and the router then finds no
# access point. Each held net with a wire on those layers over a signal pin
# of a used spare is routed again with the change.
proc eco_boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc eco_release_covering {layers} {
  set boxes {}
  dict for {name inst} $::eco_used {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name]
    }
  }
  set changed [eco_changed_nets]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $changed [$net getName]]} {
      continue
    }
    set cover ""
    $iterator begin [$net getWire]
    while {$cover eq "" && [$iterator next $shape]} {
      foreach layer_name $layers {
        foreach box [shape_boxes $shape $layer_name] {
          foreach item $boxes {
            if {[eco_boxes_overlap $box [lindex $item 0]]} {
              set cover [lindex $item 1]
            }
          }
        }
      }
    }
    if {$cover ne ""} {
      dict set ::eco_released [$net getName] $cover
      eco_touch $net
      incr released
    }
  }
  puts "ECO released $released held nets over used spares' pins"
  return $released
}

# ROUTING
# Every net that the change leaves alone is made special, so that the
# router keeps its wires and routes the changed nets around them, as the
# finish stage keeps the trunks.
proc eco_changed_nets {} {
  set nets [dict merge $::eco_new_nets $::eco_touched]
  dict for {name inst} $::eco_used {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_clear_wires {} {
  foreach {name net} [eco_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_route {name} {
  lassign [split $::signal_layers -] bottom top
  set changed [eco_changed_nets]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {![dict exists $changed [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "ECO $name: [dict size $changed] nets routed, [llength $held] held"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [file join $::build_dir $name.drc.rpt]
  foreach net $held {
    $net clearSpecial
  }
}

# USED SPARES AND REPORT
# The list holds the rows of the ECOs before this one first.
proc eco_write_used {path {before {}}} {
  set out [open $path w]
  puts $out [join {group cell master pin net} \t]
  foreach row $before {
    puts $out $row
  }
  foreach name [lsort -dictionary [dict keys $::eco_used]] {
    set inst [dict get $::eco_used $name]
    regexp {^spare_g([0-9]+)_} $name -> group
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out [join [list $group $name [eco_master $inst] [[$iterm getMTerm] getName] [$net getName]] \t]
    }
  }
  close $out
}

proc eco_write_report {path sinks chain} {
  set out [open $path w]
  set changed [eco_changed_nets]
  puts $out "cells used [dict size $::eco_used]"
  puts $out "nets new [dict size $::eco_new_nets]"
  puts $out "nets_rerouted [dict size $changed]"
  puts $out "chain [join $chain { }]"
  foreach name [lsort -dictionary [dict keys $::eco_used]] {
    puts $out "used $name [eco_master [dict get $::eco_used $name]]"
  }
  foreach name $sinks {
    puts $out "sink $name"
  }
  foreach name [lsort -dictionary [dict keys $changed]] {
    if {[dict exists $::eco_new_nets $name]} {
      puts $out "new $name"
    } elseif {[dict exists $::eco_released $name]} {
      puts $out "released $name over [dict get $::eco_released $name]"
    } else {
      puts $out "changed $name"
    }
  }
  close $out
}

# CLOCK AND SCAN OF A USED SPARE FLOP
# The flop takes the nearest ring_clk leaf and the scan enable of the flop
# there, and joins the ring chain behind its last flop, through the given
# net or else its QN. Returns the chain's port and that last flop.
proc eco_ring_flop {flop {output ""}} {
  lassign [eco_nearest_leaf ring_clk $flop] leaf neighbour
  eco_connect $flop CLK $leaf
  eco_connect $flop SE [eco_pin_net $neighbour SE]
  set chain_port {scan_out[36]}
  lassign [eco_chain_end $chain_port] link last
  if {[clock_root_port $last] ne "ring_clk"} {
    error "ECO chain $chain_port ends at [$last getName], which is not clocked by ring_clk"
  }
  eco_connect $flop SI [eco_pin_net $last QN]
  if {$output eq ""} {
    set output [eco_pin_net $flop QN]
  }
  if {[string match *dbBTerm* $link]} {
    eco_touch [$link getNet]
    $link disconnect
    $link connect $output
  } else {
    eco_move $link $output
  }
  puts "ECO [$flop getName] on [$leaf getName] beside [$neighbour getName], chain $chain_port after [$last getName]"
  return [list $chain_port $last]
}

# Hold at a pin on the placement's estimate, in ps.
proc eco_hold_slack {pin} {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ECO found no hold path to $pin"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# END OF THE STAGE
# Timing of the new nets on the placement, the route of the changed nets,
# the saved database with its list of used spares and report, and timing on
# the extraction. Fill and every cell stay as the start left them.
proc eco_close {flop chain {used_before {}}} {
  set new_nets [get_nets [dict keys $::eco_new_nets]]
  report_checks -path_delay min -through $new_nets -format end -group_path_count 20 > [file join $::build_dir eco_place.hold.rpt]
  report_checks -path_delay max -through $new_nets -format end -group_path_count 20 > [file join $::build_dir eco_place.setup.rpt]

  eco_release_covering {M1 M2}
  eco_clear_wires
  global_route -end_incremental
  eco_route eco_route
  uplevel #0 [list source [file join $::flow_dir steps trunk_jogs.tcl]]

  check_placement
  stage_save finish
  set flop_name [$flop getName]
  eco_write_used [file join $::build_dir spares_used.tsv] $used_before
  eco_write_report [file join $::build_dir eco.rpt] [list $flop_name] [concat $chain [list $flop_name]]

  uplevel #0 [list source [file join $::flow_dir steps parasitics.tcl]]
  time_on_extraction [file join $::build_dir finish.def] [file join $::build_dir finish.spef]
  set changed_nets [get_nets [dict keys [eco_changed_nets]]]
  set timing [file join $::build_dir eco_finish.timing.rpt]
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -through $changed_nets -format end -group_path_count 50 > $timing
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -through $changed_nets -format end -group_path_count 50 >> $timing
  report_checks -path_delay min -to [get_pins $flop_name/D] -digits 1 >> $timing
  stage_timing_report finish
}
