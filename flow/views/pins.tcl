source [file join [file dirname [info script]] .. lib floorplan.tcl]

set_thread_count 4
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS BY EDGE
# A pin belongs to the die edge that its shape touches. West and east pins
# are listed from the north, south and north pins from the west.
set edges {west {} north {} east {} south {}}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend stray "$name has [llength $pins] pin shapes"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    lappend stray "$name has [llength $boxes] boxes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list [expr {-[$box yCenter]}] [$box yCenter] $layer $name]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list [expr {-[$box yCenter]}] [$box yCenter] $layer $name]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [$box xCenter] [$box xCenter] $layer $name]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [$box xCenter] [$box xCenter] $layer $name]
  } else {
    lappend stray "$name on $layer lies off the die edge"
  }
}
if {[llength $stray] > 0} {
  puts [join $stray \n]
  error "[llength $stray] pins are not single shapes on a die edge"
}

set out [open $::env(VIEW_PINS).tmp w]
puts $out "# edge layer position_um pin"
set count 0
dict for {edge pins} $edges {
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin key position layer name
    puts $out [format "%s %s %.3f %s" $edge $layer [dbu $position] $name]
    incr count
  }
}
close $out
file rename -force $::env(VIEW_PINS).tmp $::env(VIEW_PINS)

set summary {}
dict for {edge pins} $edges {
  lappend summary "$edge [llength $pins]"
}
puts "PINS [$block getName] $count pins: [join $summary {, }]"
