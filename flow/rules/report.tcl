# Via metal as {layer x1 y1 x2 y2}
proc via_layer_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  if {$via eq "NULL"} {
    error "via shape without a via definition"
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc shape_boxes {shape layer_name} {
  set boxes {}
  if {[$shape isVia]} {
    foreach box [via_layer_boxes $shape] {
      if {[lindex $box 0] eq $layer_name} {
        lappend boxes [lrange $box 1 4]
      }
    }
  } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

proc wired_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# SIGNAL WIRING ON RESERVED TRACKS
proc reserved_track_hits {block} {
  lassign $::rules_reserved($block) layer_name
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half [expr {[$layer getWidth] / 2}]
  set bands {}
  foreach coord [reserved_track_coords $block] {
    lappend bands [expr {$coord - $half}] [expr {$coord + $half}]
  }
  set hits 0
  set wired 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [wired_signal_nets] {
    set wire [$net getWire]
    incr wired
    $iterator begin $wire
    while {[$iterator next $shape]} {
      foreach box [shape_boxes $shape $layer_name] {
        lassign $box x1 y1 x2 y2
        if {$horizontal} {
          set low $y1
          set high $y2
        } else {
          set low $x1
          set high $x2
        }
        foreach {band_low band_high} $bands {
          if {$high > $band_low && $low < $band_high} {
            incr hits
            puts "RULES reserved track hit: [$net getName] $layer_name $box"
          }
        }
      }
    }
  }
  return [list $hits $wired [expr {[llength $bands] / 2}]]
}

# PADDING
proc padding_misses {} {
  set padded [dict create]
  foreach name $::rules_padded_masters {
    dict set padded $name 1
  }
  set site_width 0
  foreach row [[ord::get_db_block] getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  set rows [dict create]
  set padded_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set is_padded [dict exists $padded [$master getName]]
    if {$is_padded} {
      incr padded_count
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$inst getName]]
  }
  set misses 0
  dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {$previous ne {}} {
        set need [expr {([lindex $previous 2] + [lindex $cell 2]) * $site_width}]
        set gap [expr {[lindex $cell 0] - [lindex $previous 1]}]
        if {$need > 0 && $gap < $need && $gap >= 0} {
          incr misses
          puts "RULES padding miss: [lindex $previous 3] [lindex $cell 3] gap $gap"
        }
      }
      set previous $cell
    }
  }
  return [list $misses $padded_count]
}

