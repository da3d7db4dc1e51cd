proc um {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# CELL AREA
# Flops are counted as the scan flop that will replace them after the
# floorplan, so the outline already holds the scan netlist.
proc scan_cell_area {} {
  set area 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan_name [scan_twin_name [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }
  return $area
}

proc scan_twin_name {name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

# MACROS
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_halo {inst halo} {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set h [um $halo]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $h, [$die xMin])}] [expr {max([$box yMin] - $h, [$die yMin])}] \
    [expr {min([$box xMax] + $h, [$die xMax])}] [expr {min([$box yMax] + $h, [$die yMax])}]
}

# EDGE PINS
# Pins go on a vertical layer along the south edge, one track wide and
# reaching in from the edge, at a fixed pitch from a start point. A slot
# whose pin would come within spacing of a supply strap on that layer moves
# on to the next slot.
# Supply straps on a vertical layer as x spans, widened by the spacing that
# their width asks of a neighbour.
# X spans of the supply straps on a layer, widened by their spacing. With a y
# window, only straps that come within spacing of it count.
proc strap_spans {layer_name {y_low ""} {y_high ""}} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getName] eq $layer_name} {
          if {$y_low ne ""} {
            set reach [$layer getSpacing [$box getDX] [$box getDY]]
            if {[$box yMax] + $reach <= $y_low || [$box yMin] - $reach >= $y_high} {
              continue
            }
          }
          set spacing [$layer getSpacing [$box getDX] [$box getDY]]
          lappend spans [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

proc place_edge_pins {names layer_name x_start pitch depth} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [$layer getWidth]
  set clearance [expr {$width / 2}]
  set spans [strap_spans $layer_name]
  set x [um $x_start]
  set step [um $pitch]
  foreach name $names {
    while {1} {
      set blocked 0
      foreach span $spans {
        lassign $span low high
        if {$x + $clearance > $low && $x - $clearance < $high} {
          set blocked 1
        }
      }
      if {!$blocked} {
        break
      }
      set x [expr {$x + $step}]
    }
    place_pin -pin_name $name -layer $layer_name -location [list [dbu $x] [expr {$depth / 2}]] -pin_size [list [dbu $width] $depth]
    set x [expr {$x + $step}]
  }
  return [dbu $x]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The detailed placer takes a partial blockage as a full one and would empty
# the region, so the caps are dropped once global placement has used them.
proc release_partial_blockages {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# ROWS
# Rows outside a horizontal band are removed, so nothing is placed there:
# no cells, taps or rails.
proc keep_rows_in_band {low high} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $low] || [$box yMax] > [um $high]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

# SIDE PINS IN ORDER
# Slots on the tracks of horizontal layers along the west or east edge,
# every step-th track of each layer, inside a band and clear of that
# layer's supply straps. The names take the slots in order from the north,
# spread evenly over them.
proc horizontal_strap_spans {layer_name} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getName] eq $layer_name} {
          set spacing [$layer getSpacing [$box getDX] [$box getDY]]
          lappend spans [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

proc side_pin_slots {layer_steps low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach {layer_name step} $layer_steps {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set spans [horizontal_strap_spans $layer_name]
    set coords [lsort -integer [[$block findTrackGrid $layer] getGridY]]
    set k 0
    foreach y $coords {
      if {$y - $half < [um $low] || $y + $half > [um $high]} {
        continue
      }
      if {[incr k] % $step != 0} {
        continue
      }
      set blocked 0
      foreach span $spans {
        lassign $span span_low span_high
        if {$y + $half > $span_low && $y - $half < $span_high} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -integer -decreasing -index 0 $slots]
}

proc place_side_pins {names side layer_steps low high depth} {
  set slots [side_pin_slots $layer_steps $low $high]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] slots on the $side edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$side eq "west" ? [$die xMin] + [um $depth] / 2 : [$die xMax] - [um $depth] / 2}]
  set layers_used [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {$i * [llength $slots] / $count}]] y layer_name
    set width [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list [dbu $x] [dbu $y]] \
      -pin_size [list $depth [dbu $width]]
    dict incr layers_used $layer_name
  }
  return [list [llength $slots] $layers_used]
}

# Pins of the given edges at their released edge, layer and centre, from a
# pin order file of the views (edge layer position_um pin), but for those
# placed otherwise.
proc place_released_pins {pin_file edges skipped depth} {
  set die [[ord::get_db_block] getDieArea]
  set placed 0
  set channel [open $pin_file]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge layer_name position name
    if {$edge ni $edges || $name in $skipped} {
      continue
    }
    set width [dbu [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    switch $edge {
      east { set location [list [expr {[dbu [$die xMax]] - $depth / 2}] $position]; set size [list $depth $width] }
      west { set location [list [expr {[dbu [$die xMin]] + $depth / 2}] $position]; set size [list $depth $width] }
      south { set location [list $position [expr {[dbu [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $position [expr {[dbu [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr placed
  }
  close $channel
  return $placed
}

# Bits of a port bus from bit 0, or the port itself when it is one bit.
proc bus_bits {base} {
  set block [ord::get_db_block]
  if {[$block findBTerm $base] ne "NULL"} {
    return [list $base]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$base\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$base\[$i\]"
  }
  if {[llength $bits] == 0} {
    error "no port $base"
  }
  return $bits
}
