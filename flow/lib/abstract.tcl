# OBSTRUCTION REWRITE
# Copies the router's abstract with the obstructions of each layer in
# replaced, a dict of layer to rectangles in database units, put in place
# of its own. Given pin_shapes, each RECT of a pin is passed to it with the
# pin's name, its layer and the rectangle in database units. It returns
# the rectangles to write instead, or an empty list to keep the line.
proc write_obstructions {raw_path lef_path replaced {pin_shapes {}}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set source [open $raw_path]
  set lines [split [read $source] \n]
  close $source
  set out [open $lef_path.tmp w]
  set in_obs 0
  set layer ""
  set pin ""
  set pin_layer ""
  set written [dict create]
  foreach line $lines {
    set words [string trim $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {$pin ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
      set pin ""
    }
    if {$pin ne "" && [lindex $words 0] eq "LAYER"} {
      set pin_layer [lindex $words 1]
    }
    if {$pin ne "" && $pin_shapes ne "" && [lindex $words 0] eq "RECT"} {
      set rect [lmap value [lrange $words 1 4] {expr {round($value * $units)}}]
      set rects [{*}$pin_shapes $pin $pin_layer $rect]
      if {[llength $rects] > 0} {
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        }
        continue
      }
    }
    if {$words eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
      set in_obs 0
    }
    if {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      puts $out $line
      if {[dict exists $replaced $layer]} {
        foreach rect [dict get $replaced $layer] {
          lassign $rect x1 y1 x2 y2
          puts $out [format "      RECT %.3f %.3f %.3f %.3f ;" [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        }
        dict set written $layer 1
      }
      continue
    }
    if {$in_obs && [dict exists $replaced $layer] && [lindex $words 0] eq "RECT"} {
      continue
    }
    puts $out $line
  }
  close $out
  foreach layer_name [dict keys $replaced] {
    if {![dict exists $written $layer_name]} {
      error "ABSTRACT the router's abstract has no $layer_name obstruction to replace"
    }
  }
  file rename -force $lef_path.tmp $lef_path
}

# The hand-off views source this file for the procedure above alone.
if {[info exists ::abstract_procedures_only]} {
  return
}

source [file join [file dirname [info script]] .. txc_slice setup.tcl]

stage_open $::env(VIEW_STAGE)
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

# LEF ABSTRACT
# The router's abstract blocks every occupied layer in full. Its M6
# obstruction is then cut into strips that leave each reserved track and the
# spacing to it open for the top, and it starts above the pin row. The M5
# obstruction starts above the pin row too, which stays open except for the
# M5 straps that cross it.
set raw [file join $abstract_dir $block_name.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw
set m5 [[[ord::get_db] getTech] findLayer M5]
set m6 [[[ord::get_db] getTech] findLayer M6]
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set die [[ord::get_db_block] getDieArea]

set pin_top 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_top [expr {max($pin_top, [$box yMax])}]
      }
    }
  }
}
set m5_floor [expr {$pin_top + [$m5 getSpacing]}]

