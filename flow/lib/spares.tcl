# SPARE GROUPS
# One group holds these cells in three rows, all LVT, with every input on
# the group's own tie-low net and every output open. Cells in a row stand
# two sites apart, which gives each cell with five or more signal pins its
# site of padding. A group is named spare_g<group>_<cell>, and its tie net
# spare_g<group>_tie. The tie cell is tielo, since a netlist cannot give a
# cell and a net the same name (sign-off's netlist reader stops on it).
set spare_rows {
  {flop0 SDFHx1 tielo TIELOx1 inv0 INVx2 inv1 INVx2 nand0 NAND2x1}
  {flop1 SDFHx1 buf0 BUFx4 nand1 NAND2x1 nor0 NOR2x1}
  {nor1 NOR2x1 aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x1}
}
set spare_master_suffix _ASAP7_75t_L
set spare_gap_sites 2

proc spare_master {kind} {
  set master [[ord::get_db] findMaster ${kind}$::spare_master_suffix]
  if {$master eq "NULL"} {
    error "spare master ${kind}$::spare_master_suffix is not in the library"
  }
  return $master
}

# Width of the widest row of a group, in database units.
proc spare_group_width {site_width} {
  set widest 0
  foreach row $::spare_rows {
    set width 0
    foreach {name kind} $row {
      incr width [expr {[[spare_master $kind] getWidth] + $::spare_gap_sites * $site_width}]
    }
    set widest [expr {max($widest, $width - $::spare_gap_sites * $site_width)}]
  }
  return $widest
}

# ROW MAP
# Rows by their lower edge, each with its spans and the spans that fixed
# cells, macros and hard blockages take from it. Partial blockages only cap
# the density, so a group may stand in one.
proc spare_row_map {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
      lappend boxes [$blockage getBBox]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach box $boxes {
    dict for {y spans} $rows {
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken $row_height]
}

# A group of the given width fits with its lower left corner at x, y when
# each of its rows lies inside one row span and clear of every taken span,
# with a margin of the gap on both sides.
proc spare_spot_free {map x y width margin} {
  lassign $map rows taken row_height
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $rows $row_y]} {
      return 0
    }
    set low [expr {$x - $margin}]
    set high [expr {$x + $width + $margin}]
    set inside 0
    foreach span [dict get $rows $row_y] {
      if {[lindex $span 0] <= $low && [lindex $span 1] >= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
          return 0
        }
      }
    }
  }
  return 1
}

# The free spot whose centre lies nearest (Manhattan) to x, y, within reach,
# or an empty list. Candidates step by rows in y and by a few sites in x.
proc spare_nearest_spot {map x y width reach site_width} {
  lassign $map rows taken row_height
  set height [expr {[llength $::spare_rows] * $row_height}]
  set x_step [expr {4 * $site_width}]
  set candidates {}
  foreach row_y [dict keys $rows] {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set origin [lindex [lindex [dict get $rows $row_y] 0] 0]
    set first [expr {$origin + int(floor(($x - $reach - $width / 2 - $origin) / double($x_step))) * $x_step}]
    for {set left $first} {$left <= $x + $reach} {incr left $x_step} {
      set distance [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $left $row_y]
      }
    }
  }
  set margin [expr {$::spare_gap_sites * $site_width}]
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance left row_y
    if {[spare_spot_free $map $left $row_y $width $margin]} {
      return [list $left $row_y]
    }
  }
  return {}
}

# Creates one group with its lower left corner at x, y, fixed, and marks
# the spots it takes. Returns the group's centre.
proc spare_create_group {group x y map_name} {
  upvar $map_name map
  lassign $map rows taken row_height
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tie_net [odb::dbNet_create $block spare_g${group}_tie]
  set cells {}
  set width [spare_group_width $site_width]
  for {set index 0} {$index < [llength $::spare_rows]} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    set left $x
    foreach {name kind} [lindex $::spare_rows $index] {
      set master [spare_master $kind]
      set inst [odb::dbInst_create $block $master spare_g${group}_${name}]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      incr left [expr {[$master getWidth] + $::spare_gap_sites * $site_width}]
    }
    dict lappend taken $row_y [list [expr {$x - $::spare_gap_sites * $site_width}] [expr {$x + $width + $::spare_gap_sites * $site_width}]]
  }

  # TIE NET
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "TIELOx1$::spare_master_suffix"} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
  set map [list $rows $taken $row_height]
  return [list [expr {$x + $width / 2.0}] [expr {$y + [llength $::spare_rows] * $row_height / 2.0}]]
}

