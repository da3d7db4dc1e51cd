source [file join [file dirname [info script]] setup.tcl]

open_stage route

# RAM EDGE VIAS
# The RAM grid's M5 strap at a RAM's pin edge drops V4 vias onto the RAM's
# VSS pin strips, and their M4 pads end 35 nm from the signal wires that
# reach the RAM's pins beside them. The router takes that as legal, but the
# kit's deck wants 40 nm between M4 shapes side by side (M4.S.2, sign-off
# run T1). Those vias are removed; every strip keeps its vias on the other
# straps.
set deck_spacing [um 0.040]
set block [ord::get_db_block]
set signal_m4 {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M4"} {
      lappend signal_m4 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

proc near_signal_m4 {box} {
  foreach rect $::signal_m4 {
    lassign $rect x1 y1 x2 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} {
      continue
    }
    set gap [expr {max($x1 - [$box xMax], [$box xMin] - $x2)}]
    if {$gap >= 0 && $gap < $::deck_spacing} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach pad [$box getViaBoxes] {
        if {[[$pad getTechLayer] getName] eq "M4" && [near_signal_m4 $pad]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "ECO removed $removed V4 supply vias beside signal wires"

source [file join $flow_dir steps finish.tcl]