# M6 over the pin row
# The top lands its V5 cuts on the M5 pins, so M6 has an opening over each
# pin, as wide as a V5 pad and its spacing, up to the spacing above the row.
# Between the openings M6 stays blocked, so no top wire runs along the row
# off the reserved tracks. The slice's own M6 must all lie above the row.
set m6_floor [expr {$pin_top + [$m6 getSpacing]}]
set pad_half 0
foreach box [[[[ord::get_db] getTech] findVia VIA56] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    set pad_half [expr {max($pad_half, [$box xMax])}]
  }
}
if {$pad_half == 0} {
  error "ABSTRACT no M6 pad in the kit's V5 via"
}
set openings {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] < $m6_floor} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend openings [list [expr {$centre - $pad_half - [$m6 getSpacing]}] [expr {$centre + $pad_half + [$m6 getSpacing]}]]
      }
    }
  }
}
set pin_row_blocks {}
set low [$die xMin]
foreach opening [lsort -integer -index 0 $openings] {
  lassign $opening left right
  if {$left > $low} {
    lappend pin_row_blocks [list $low [$die yMin] $left $m6_floor]
  }
  set low [expr {max($low, $right)}]
}
if {[$die xMax] > $low} {
  lappend pin_row_blocks [list $low [$die yMin] [$die xMax] $m6_floor]
}
set m6_lowest [$die yMax]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        set m6_lowest [expr {min($m6_lowest, [$box yMin])}]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        set m6_lowest [expr {min($m6_lowest, [$shape yMin])}]
      }
      continue
    }
    # via pad on M6, from the via's origin
    set via [$shape getTechVia]
    set origin [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set m6_lowest [expr {min($m6_lowest, $origin + [$box yMin])}]
      }
    }
  }
}
set strips {}
set low $m6_floor
foreach coord [reserved_track_coords $block_name] {
  set high [expr {$coord - $clearance}]
  if {$high > $low} {
    lappend strips [list $low $high]
  }
  set low [expr {$coord + $clearance}]
}
if {[$die yMax] > $low} {
  lappend strips [list $low [$die yMax]]
}
set m6_open [lindex $strips 0 0]
if {$m6_lowest < $m6_open} {
  error "ABSTRACT slice M6 at y [dbu $m6_lowest] lies in the pin row below [dbu $m6_open]"
}
puts "ABSTRACT M6 openings over [llength $openings] pins up to [dbu $m6_open], lowest slice M6 at [dbu $m6_lowest]"

# Only the M5 straps that reach the pin row block it. The grid's other M5
# straps end above the row, between the pins' columns.
set m5_rects [list [list [$die xMin] $m5_floor [$die xMax] [$die yMax]]]
foreach span [strap_spans M5 [$die yMin] $m5_floor] {
  lassign $span low high
  lappend m5_rects [list $low [$die yMin] $high $m5_floor]
}
set replaced [dict create M5 $m5_rects]
foreach strip $strips {
  lassign $strip y1 y2
  dict lappend replaced M6 [list [$die xMin] $y1 [$die xMax] $y2]
}
foreach rect $pin_row_blocks {
  dict lappend replaced M6 $rect
}

# SUPPLY PIN SHAPES
# Each M6 supply strap is written as shapes that meet end to end, each
# centred on one of the strap's V5 cuts, where the slice draws its current.
# A drop analysis at the top takes each shape's current at its middle, so
# one shape the whole strap long put the copy's current on its centre line.
set cut_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA56"} {
        lassign [$box getViaXY] x y
        dict lappend cut_columns "$net_name $y" $x
      }
    }
  }
}

proc split_at_cuts {net_name x1 y1 x2 y2} {
  set key "$net_name [expr {($y1 + $y2) / 2}]"
  if {![dict exists $::cut_columns $key]} {
    error "ABSTRACT $net_name strap at y [dbu [expr {($y1 + $y2) / 2}]] has no V5 cut"
  }
  set cuts [lsort -integer -unique [dict get $::cut_columns $key]]
  set rects {}
  set low $x1
  for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set high [expr {([lindex $cuts $index] + [lindex $cuts [expr {$index + 1}]]) / 2}]
    lappend rects [list $low $y1 $high $y2]
    set low $high
  }
  lappend rects [list $low $y1 $x2 $y2]
  return $rects
}

set split_shapes 0
proc supply_pin_shapes {pin layer rect} {
  if {$pin ni {VDD VSS} || $layer ne "M6"} {
    return {}
  }
  set rects [split_at_cuts $pin {*}$rect]
  incr ::split_shapes [llength $rects]
  return $rects
}
write_obstructions $raw [file join $abstract_dir $block_name.lef] $replaced supply_pin_shapes
puts "ABSTRACT $split_shapes M6 supply pin shapes, each centred on a V5 cut"
puts "ABSTRACT [llength $strips] M6 obstruction strips around [llength [reserved_track_coords $block_name]] reserved tracks"
