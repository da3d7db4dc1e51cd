source [file join [file dirname [info script]] setup.tcl]

open_stage route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# TIMING ECO
# The routed top is extracted as sign-off extracts it, its missing port
# buffers are put back, and setup and hold are repaired once more on the
# extracted wires at both corners, with margins. Sign-off found what the
# flow's estimate had passed: one scan input 2.3 ps short of hold at FF
# (run T2) and one path from tex_ready 1.5 ps short of setup at SS (run T3).
# The hold repair and the ECO's routing after it took back up to 7 ps from
# paths that setup repair had left at a 10 ps margin (l2_req_ready into the
# miss table's request register, run C1), so setup is repaired to 20 ps.
source [file join $flow_dir steps parasitics.tcl]
time_on_extraction [file join $build_dir route.def] [file join $build_dir eco.spef]
global_route -start_incremental

# PORT BUFFERS
# Repair took the buffer off some input ports with a long budget, and an
# input that reaches logic straight from its pin fails sign-off (run T3:
# ring_in_valid and ring_out_ready). Each such port gets its buffer back.
# A port that runs straight to the slices, as test_mode does, gets a strong
# buffer: repair sees no slew on a net held by case analysis, and from a
# small one test_mode reached the four slice pins at 348 ps against sign-off's
# 320 ps (run M1).
set port_buffer BUFx2_ASAP7_75t_L
set slice_port_buffer BUFx12f_ASAP7_75t_L
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set bare 0
  set to_slices 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$master_name eq "txc_slice"} {
      set to_slices 1
    }
    set cell [get_lib_cells -quiet */$master_name]
    if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
      set bare 1
    }
  }
  if {$bare && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell [expr {$to_slices ? $slice_port_buffer : $port_buffer}] -net [$net getName] -buffer_name port_buffer
    incr rebuffered
  }
}
puts "ECO buffered $rebuffered input ports"

# The clock tree's cells stay where they are, so that the trunks' wires
# still reach their pins.
set clock_cells {}
dict for {name level} [clock_net_levels] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}
# The repair weighs slack against area. Where the tools give a hook, it
# may set that price for this last repair, since the top's area is fixed.
if {[info exists ::env(FINISH_REPAIR_TCL)] && $::env(FINISH_REPAIR_TCL) ne ""} {
  source $::env(FINISH_REPAIR_TCL)
}
repair_setup_and_hold {-setup_margin 20} [list -hold_margin $hold_margin]
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
# The trunks keep their wires, hidden from the router, and the ECO's nets
# route around them.
set trunk_nets [clock_trunk_nets $rules_partitions($block_name)]
foreach net $trunk_nets {
  $net setSpecial
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $build_dir eco.drc.rpt]
foreach net $trunk_nets {
  $net clearSpecial
}

source [file join $flow_dir steps trunk_jogs.tcl]

source [file join $flow_dir steps finish.tcl]
