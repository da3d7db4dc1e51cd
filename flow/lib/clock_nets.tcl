# CLOCK NETS
# The clock passes through buffers and inverters, as Liberty gives their
# function, and through clock gates, whose clock pin is a clock but not a
# register's. A clock net that drives any of them is a trunk net, above the
# leaf level. One that drives only register or macro clock pins is a leaf
# net. A hardened partition's clock pin is the root of its own tree, so a
# net into one lies above the leaves of the level that places it.
proc clock_passes_through {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] == 0} {
    error "no Liberty view for [$master getName]"
  }
  set pin [lindex $pin 0]
  # With two corners loaded each master has two cells; the first answers.
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  return [expr {[get_property $pin is_clock] && ![get_property $pin is_register_clock]}]
}

proc clock_root_nets {} {
  set roots {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [string match *clk [$bterm getName]]} {
      lappend roots $net
    }
  }
  return $roots
}

# Dict of clock net name to trunk or leaf.
proc clock_net_levels {} {
  set levels [dict create]
  set queue [clock_root_nets]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $levels [$net getName]]} {
      continue
    }
    set level leaf
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_passes_through $iterm]} {
        continue
      }
      set level trunk
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    dict set levels [$net getName] $level
  }
  return $levels
}

proc drives_partition {net partitions} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $partitions && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc clock_trunk_nets {{partitions {}}} {
  set block [ord::get_db_block]
  set trunks {}
  dict for {name level} [clock_net_levels] {
    set net [$block findNet $name]
    if {$level eq "trunk" || [drives_partition $net $partitions]} {
      lappend trunks $net
    }
  }
  return $trunks
}
