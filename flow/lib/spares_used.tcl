# USED SPARES
# A metal-only change lists the spare cells that it used, one row for each
# connected pin (group, cell, master, pin, net), in the file that
# SPARES_USED names. Without that name no spare counts as used, as in
# release 2.1. Returns each listed cell with its master and its pins' nets.
proc spares_used_read {} {
  set used [dict create]
  if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
    return $used
  }
  set path $::env(SPARES_USED)
  if {[catch {open $path} channel]} {
    error "the list of used spares $path cannot be read"
  }
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join {group cell master pin net} \t]} {
    error "$path: the header is not group cell master pin net"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    lassign $fields group cell master pin net
    if {[llength $fields] != 5 || "" in $fields
        || ![regexp {^spare_g([0-9]+)_[a-z]+[0-9]*$} [lindex [split $cell /] end] -> named] || $named ne $group} {
      error "$path:$number: unreadable row: $line"
    }
    if {[dict exists $used $cell] && [dict get $used $cell master] ne $master} {
      error "$path:$number: $cell is listed as [dict get $used $cell master] and as $master"
    }
    if {[dict exists $used $cell pins $pin]} {
      error "$path:$number: $cell/$pin is listed twice"
    }
    dict set used $cell master $master
    dict set used $cell pins $pin $net
  }
  if {[dict size $used] == 0} {
    error "$path lists no cell"
  }
  return $used
}

# Connected pins of a linked cell and their nets, by full name. Some
# timers give an open pin a null net, which has no name.
proc spare_pin_nets {cell} {
  set nets [dict create]
  foreach pin [get_pins -quiet -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ![catch {get_full_name $net} name]} {
      dict set nets [get_property $pin lib_pin_name] $name
    }
  }
  return $nets
}

# Kind of a cell named as a spare, with the fault if there is one: spare
# while every connected pin is on its group's tie net and the list leaves it
# out, used when the list gives it exactly the nets that it has, fault
# otherwise. Names are full names, so a cell's tie net carries its path.
proc spare_judge {used name master nets} {
  if {![regexp {^(.*/)?spare_g([0-9]+)_[a-z]+[0-9]*$} $name -> path group]} {
    return [list fault "$name is not named as a spare cell"]
  }
  set tie ${path}spare_g${group}_tie
  set tied [expr {[lsort -unique [dict values $nets]] eq [list $tie]}]
  if {![dict exists $used $name]} {
    if {$tied} {
      return spare
    }
    set on [lrange [lsort -unique [dict values $nets]] 0 3]
    return [list fault "$name is off its tie net $tie (on $on) and is not listed as used"]
  }
  if {$tied} {
    return [list fault "$name is listed as used and every pin of it is still on $tie"]
  }
  set faults {}
  if {$master ne [dict get $used $name master]} {
    lappend faults "$name is $master, listed as [dict get $used $name master]"
  }
  set listed [dict get $used $name pins]
  foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $listed]]] {
    if {![dict exists $nets $pin]} {
      lappend faults "$name/$pin is open, listed on [dict get $listed $pin]"
    } elseif {![dict exists $listed $pin]} {
      lappend faults "$name/$pin is on [dict get $nets $pin] and not in the list"
    } elseif {[dict get $nets $pin] ne [dict get $listed $pin]} {
      lappend faults "$name/$pin is on [dict get $nets $pin], listed on [dict get $listed $pin]"
    }
  }
  if {[llength $faults] > 0} {
    return [list fault [join $faults "; "]]
  }
  return used
}

# Judges every linked cell named as a spare at any level. Returns a dict of
# full names to kinds and the list of faults, listed cells that match no
# such cell included.
proc spares_judge_all {used} {
  set kinds [dict create]
  set faults {}
  foreach cell [get_cells -quiet -hierarchical spare_g*] {
    set name [get_full_name $cell]
    lassign [spare_judge $used $name [get_property $cell ref_name] [spare_pin_nets $cell]] kind fault
    dict set kinds $name $kind
    if {$fault ne ""} {
      lappend faults $fault
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $kinds $name]} {
      lappend faults "$name is listed as used and is no spare cell of the netlist"
    }
  }
  return [list $kinds $faults]
}
