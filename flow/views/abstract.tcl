set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib floorplan.tcl]
set abstract_procedures_only 1
source [file join $flow_dir lib abstract.tcl]
source [file join $flow_dir rules tracks.tcl]
source $::env(RULES_FILE)

set_thread_count 4
read_db $::env(VIEW_DB)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set block_name [$block getName]
set die [$block getDieArea]

# LEF ABSTRACT
# The router's abstract blocks every occupied layer in full. Two kinds of
# opening are cut into it. Each reserved track stays open, with its spacing,
# for the routes of the level above. Along an edge that holds pins on a
# layer, a band as deep as the pins plus spacing stays open, so that a wire
# from outside reaches the pins without running into the obstruction. The
# band is obstructed again only where the block has its own shapes.
set raw $::env(VIEW_RAW_LEF)
write_abstract_lef -bloat_occupied_layers $raw

# PIN BANDS
# Depth from each edge for each layer that holds pins there.
set depths [dict create]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set spacing [$layer getSpacing]
      set reach {}
      if {[$box xMin] == [$die xMin]} {
        lappend reach west [expr {[$box xMax] - [$die xMin]}]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend reach east [expr {[$die xMax] - [$box xMin]}]
      }
      if {[$box yMin] == [$die yMin]} {
        lappend reach south [expr {[$box yMax] - [$die yMin]}]
      }
      if {[$box yMax] == [$die yMax]} {
        lappend reach north [expr {[$die yMax] - [$box yMin]}]
      }
      if {[llength $reach] == 0} {
        error "ABSTRACT pin [$bterm getName] on $name lies off the die edge"
      }
      foreach {edge depth} $reach {
        set depth [expr {$depth + $spacing}]
        if {![dict exists $depths $name $edge] || [dict get $depths $name $edge] < $depth} {
          dict set depths $name $edge $depth
        }
      }
      lappend pin_boxes [list [$bterm getNet] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc band_regions {layer_name} {
  set die [[ord::get_db_block] getDieArea]
  set regions {}
  if {![dict exists $::depths $layer_name]} {
    return {}
  }
  dict for {edge depth} [dict get $::depths $layer_name] {
    switch $edge {
      west {lappend regions [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]]}
      east {lappend regions [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]]}
      south {lappend regions [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]]}
      north {lappend regions [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]]}
    }
  }
  return $regions
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc clip {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# Macros keep clear of every band, since their shapes are not gathered.
dict for {layer_name edges} $depths {
  foreach region [band_regions $layer_name] {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[overlaps $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        error "ABSTRACT macro [$inst getName] reaches into the $layer_name pin band"
      }
    }
  }
}

# RESERVED TRACKS
# Windows of the track width plus spacing on each side, across the die.
lassign $rules_reserved($block_name) reserved_name
set reserved_layer [$tech findLayer $reserved_name]
if {[$reserved_layer getDirection] ne "VERTICAL"} {
  error "ABSTRACT reserved tracks on $reserved_name are expected to run north to south"
}
set clearance [expr {[$reserved_layer getWidth] / 2 + [$reserved_layer getSpacing]}]
set windows {}
foreach coord [reserved_track_coords $block_name] {
  lappend windows [list [expr {$coord - $clearance}] [$die yMin] [expr {$coord + $clearance}] [$die yMax]]
}

# SHAPES IN THE OPENINGS
# Every wire, via pad and strap of the block is gathered where it falls in
# a pin band of its layer. A net's own shapes that touch its pin are part
# of the pin and stay open. A shape in a reserved window is a fault.
set band_shapes [dict create]
set window_hits {}
set bands [dict create]
dict for {layer_name edges} $depths {
  dict set bands $layer_name [band_regions $layer_name]
}

proc gather {net layer_name rect} {
  if {$layer_name eq $::reserved_name} {
    foreach window $::windows {
      if {[overlaps $rect $window]} {
        lappend ::window_hits "[$net getName] $layer_name [lmap value $rect {dbu $value}]"
      }
    }
  }
  if {![dict exists $::bands $layer_name]} {
    return
  }
  foreach region [dict get $::bands $layer_name] {
    if {![overlaps $rect $region]} {
      continue
    }
    foreach pin $::pin_boxes {
      lassign $pin pin_net pin_layer
      if {$pin_net eq $net && $pin_layer eq $layer_name && [overlaps $rect [lrange $pin 2 5]]} {
        return
      }
    }
    dict lappend ::band_shapes $layer_name [clip $rect $region]
  }
}

proc via_rects {via origin_x origin_y} {
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend rects [list [$layer getName] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
  }
  return $rects
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach rect [via_rects $via $x $y] {
          gather $net [lindex $rect 0] [lrange $rect 1 4]
        }
      } else {
        gather $net [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach rect [via_rects $via $x $y] {
        gather $net [lindex $rect 0] [lrange $rect 1 4]
      }
    } else {
      gather $net [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach pin $pin_boxes {
  lassign $pin net layer_name
  if {$layer_name eq $reserved_name} {
    foreach window $windows {
      if {[overlaps [lrange $pin 2 5] $window]} {
        lappend window_hits "pin [$net getName] $layer_name"
      }
    }
  }
}
if {[llength $window_hits] > 0} {
  puts [join [lrange $window_hits 0 19] \n]
  error "ABSTRACT [llength $window_hits] shapes lie on or beside reserved $reserved_name tracks"
}

# OBSTRUCTIONS BY LAYER
# Outside the bands the layer stays blocked, on the reserved layer in strips
# between the windows.
set replaced [dict create]
foreach layer_name [lsort -unique [concat [dict keys $depths] $reserved_name]] {
  set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $depths $layer_name]} {
    dict for {edge depth} [dict get $depths $layer_name] {
      lassign $inner x1 y1 x2 y2
      switch $edge {
        west {set inner [list [expr {$x1 + $depth}] $y1 $x2 $y2]}
        east {set inner [list $x1 $y1 [expr {$x2 - $depth}] $y2]}
        south {set inner [list $x1 [expr {$y1 + $depth}] $x2 $y2]}
        north {set inner [list $x1 $y1 $x2 [expr {$y2 - $depth}]]}
      }
    }
  }
  lassign $inner x1 y1 x2 y2
  set rects {}
  if {$layer_name eq $reserved_name} {
    set low $x1
    foreach window $windows {
      lassign $window window_low - window_high
      if {$window_low > $low} {
        lappend rects [list $low $y1 [expr {min($window_low, $x2)}] $y2]
      }
      set low [expr {max($low, $window_high)}]
    }
    if {$x2 > $low} {
      lappend rects [list $low $y1 $x2 $y2]
    }
  } else {
    lappend rects $inner
  }
  if {[dict exists $band_shapes $layer_name]} {
    lappend rects {*}[lsort -unique [dict get $band_shapes $layer_name]]
  }
  dict set replaced $layer_name $rects
}

write_obstructions $raw $::env(VIEW_LEF) $replaced

dict for {layer_name edges} $depths {
  set bands_text [lmap {edge depth} $edges {format "%s %.3f um" $edge [dbu $depth]}]
  set count [expr {[dict exists $band_shapes $layer_name] ? [llength [lsort -unique [dict get $band_shapes $layer_name]]] : 0}]
  puts "ABSTRACT $layer_name pin bands [join $bands_text {, }], $count block shapes in them"
}
puts "ABSTRACT $reserved_name open on [llength $windows] reserved tracks, [llength [dict get $replaced $reserved_name]] strips"
