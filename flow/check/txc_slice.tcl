source [file join $flow_dir lib spares.tcl]

# BUFFER TREES
# Repair may put buffers or inverter pairs on a scan net, clock inverters
# among them, so cells are told apart by their Liberty function and not by
# name. The walk keeps the pins reached through an even number of
# inversions.
set inversions [dict create]

proc inversion {inst} {
  global inversions
  set name [[$inst getMaster] getName]
  if {![dict exists $inversions $name]} {
    set flip -1
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] > 0} {
      if {[get_property [lindex $cell 0] is_buffer]} {
        set flip 0
      } elseif {[get_property [lindex $cell 0] is_inverter]} {
        set flip 1
      }
    }
    dict set inversions $name $flip
  }
  return [dict get $inversions $name]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc buffered_sinks {net {parity 0} {depth 0}} {
  set sinks {}
  if {$depth > 16} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set flip [inversion $inst]
    if {$flip >= 0} {
      set out [buffer_output $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[buffered_sinks $out [expr {$parity ^ $flip}] [expr {$depth + 1}]]
      }
    } elseif {$parity == 0} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc buffered_port {net name {parity 0} {depth 0}} {
  if {$depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name && $parity == 0} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set flip [inversion $inst]
    set out [buffer_output $inst]
    if {[$iterm isInputSignal] && $flip >= 0 && $out ne "NULL"} {
      if {[buffered_port $out $name [expr {$parity ^ $flip}] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The net at the root of a buffer tree, or NULL for an odd count of
# inverters on the way.
proc buffered_driver {net} {
  set parity 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [inversion [$driver getInst]] < 0} {
      return [expr {$parity ? "NULL" : $net}]
    }
    set parity [expr {$parity ^ [inversion [$driver getInst]]}]
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc check_floorplan {} {
  global width height
  # OUTLINE AND UTILIZATION
  # Starting utilization counts the cells as synthesized, scan flops included,
  # and the macros, over the core. Taps and spare cells are left out, and
  # the spares' share is given beside it.
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[string match spare_g* [$inst getName]] && [spare_cell_fault $inst] eq ""} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {$cell_area / $core_area}]
  verdict utilization [near $utilization 0.52 0.01] \
    [format "%.3f of %.1f um2, spare cells %.2f%% of the core beside it" $utilization $core_area [expr {100.0 * $spare_area / $core_area}]]
  verdict outline_ratio [near [expr {$width / $height}] 1.5 0.02] [format "%.3f x %.3f" $width $height]
  verdict outline_grid [expr {[on_grid $width 1.728] && [on_grid $height 0.27]}] "width on 1.728, height on 0.27"
}

proc check_place {} {
  global width height die signal_layers clock_layers bank_channel_density

  # MACROS
  set banks [insts_of_master fakeram_256x64]
  set bank_orients {}
  set pairs_face 1
  foreach bank $banks {
    lappend bank_orients [$bank getOrient]
    set box [$bank getBBox]
    if {[$die yMax] - [$box yMax] >= [um 0.048]} {
      set pairs_face 0
    }
  }
  verdict bank_count [expr {[llength $banks] == 4}] "[llength $banks] banks"
  verdict banks_on_north_edge $pairs_face "bank tops within one M4 pitch of the north edge"
  set sorted [lsort -integer -index 1 [lmap bank $banks {list [$bank getOrient] [[$bank getBBox] xMin]}]]
  verdict bank_pairs [expr {[lmap item $sorted {lindex $item 0}] eq {MY R0 MY R0}}] "west to east: [lmap item $sorted {lindex $item 0}]"
  set rams [concat [insts_of_master fakeregfile_32x46] [insts_of_master fakeregfile_128x64]]
  set middle 1
  foreach ram $rams {
    set box [$ram getBBox]
    set center [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2}]
    if {abs($center - $width / 2) > 0.15 * $width || [dbu [$box yMin]] > 0.15 * $height} {
      set middle 0
    }
  }
  verdict rams_at_pin_edge_middle $middle "[llength $rams] tag and FIFO RAMs"
  set orient_ok 1
  foreach inst [insts_of_master fake*] {
    if {[$inst getOrient] ni {R0 MY}} {
      set orient_ok 0
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      set orient_ok 0
    }
  }
  verdict macro_orientation $orient_ok "pins on vertical edges, fixed"

  # KEEP-OUTS
  # No standard cell within the halo of a macro, and the channels between
  # facing bank pin edges at most at their density cap.
  set halo [um 1.0]
  set channels {}
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of_master fakeram_256x64]]
  foreach {west east} $by_x {
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    lappend channels [list [expr {[$wbox xMax] + $halo}] [$wbox yMin] [expr {[$ebox xMin] - $halo}] [$wbox yMax]]
  }
  set intruders 0
  set channel_cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [insts_of_master fake*] {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
        [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        incr intruders
      }
    }
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        set channel_cells [expr {$channel_cells + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
      }
    }
  }
  verdict macro_halos [expr {$intruders == 0}] "$intruders cells inside 1 um of a macro"
  set channel_area 0.0
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set channel_area [expr {$channel_area + [dbu [expr {$x2 - $x1}]] * [dbu [expr {$y2 - $y1}]]}]
  }
  set channel_density [expr {$channel_area > 0 ? 100.0 * $channel_cells / $channel_area : 100.0}]
  verdict bank_channel_density [expr {[llength $channels] == 2 && $channel_density <= $bank_channel_density}] \
    [format "%d channels at %.1f%% for a cap of %d%%" [llength $channels] $channel_density $bank_channel_density]

  # PINS
  # Every signal pin on M5 at the south edge, clear of the M5 straps, and
  # the clock pin at the centre.
  set on_south 0
  set off_edge {}
  set on_straps {}
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set clearance 0
  # Only straps that reach the pin row can crowd a pin; the SRAM straps stop short of it.
  set die [[ord::get_db_block] getDieArea]
  set pin_depth 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set pin_depth [expr {max($pin_depth, [$box yMax] - [$die yMin])}]
      }
    }
  }
  set spans [strap_spans M5 [$die yMin] [expr {[$die yMin] + $pin_depth}]]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne "M5"} {
          lappend off_edge [$bterm getName]
        } else {
          incr on_south
        }
        foreach span $spans {
          lassign $span low high
          if {[$box xMax] + $clearance > $low && [$box xMin] - $clearance < $high} {
            lappend on_straps [$bterm getName]
          }
        }
      }
    }
  }
  verdict pins_on_south_edge [expr {[llength $off_edge] == 0}] "$on_south on M5 at the south edge, off: [lrange $off_edge 0 4]"
  set m5_tracks [[[ord::get_db_block] findTrackGrid $m5] getGridX]
  set off_track 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5" && [$bterm getSigType] ni {POWER GROUND} &&
          ([$box xMin] + [$box xMax]) / 2 ni $m5_tracks} {
          incr off_track
        }
      }
    }
  }
  verdict pins_on_tracks [expr {$off_track == 0}] "$off_track pins off the M5 tracks"
  verdict pins_clear_of_straps [expr {[llength $on_straps] == 0}] "[llength $on_straps] within spacing of an M5 strap"
  set clock_box [lindex [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set clock_x [dbu [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  verdict clock_pin_centre [near $clock_x [expr {$width / 2}] 0.5] [format "core_clk at %.3f of %.3f" $clock_x $width]

  # ROUTING LAYERS
  set reserved [reserved_track_coords txc_slice]
  set top_signal [lindex [split $signal_layers -] 1]
  verdict signal_layers [expr {$top_signal eq "M6" && $clock_layers eq [join $::rules_trunk_layers(txc_slice) -]}] "signal $signal_layers, clock $clock_layers"
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set kept [[[ord::get_db_block] findTrackGrid $m6] getGridY]
  set open_reserved 0
  foreach coord $reserved {
    if {$coord in $kept} {
      incr open_reserved
    }
  }
  set obstructions 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      incr obstructions
    }
  }
  verdict reserved_tracks_closed [expr {$open_reserved == 0 && $obstructions == [llength $reserved]}] \
  "[llength $reserved] reserved M6 tracks, $open_reserved still routable, $obstructions obstructions"

  # SPARE GROUPS
  # Every group complete, its cells wired as spares, and their share of the
  # core beside the placed utilization.
  set groups [dict create]
  set spare_area 0.0
  set false_spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]]} {
      continue
    }
    set fault [spare_cell_fault $inst]
    if {$fault ne ""} {
      lappend false_spares $fault
      continue
    }
    regexp {^spare_g([0-9]+)_} [$inst getName] -> group
    dict incr groups $group
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  set group_size [expr {[llength [join $::spare_rows]] / 2}]
  set incomplete 0
  dict for {group cells} $groups {
    if {$cells != $group_size} {
      incr incomplete
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
  set spare_cells [tcl::mathop::+ 0 {*}[dict values $groups]]
  set detail [format "%d groups, %d cells, %d incomplete, spare cells %.2f%% of the core beside a utilization of %.3f" \
    [dict size $groups] $spare_cells $incomplete [expr {100.0 * $spare_area / $core_area}] [core_utilization]]
  if {[llength $false_spares] > 0} {
    append detail ", [llength $false_spares] named as spares and wired as logic: [lrange $false_spares 0 2]"
  }
  verdict spare_groups [expr {[dict size $groups] > 0 && $incomplete == 0 && [llength $false_spares] == 0}] $detail

  # SCAN CHAINS
  # Each chain runs from scan_in[i] through SI and QN of its flops to
  # scan_out[i], through any buffers that repair put on the way. Every scan
  # flop is on exactly one chain and no chain ends on a synchronizer first
  # stage.
  set chained [dict create]
  set lengths {}
  set chain_ok 1
  for {set i 0} {$i < 8} {incr i} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set last ""
    set reached_out 0
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [buffered_sinks $net] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $chained [$inst getName]]} {
          set chain_ok 0
          break
        }
        dict set chained [$inst getName] $i
        incr length
        set last $inst
        set next [[$inst findITerm QN] getNet]
      }
      if {$next eq "NULL"} {
        set reached_out [buffered_port $net "scan_out\[$i\]"]
      }
      set net $next
    }
    if {!$reached_out || ($last ne "" && [string match *meta_q* [$last getName]])} {
      set chain_ok 0
    }
    lappend lengths $length
  }
  # Spare flops are the one class allowed off the chains and off scan_en.
  # A flop named as a spare but wired into the logic counts as off its chain.
  set scan_flops 0
  set free_flops 0
  set spare_flops 0
  set false_spares {}
  set enable_misses 0
  set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      if {[string match spare_g* [$inst getName]]} {
        set fault [spare_cell_fault $inst]
        if {$fault eq ""} {
          incr spare_flops
          continue
        }
        lappend false_spares $fault
      }
      incr scan_flops
      if {![dict exists $chained [$inst getName]]} {
        incr free_flops
      }
      if {[buffered_driver [[$inst findITerm SE] getNet]] ne $enable_net} {
        incr enable_misses
      }
    } elseif {[string match DFF* $name]} {
      incr free_flops
    }
  }
  set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  set detail "lengths $lengths, $scan_flops scan flops, $free_flops off chains, $spare_flops spare flops left out"
  if {[llength $false_spares] > 0} {
    append detail ", [llength $false_spares] named as spares and wired as logic: [lrange $false_spares 0 2]"
  }
  verdict scan_chains [expr {$chain_ok && $balanced && $free_flops == 0 && [llength $false_spares] == 0 && [llength $lengths] == 8}] $detail
  verdict scan_enable [expr {$enable_misses == 0}] "$enable_misses SE pins of scan flops off scan_en, $spare_flops spare flops' SE on their tie nets"
}
