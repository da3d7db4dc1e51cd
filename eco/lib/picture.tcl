source [file join [file dirname [info script]] .. .. flow lib kit.tcl]

# The ring node's corner of the ECO'd top, with the nets that the ECO
# routed drawn over the cells. The window runs in the GUI, which alone
# highlights nets, and draws off screen.
kit_read_lefs $::env(PICTURE_MACROS)
foreach lef $::env(PICTURE_EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set report [open $::env(PICTURE_REPORT) r]
set count 0
while {[gets $report line] >= 0} {
  lassign $line kind name
  if {$kind in {new changed released} && ![string match spare_g*_tie $name]} {
    select -type Net -name $name -highlight 1
    incr count
  }
}
close $report
if {$count == 0} {
  error "the ECO report lists no net to draw"
}

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_PNG)
exit