# CLOCK LEVELS
# clock_net_levels takes a net that drives only macro clock pins for a leaf.
# A net into a partition's clock pin is a trunk, as in clock_trunk_nets, and
# is counted apart.
proc rules_clock_levels {partitions} {
  set levels [clock_net_levels]
  dict for {name level} $levels {
    if {$level eq "trunk"} {
      continue
    }
    if {[drives_partition [[ord::get_db_block] findNet $name] $partitions]} {
      dict set levels $name partition
    }
  }
  return $levels
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Pin shapes as {pin layer x1 y1 x2 y2}
proc net_pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pins [list $iterm [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

# CLOCK TRUNKS
# Wire of a trunk below the trunk layers is pin access only when it forms
# one connected piece with pins of the net and reaches, in width plus
# height, at most one stub for each pin it joins, as a via stack into a pin
# does. Any other piece, a jog between two trunk-layer wires included, is a
# miss, returned with its boxes.
proc trunk_pieces_below {net allowed stub} {
  set nodes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set group {}
      foreach box [via_layer_boxes $shape] {
        if {[lindex $box 0] ni $allowed} {
          lappend group $box
        }
      }
      if {[llength $group] > 0} {
        lappend nodes $group
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend nodes [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }

  # Pieces joined where boxes on one layer touch
  set pieces {}
  foreach group $nodes {
    set merged $group
    set kept {}
    foreach piece $pieces {
      set joined 0
      foreach a $piece {
        foreach b $merged {
          if {[lindex $a 0] eq [lindex $b 0] && [boxes_touch [lrange $a 1 4] [lrange $b 1 4]]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set merged [concat $merged $piece]
      } else {
        lappend kept $piece
      }
    }
    set pieces [concat $kept [list $merged]]
  }

  set pins [net_pin_boxes $net]
  set misses {}
  set access 0
  foreach piece $pieces {
    set touched {}
    set layers {}
    lassign [lindex $piece 0] layer x_low y_low x_high y_high
    foreach box $piece {
      lassign $box layer x1 y1 x2 y2
      set x_low [expr {min($x_low, $x1)}]
      set y_low [expr {min($y_low, $y1)}]
      set x_high [expr {max($x_high, $x2)}]
      set y_high [expr {max($y_high, $y2)}]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      foreach pin $pins {
        lassign $pin owner pin_layer
        if {$owner ni $touched && $pin_layer eq $layer && [boxes_touch [lrange $pin 2 5] [lrange $box 1 4]]} {
          lappend touched $owner
        }
      }
    }
    set reach [expr {$x_high - $x_low + $y_high - $y_low}]
    if {[llength $touched] > 0 && $reach <= $stub * [llength $touched]} {
      incr access
    } else {
      lappend misses [list [lsort $layers] $reach [llength $touched] $x_low $y_low $piece]
    }
  }
  return [list $access $misses]
}

proc segments_below {net allowed} {
  set count 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
      incr count
    }
  }
  return $count
}

# Leaf nets may use the lower layers to reach their pins, and their
# segments there are only counted.
proc clock_layer_counts {block partitions stub} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set allowed $::rules_trunk_layers($block)
  set counts [dict create trunk_nets 0 trunk_partition_nets 0 trunk_unrouted 0 trunk_access_pieces 0 \
    trunk_misses 0 trunk_miss_nets 0 leaf_nets 0 leaf_segments_below 0]
  dict for {name level} [rules_clock_levels $partitions] {
    set net [[ord::get_db_block] findNet $name]
    if {$level eq "leaf"} {
      dict incr counts leaf_nets
      if {[$net getWire] ne "NULL"} {
        dict incr counts leaf_segments_below [segments_below $net $allowed]
      }
      continue
    }
    dict incr counts trunk_nets
    if {$level eq "partition"} {
      dict incr counts trunk_partition_nets
    }
    if {[$net getWire] eq "NULL"} {
      dict incr counts trunk_unrouted
      puts "RULES trunk unrouted: $name"
      continue
    }
    lassign [trunk_pieces_below $net $allowed $stub] access misses
    dict incr counts trunk_access_pieces $access
    dict incr counts trunk_misses [llength $misses]
    if {[llength $misses] > 0} {
      dict incr counts trunk_miss_nets
    }
    foreach miss $misses {
      lassign $miss layers reach pins x y
      puts [format "RULES trunk miss: %s %s reach %.3f um, %d pins, at %.3f %.3f" $name [join $layers ,] \
        [expr {double($reach) / $units}] $pins [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  return $counts
}

# TOP WIRING OVER THE SLICES
# The slice keeps its reserved M6 tracks free for the top, and its own M6
# wiring lies between them, so top M6 over a copy must sit on a reserved
# track. A via pad is pin access where it lands on a pin of the copy.
proc slice_pin_boxes {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $pins
}

proc slice_overlay_counts {} {
  lassign $::rules_reserved(txc_slice) layer_name
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set copies {}
  foreach copy [slice_copy_tracks] {
    lassign $copy name orient y_low height tracks
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    lappend copies [dict create name $name orient $orient aligned [slice_copy_aligned $y_low $height $orient] \
      outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] tracks $tracks pins [slice_pin_boxes $inst] \
      segments 0 off_reserved 0 pin_pads 0 nets {}]
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [wired_signal_nets] {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set is_via [$shape isVia]
      foreach box [shape_boxes $shape $layer_name] {
        lassign $box x1 y1 x2 y2
        for {set k 0} {$k < [llength $copies]} {incr k} {
          set copy [lindex $copies $k]
          lassign [dict get $copy outline] ox1 oy1 ox2 oy2
          if {$x2 <= $ox1 || $x1 >= $ox2 || $y2 <= $oy1 || $y1 >= $oy2} {
            continue
          }
          set at_pin 0
          if {$is_via} {
            foreach pin [dict get $copy pins] {
              if {[boxes_touch $pin $box]} {
                set at_pin 1
                break
              }
            }
          }
          if {$at_pin} {
            dict incr copy pin_pads
            lset copies $k $copy
            continue
          }
          dict incr copy segments
          set on_track 0
          foreach coord [dict get $copy tracks] {
            if {$y1 >= $coord - $half && $y2 <= $coord + $half} {
              set on_track 1
              break
            }
          }
          if {!$on_track} {
            dict incr copy off_reserved
            puts "RULES top wire off the reserved tracks of [dict get $copy name]: [$net getName] $layer_name $box"
          }
          if {[$net getName] ni [dict get $copy nets]} {
            dict lappend copy nets [$net getName]
          }
          lset copies $k $copy
        }
      }
    }
  }
  return $copies
}

proc rules_report {block partitions path} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [reserved_track_hits $block] hits wired bands
  lassign [padding_misses] padding padded
  set clocks [clock_layer_counts $block $partitions [expr {round(1.0 * $units)}]]
  set trunk [dict get $clocks trunk_misses]
  set out [open $path w]
  puts $out "block $block"
  puts $out "reserved_layer [lindex $::rules_reserved($block) 0]"
  puts $out "reserved_tracks $bands"
  puts $out "wired_signal_nets $wired"
  puts $out "reserved_track_segments $hits"
  puts $out "padded_instances $padded"
  puts $out "padding_misses $padding"
  puts $out "trunk_layers $::rules_trunk_layers($block)"
  dict for {key value} $clocks {
    puts $out "$key $value"
  }
  puts "RULES report: $path"
  puts "RULES $block reserved [lindex $::rules_reserved($block) 0] track segments $hits on $bands tracks, padding misses $padding of $padded"
  set lowest [lindex $::rules_trunk_layers($block) 0]
  puts "RULES $block trunk misses $trunk on [dict get $clocks trunk_miss_nets] of [dict get $clocks trunk_nets] trunk nets\
    ([dict get $clocks trunk_partition_nets] into partition clock pins), [dict get $clocks trunk_access_pieces] pin accesses\
    below $lowest, [dict get $clocks leaf_segments_below] leaf segments below $lowest on [dict get $clocks leaf_nets] leaf nets"

  # Top over the slices
  set overlay_failed 0
  if {[llength $partitions] > 0} {
    set copies [slice_overlay_counts]
    if {[llength $copies] == 0} {
      puts "RULES no slice copy in the database"
      set overlay_failed 1
    }
    set segments 0
    set off 0
    foreach copy $copies {
      set line [format "slice_overlay %s %s aligned %s segments %d off_reserved %d nets %d pin_pads %d" \
        [dict get $copy name] [dict get $copy orient] [expr {[dict get $copy aligned] ? "yes" : "no"}] \
        [dict get $copy segments] [dict get $copy off_reserved] [llength [dict get $copy nets]] [dict get $copy pin_pads]]
      puts $out $line
      puts "RULES $line"
      incr segments [dict get $copy segments]
      incr off [dict get $copy off_reserved]
      if {![dict get $copy aligned]} {
        set overlay_failed 1
      }
    }
    puts $out "slice_overlay_segments $segments"
    puts $out "slice_overlay_off_reserved $off"
    if {$off > 0} {
      set overlay_failed 1
    }
  }
  close $out

  if {$wired == 0} {
    puts "RULES the database has no signal wiring"
  }
  if {[dict get $clocks trunk_nets] == 0} {
    puts "RULES no clock trunk net found"
  }
  if {$hits > 0 || $padding > 0 || $trunk > 0 || $wired == 0 || [dict get $clocks trunk_nets] == 0 || [dict get $clocks trunk_unrouted] > 0 || $overlay_failed} {
    puts "RULES $block FAIL"
    exit 1
  }
  puts "RULES $block PASS"
}
