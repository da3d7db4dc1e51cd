source [file join [file dirname [info script]] setup.tcl]

open_stage cts

# PIN ROW
# The top reaches the M5 pins through M6 openings over the pin row, so the
# slice keeps its own M6 above the row. The router took two M6 tracks there
# in the first build at 869 ps, which the abstract cannot leave open.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set pin_top 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_top [expr {max($pin_top, [$box yMax])}]
      }
    }
  }
}
set die [$block getDieArea]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {$pin_top + [$m6 getSpacing]}]

source [file join $flow_dir steps route.tcl]
