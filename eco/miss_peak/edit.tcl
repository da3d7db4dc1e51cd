# NETS OF THE CHANGE
# Nets that the change creates, and start nets whose pins it changes. Only
# these are routed again, and only new nets are repaired.
set eco_new_nets [dict create]
set eco_touched [dict create]

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    dict set ::eco_new_nets $name $net
  }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

# A cone reference names a new net, a new register's output, a pin of a
# start cell or a port. An input port that already drives a buffer gives
# that buffer's output, so that no new gate hangs on the pin.
proc eco_resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      return [eco_net $name]
    }
    register {
      return [dict get $::register_nets $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO boundary cell $name is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO boundary pin $name/$pin has no net"
      }
      eco_touch $net
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [eco_is_buffer [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
              set net [$output getNet]
            }
          }
          break
        }
      }
      eco_touch $net
      return $net
    }
  }
  error "ECO reference $reference is not understood"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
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

# DEAD GATES
proc eco_sweep {nets} {
  set removed {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0 || [llength [eco_loads $net]] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend nets $input
        eco_touch $input
      }
    }
    lappend removed [$inst getName]
    dict unset ::eco_touched [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $removed
}

# SEED PLACES
# A cell's neighbours are the drivers of its inputs and the loads of its
# output. Start cells stay where they are, and each new cell moves to the
# mean of its neighbours, round by round.
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_seed_places {insts rounds} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] $inst
  }
  set neighbours [dict create]
  foreach inst $insts {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [eco_driver $net]
        if {$driver ne "NULL"} {
          lappend list [$driver getInst]
        }
      } else {
        foreach load [eco_loads $net] {
          lappend list [$load getInst]
        }
      }
    }
    dict set neighbours [$inst getName] $list
  }

  set core [$block getCoreArea]
  set places [dict create]
  foreach inst $insts {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $neighbours [$inst getName]] {
        if {[dict exists $moving [$other getName]]} {
          lassign [dict get $places [$other getName]] x y
        } else {
          lassign [eco_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach inst $insts {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# LEGALIZATION
# Every start cell is locked, so only the given cells move.
proc eco_legalize {moving} {
  set free [dict create]
  foreach inst $moving {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK NETS
# A net on a clock's path, found from its sinks: empty for a data net.
proc clock_net_level {net} {
  if {![info exists ::eco_clock_levels]} {
    set ::eco_clock_levels [clock_net_levels]
  }
  if {[dict exists $::eco_clock_levels [$net getName]]} {
    return [dict get $::eco_clock_levels [$net getName]]
  }
  return ""
}

# CLOCK LEAVES
# The leaves of a clock below a port or a clock gate, through buffers only.
# A port's tree stops at clock gates, so its leaves are ungated.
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
      set master_name [[$inst getMaster] getName]
      if {[eco_is_buffer $master_name]} {
        lappend nets [[eco_output $inst] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        error "ECO clock net [$net getName] passes an inverter, [$inst getName]"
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

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO cell [$inst getName] has no output"
}

proc eco_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_nearest_leaf {kind source inst} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [[[$block findInst $source] findITerm GCLK] getNet]
  }
  set best {}
  set best_distance ""
  foreach leaf [eco_clock_leaves $root] {
    lassign $leaf net sinks
    foreach sink $sinks {
      if {[lsearch -exact $::new_registers $sink] >= 0} {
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
    error "ECO found no leaf below $kind $source"
  }
  return $best
}

# SCAN CHAINS
# A chain's end is the flop that drives its scan output, through any
# buffers. The chain's link to the port is the port itself or the input of
# the last buffer that serves the port alone. Buffers nearer the flop may
# also drive its functional loads, and stay where they are.
proc eco_chain_ends {} {
  set block [ord::get_db_block]
  set ends {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set link $bterm
    set net [$bterm getNet]
    set driver [eco_driver $net]
    while {$driver ne "NULL" && [eco_is_buffer [[[$driver getInst] getMaster] getName]]} {
      if {[llength [eco_loads $net]] + [llength [$net getBTerms]] > 1} {
        break
      }
      set link [[$driver getInst] findITerm A]
      set net [$link getNet]
      set driver [eco_driver $net]
    }
    while {$driver ne "NULL" && [eco_is_buffer [[[$driver getInst] getMaster] getName]]} {
      set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lappend ends [list [$bterm getName] $link [$driver getInst] [clock_root_port [$driver getInst]]]
  }
  return $ends
}

proc eco_stitch {registers} {
  set ends [eco_chain_ends]
  set groups [dict create]
  foreach inst $registers {
    dict lappend groups [clock_root_port $inst] $inst
  }
  set ::eco_chains {}
  dict for {root group} $groups {
    set best {}
    set best_distance ""
    foreach end $ends {
      lassign $end port link last end_root
      if {$end_root ne $root} {
        continue
      }
      set distance 0
      foreach inst $group {
        set distance [expr {$distance + [eco_distance $inst $last]}]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best $end
      }
    }
    if {$best eq ""} {
      error "ECO found no chain of $root"
    }
    lassign $best port link last
    set previous [[$last findITerm QN] getNet]
    eco_touch $previous
    set left $group
    set here $last
    set order {}
    while {[llength $left] > 0} {
      set nearest [lindex $left 0]
      foreach inst $left {
        if {[eco_distance $inst $here] < [eco_distance $nearest $here]} {
          set nearest $inst
        }
      }
      set left [lsearch -all -inline -not -exact $left $nearest]
      [$nearest findITerm SI] connect $previous
      set previous [[$nearest findITerm QN] getNet]
      set here $nearest
      lappend order [$nearest getName]
    }
    eco_touch [$link getNet]
    $link disconnect
    $link connect $previous
    lappend ::eco_chains [list $port [$last getName] $order]
    puts "ECO chain $port: [llength $order] flops after [$last getName]"
  }
}

# WIRES OVER NEW CELLS
# A new cell sits in a free site of the routed layout, often under start
# wires on the lowest layers, which then shut its pins in (the router stops
# with no access point). Each start net with a wire on those layers over a
# signal pin of a new cell is routed again with the change, and named in
# the report.
set eco_released [dict create]

proc eco_boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc eco_release_covering {cells layers} {
  set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 3}]
  set boxes {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]]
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
    set span [$net getTermBBox]
    set near {}
    set reach [list [expr {[$span xMin] - $margin}] [expr {[$span yMin] - $margin}] \
      [expr {[$span xMax] + $margin}] [expr {[$span yMax] + $margin}]]
    foreach item $boxes {
      if {[eco_boxes_overlap [lindex $item 0] $reach]} {
        lappend near $item
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set cover ""
    $iterator begin [$net getWire]
    while {$cover eq "" && [$iterator next $shape]} {
      foreach layer_name $layers {
        foreach box [shape_boxes $shape $layer_name] {
          foreach item $near {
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
  puts "ECO released $released start nets over new cells' pins"
  return $released
}

# ROUTING
# Every net that the change leaves alone is made special, so that the
# router keeps its wires as they are and routes the changed nets around them,
# as the finish stage of the release keeps the trunks.
proc eco_changed_nets {} {
  set nets [dict merge $::eco_new_nets $::eco_touched]
  foreach inst [concat $::new_registers $::new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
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

# Wires of changed start nets go before global routing takes them again.
proc eco_clear_wires {} {
  foreach {name net} [eco_changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# REPORT
proc eco_write_report {path removed added_sinks} {
  set out [open $path w]
  set changed [eco_changed_nets]
  puts $out "cells added [expr {[llength $::new_registers] + [llength $::new_cells]}]"
  puts $out "registers added [llength $::new_registers]"
  puts $out "cells removed [llength $removed]"
  puts $out "nets new [dict size $::eco_new_nets]"
  puts $out "nets changed [dict size $changed]"
  foreach chain $::eco_chains {
    lassign $chain port last order
    puts $out "chain $port after $last: [join $order { }]"
  }
  foreach name $removed {
    puts $out "removed $name"
  }
  foreach name $added_sinks {
    puts $out "sink [string map {\\[ [ \\] ]} $name]"
  }
  foreach name [lsort [dict keys $changed]] {
    if {[dict exists $::eco_released $name]} {
      puts $out "released $name over [dict get $::eco_released $name]"
    } elseif {![dict exists $::eco_new_nets $name]} {
      puts $out "touched $name"
    }
  }
  close $out
}
