proc check_floorplan {} {
  global width height die
  # OUTLINE AND SLICES
  verdict outline_ratio [near [expr {$width / $height}] 1.2 0.02] [format "%.3f x %.3f" $width $height]
  set slices [insts_of_master txc_slice]
  set spine_low 0
  set spine_high [$die yMax]
  set orient_ok [expr {[llength $slices] == 4}]
  foreach slice $slices {
    set box [$slice getBBox]
    set north [expr {[$box yMin] > [$die yMax] / 2}]
    if {($north && [$slice getOrient] ne "R0") || (!$north && [$slice getOrient] ne "MX")} {
      set orient_ok 0
    }
    if {$north} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
  verdict slice_orientation $orient_ok "north R0, south MX, pin edges on the spine"
  verdict spine [expr {$spine_high > $spine_low}] [format "%.3f um high" [dbu [expr {$spine_high - $spine_low}]]]

  # CHANNELS
  # Gaps between slices and from slices to the die edge, at most 12 um.
  set widest 0
  set xs {}
  set ys {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  set xs [lsort -unique -index 0 -integer $xs]
  set ys [lsort -unique -index 0 -integer $ys]
  set widest [expr {max([lindex $xs 0 0] - [$die xMin], [$die xMax] - [lindex $xs end 1], [lindex $xs 1 0] - [lindex $xs 0 1],
    [lindex $ys 0 0] - [$die yMin], [$die yMax] - [lindex $ys end 1])}]
  verdict channels [expr {[dbu $widest] <= 12.0}] [format "widest %.3f um" [dbu $widest]]

  # PLAIN CHANNELS
  # Rows, and so placed cells, only between the slices' spine edges.
  set outside_rows 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      incr outside_rows
    }
  }
  set outside_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      incr outside_cells
    }
  }
  verdict plain_channels [expr {$outside_rows == 0 && $outside_cells == 0}] "$outside_rows rows and $outside_cells cells outside the spine"

  # WEST PIN ORDER
  # The texture pipeline's order from the north, inside the spine's band.
  set expected {}
  set order_file [open [file join [file dirname [info script]] .. txc_top west_pins.txt]]
  foreach bus [split [string trim [read $order_file]] \n] {
    lappend expected {*}[bus_bits [string trim $bus]]
  }
  close $order_file
  set placed {}
  set outside_band 0
  foreach name $expected {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    lappend placed [list $name [$box yCenter]]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
      incr outside_band
    }
  }
  set order [lmap pair [lsort -integer -decreasing -index 1 $placed] {lindex $pair 0}]
  verdict west_pin_order [expr {$order eq $expected && $outside_band == 0}] \
    "[llength $expected] pins, [expr {$order eq $expected ? "in order" : "out of order"}], $outside_band outside the spine's band"

  # M6 TRACK ALIGNMENT
  set misaligned 0
  set lines {}
  foreach copy [slice_copy_tracks] {
    lassign $copy name orient y_low slice_height tracks
    if {![slice_copy_aligned $y_low $slice_height $orient]} {
      incr misaligned
    }
    lappend lines "$name $orient [llength $tracks]"
  }
  verdict slice_track_alignment [expr {$misaligned == 0 && [llength $lines] == 4}] "$misaligned of [llength $lines] copies off the top's M6 tracks"

  # PINS
  set sides {req_ west tex_ west l2_ east ring_ south core_clk south ring_clk south scan_ south}
  set misplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want south
    foreach {prefix side} $sides {
      if {[string match $prefix* $name]} {
        set want $side
      }
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "north"}]
      if {$side ne $want} {
        lappend misplaced $name
      }
    }
  }
  verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge [lrange $misplaced 0 3]"

  # RELEASED PIN ORDER
  # The chip holds the top's pins where release 1.1 put them, so every pin
  # keeps its edge, layer and position, to the nanometre.
  set pin_file [expr {[info exists ::env(CHECK_TOP_PINS)] ? $::env(CHECK_TOP_PINS) : [file join [file dirname [info script]] .. .. doc pins txc_top.pins]}]
  set listed [dict create]
  set channel [open $pin_file]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line edge layer position name
    dict set listed $name [list $edge $layer [format %.3f $position]]
  }
  close $channel
  set moved {}
  set pin_count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "north"}]
    set position [format %.3f [dbu [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]]]
    if {![dict exists $listed $name] || [dict get $listed $name] ne [list $edge $layer $position]} {
      lappend moved $name
    }
  }
  verdict released_pins [expr {[llength $moved] == 0 && $pin_count == [dict size $listed]}] \
    "$pin_count pins against [dict size $listed] in [file tail $pin_file], [llength $moved] moved [lrange $moved 0 3]"

  # RESERVED M7 TRACKS
  set reserved [reserved_track_coords txc_top]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set kept [[[ord::get_db_block] findTrackGrid $m7] getGridX]
  set open_reserved 0
  foreach coord $reserved {
    if {$coord in $kept} {
      incr open_reserved
    }
  }
  set straps_on_reserved 0
  set half [expr {[$m7 getWidth] / 2}]
  set reserved_set [dict create]
  foreach coord $reserved {
    dict set reserved_set $coord 1
  }
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          foreach coord $reserved {
            if {[$box xMax] > $coord - $half && [$box xMin] < $coord + $half} {
              incr straps_on_reserved
            }
          }
        }
      }
    }
  }
  verdict reserved_m7_tracks [expr {$open_reserved == 0 && $straps_on_reserved == 0}] \
    "[llength $reserved] reserved, $open_reserved routable, $straps_on_reserved supply shapes on them"
  verdict signal_layers [expr {[lindex [split $::signal_layers -] 1] eq "M7"}] "signal $::signal_layers"

  # V7 CUTS AT M7 STRAP ENDS
  # Every V7 cut of the grid needs 11 nm of M7 beyond it along the strap
  # (V7.M7.EN.1), from the strap or from the via's own M7, over the whole die.
  set enclosure [um 0.011]
  set cuts 0
  set short_ends 0
  foreach net_name {VDD VSS} {
    set m7_spans {}
    set cut_boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M7"} {
            dict lappend m7_spans [$box xMin] [list [$box yMin] [$box yMax]]
          }
          continue
        }
        set via_m7 {}
        set via_cuts {}
        foreach shape [$box getViaBoxes] {
          switch [[$shape getTechLayer] getName] {
            M7 { set via_m7 [list [$shape yMin] [$shape yMax]] }
            V7 { lappend via_cuts [list [$shape xMin] [$shape yMin] [$shape yMax]] }
          }
        }
        foreach cut $via_cuts {
          lappend cut_boxes [concat $cut [list $via_m7]]
        }
      }
    }
    foreach cut $cut_boxes {
      lassign $cut x low high via_m7
      incr cuts
      set spans [expr {[dict exists $m7_spans [expr {$x}]] ? [dict get $m7_spans $x] : {}}]
      if {$via_m7 ne ""} {
        lappend spans $via_m7
      }
      set enclosed 0
      foreach span $spans {
        lassign $span span_low span_high
        if {$span_low <= $low - $enclosure && $span_high >= $high + $enclosure} {
          set enclosed 1
        }
      }
      if {!$enclosed} {
        incr short_ends
      }
    }
  }
  verdict v7_strap_ends [expr {$cuts > 0 && $short_ends == 0}] "$short_ends of $cuts V7 cuts without 11 nm of M7 along the strap"
}