# Largest Manhattan distance, in database units, from a point of any row
# to the nearest group centre, sampled every micron along every row.
proc spare_row_reach {map centres} {
  lassign $map rows taken row_height
  set step [um 1.0]
  set worst 0
  set worst_point {}
  dict for {y spans} $rows {
    set point_y [expr {$y + $row_height / 2}]
    foreach span $spans {
      for {set point_x [lindex $span 0]} {$point_x <= [lindex $span 1]} {incr point_x $step} {
        set nearest {}
        foreach centre $centres {
          set distance [expr {abs($point_x - [lindex $centre 0]) + abs($point_y - [lindex $centre 1])}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point [list $point_x $point_y]
        }
      }
    }
  }
  return [list $worst $worst_point]
}

# PLACEMENT OF THE GROUPS
# A regular grid over the rows' extent at a pitch of at most pitch_limit in
# x and y. A point that falls on a macro, its halo or a fixed cell takes the
# nearest free spot within half a pitch, or is dropped. Groups are then
# added at the row point furthest from any centre until every point of
# every row lies within reach_limit of a centre, so every register does.
proc place_spare_groups {pitch_limit reach_limit} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [spare_group_width $site_width]
  set map [spare_row_map]
  lassign $map rows taken row_height
  set height [expr {[llength $::spare_rows] * $row_height}]

  set low_x {}
  set high_x {}
  foreach y [dict keys $rows] {
    foreach span [dict get $rows $y] {
      set low_x [expr {$low_x eq {} ? [lindex $span 0] : min($low_x, [lindex $span 0])}]
      set high_x [expr {$high_x eq {} ? [lindex $span 1] : max($high_x, [lindex $span 1])}]
    }
  }
  set low_y [tcl::mathfunc::min {*}[dict keys $rows]]
  set high_y [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + $row_height}]
  set columns [expr {int(ceil(($high_x - $low_x) / double([um $pitch_limit])))}]
  set lines [expr {int(ceil(($high_y - $low_y) / double([um $pitch_limit])))}]
  set pitch_x [expr {($high_x - $low_x) / double($columns)}]
  set pitch_y [expr {($high_y - $low_y) / double($lines)}]
  puts [format "SPARES grid %d x %d at %.2f x %.2f um over rows %.2f to %.2f, %.2f to %.2f um" \
    $columns $lines [dbu $pitch_x] [dbu $pitch_y] [dbu $low_x] [dbu $high_x] [dbu $low_y] [dbu $high_y]]

  set group 0
  set centres {}
  set moved 0
  set dropped 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$low_x + ($column + 0.5) * $pitch_x}]
      set y [expr {$low_y + ($line + 0.5) * $pitch_y}]
      set spot [spare_nearest_spot $map $x $y $width [expr {min($pitch_x, $pitch_y) / 2}] $site_width]
      if {$spot eq {}} {
        incr dropped
        continue
      }
      lassign $spot left bottom
      if {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y) > [um 1.0]} {
        incr moved
      }
      lappend centres [spare_create_group $group $left $bottom map]
      incr group
    }
  }
  puts "SPARES $group groups on the grid, $moved moved off macros or fixed cells, $dropped dropped"

  set added 0
  while {1} {
    lassign [spare_row_reach $map $centres] worst point
    if {$worst <= [um $reach_limit]} {
      break
    }
    set spot [spare_nearest_spot $map {*}$point $width [um $reach_limit] $site_width]
    if {$spot eq {} || $added >= 20} {
      error [format "no spare group within %.1f um of row point %.2f, %.2f" $reach_limit [dbu [lindex $point 0]] [dbu [lindex $point 1]]]
    }
    lappend centres [spare_create_group $group {*}$spot map]
    incr group
    incr added
  }
  global_connect

  # PLACES
  # The spare report holds the finished layout to this list.
  set places [open [file join $::build_dir spares.place.tsv] w]
  foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts $places [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
    }
  }
  close $places
  puts [format "SPARES %d groups (%d added for reach), %d cells, every row point within %.2f um of a group centre" \
    $group $added [expr {$group * [llength [join $::spare_rows]] / 2}] [dbu $worst]]
  return $group
}

# SPARE CELLS IN A DATABASE
# A cell named spare_g<group>_<cell> is a spare when it is one of the
# group's cells and every signal pin it has connected is on the group's
# tie net, the tie cell's output included. Returns an empty string for a
# spare, or what makes a cell of that name no spare.
proc spare_cell_fault {inst} {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_([a-z]+[0-9]*)$} $name -> group cell]} {
    return "$name is not named as a spare cell"
  }
  set kinds [dict create {*}[join $::spare_rows]]
  if {![dict exists $kinds $cell]} {
    return "$name is no cell of a spare group"
  }
  set master [[$inst getMaster] getName]
  if {$master ne "[dict get $kinds $cell]$::spare_master_suffix"} {
    return "$name is a $master"
  }
  set tie spare_g${group}_tie
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $cell ne "tielo"} {
      if {$net ne "NULL"} {
        return "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      return "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie"
    }
  }
  return ""
}
