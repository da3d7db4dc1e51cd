proc shape_boxes {shape layer_name} {
  set boxes {}
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      return {}
    }
    set center [$shape getViaXY]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        lappend boxes [list [expr {[$box xMin] + [lindex $center 0]}] [expr {[$box yMin] + [lindex $center 1]}] \
          [expr {[$box xMax] + [lindex $center 0]}] [expr {[$box yMax] + [lindex $center 1]}]]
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

# CLOCK TRUNKS AND LEAVES
# Trunk wiring must stay on the trunk layers. A via stack into a pin may
# jog on a lower layer, so only segments longer than a stub count. Leaf
# nets may use the lower layers to reach their pins, and their segments
# there are only counted.
proc segments_below {net allowed stub} {
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    if {$layer ni $allowed && $length > $stub} {
      incr count
      if {$stub > 0} {
        puts "RULES trunk miss: [$net getName] $layer length $length"
      }
    }
  }
  return $count
}

proc clock_layer_counts {block stub} {
  set allowed $::rules_trunk_layers($block)
  set counts [dict create trunk_nets 0 trunk_unrouted 0 trunk_misses 0 leaf_nets 0 leaf_segments_below 0]
  dict for {name level} [clock_net_levels] {
    set net [[ord::get_db_block] findNet $name]
    dict incr counts ${level}_nets
    if {$level eq "trunk"} {
      if {[$net getWire] eq "NULL"} {
        dict incr counts trunk_unrouted
      }
      dict incr counts trunk_misses [segments_below $net $allowed $stub]
    } else {
      dict incr counts leaf_segments_below [segments_below $net $allowed 0]
    }
  }
  return $counts
}

# TOP WIRING OVER THE SLICES
# Inside each slice copy the top may wire M6 only on the slice's reserved
# tracks. Via pads over the slice pins are pin access and only counted.
proc slice_overlay_counts {} {
  lassign $::rules_reserved(txc_slice) layer_name
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set copies {}
  foreach copy [slice_copy_tracks] {
    lassign $copy name orient y_low height tracks
    lappend copies [[[ord::get_db_block] findInst $name] getBBox] $tracks
  }
  set counts [dict create on_reserved 0 off_reserved 0 pin_pads 0 nets_on_reserved 0]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [wired_signal_nets] {
    set wire [$net getWire]
    set on_net 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set is_via [$shape isVia]
      foreach box [shape_boxes $shape $layer_name] {
        lassign $box x1 y1 x2 y2
        foreach {outline tracks} $copies {
          if {$x2 <= [$outline xMin] || $x1 >= [$outline xMax] || $y2 <= [$outline yMin] || $y1 >= [$outline yMax]} {
            continue
          }
          if {$is_via} {
            dict incr counts pin_pads
            continue
          }
          set centre [expr {($y1 + $y2) / 2}]
          set on_track 0
          foreach coord $tracks {
            if {abs($centre - $coord) <= $half} {
              set on_track 1
              break
            }
          }
          if {$on_track} {
            dict incr counts on_reserved
            set on_net 1
          } else {
            dict incr counts off_reserved
            puts "RULES top wire off the slice reserved tracks: [$net getName] $layer_name $box"
          }
        }
      }
    }
    dict incr counts nets_on_reserved $on_net
  }
  return $counts
}

proc rules_report {chip block path} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [reserved_track_hits $block] hits wired bands
  lassign [padding_misses] padding padded
  set clocks [clock_layer_counts $block [expr {round(1.0 * $units)}]]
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
  set overlay_failed 0
  if {$block eq "txc_top"} {
    set overlay [slice_overlay_counts]
    dict for {key value} $overlay {
      puts $out "slice_overlay_$key $value"
    }
    puts "RULES top over the slices: [dict get $overlay on_reserved] segments of [dict get $overlay nets_on_reserved] nets on reserved tracks, [dict get $overlay off_reserved] off them, [dict get $overlay pin_pads] pin via pads"
    set overlay_failed [expr {[dict get $overlay off_reserved] > 0 || [dict get $overlay nets_on_reserved] == 0}]
  }
  close $out
  puts "RULES report: $path"
  puts "RULES reserved track segments $hits, padding misses $padding of $padded, trunk misses $trunk on [dict get $clocks trunk_nets] trunk nets, [dict get $clocks leaf_segments_below] leaf segments below [lindex $::rules_trunk_layers($block) 0] on [dict get $clocks leaf_nets] leaf nets"
  if {$wired == 0} {
    puts "RULES the database has no signal wiring"
  }
  if {$hits > 0 || $padding > 0 || $trunk > 0 || $wired == 0 || [dict get $clocks trunk_nets] == 0 || [dict get $clocks trunk_unrouted] > 0 || $overlay_failed} {
    exit 1
  }
}
