set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib kit.tcl]
source [file join $flow_dir lib stage.tcl]
source [file join $flow_dir lib floorplan.tcl]
source [file join $flow_dir lib grid.tcl]
source [file join $flow_dir lib clock_nets.tcl]
source [file join $flow_dir rules tracks.tcl]
source $::env(RULES_FILE)

set_thread_count 8

# DESIGN
# The slices are hardened macros, with the LEF abstract and the slice's
# timing view of each corner.
set block_name txc_top
set macros {fakeregfile_64x64 fakeregfile_128x64}
set slice_dir $::env(SLICE_ABSTRACT_DIR)

kit_read_lefs $macros
read_lef [file join $slice_dir txc_slice.lef]

# CORNERS
# The stages load the slow and the fast corner, so that hold repair sees
# the fast one, where the L2 fill inputs and the scan hops missed hold by
# 14 ps in flat timing with the slow corner alone.
define_corners slow fast
foreach corner_name {slow fast} {
  set corner [dict get $kit_corners $corner_name]
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} $dates {
      read_liberty -corner $corner_name [kit_lib_path asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner_name [kit_lib_path $macro.lib]
  }
  read_liberty -corner $corner_name [file join $slice_dir txc_slice_$corner_name.lib]
}
# The kit's fast view of XOR2x2 and XNOR2x2 in RVT has two timing groups
# that its slow view lacks, and the timer warns at every check.
suppress_message STA 1122

proc read_design {} {
  read_verilog $::env(NETLIST)
  link_design $::block_name
  set_top_rc
  read_constraints $::env(SDC)
}

proc open_stage {stage} {
  stage_open $stage
  set_top_rc
  set ::clock_tree_built [stage_has_tree $stage]
  if {$::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $::env(SDC)
}

# The kit gives M8 and M9 no resistance, which stops grid analysis. The
# values are those of the kit's extraction rules.
proc set_top_rc {} {
  kit_set_rc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# HOLD MARGIN
# In ps, as in the slice.
set hold_margin 10

# LAYERS
set signal_layers M2-M7
# Clock nets above the leaf level stay on the trunk layers of the rules.
# Leaf nets are routed as signals.
set clock_layers [join $rules_trunk_layers($block_name) -]

# CELLS KEPT FROM REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
