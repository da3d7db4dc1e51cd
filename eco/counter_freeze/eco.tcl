source [file join [file dirname [info script]] .. lib edit.tcl]

# START
# The finished top of release 2.1, as its finish stage left it. No cell is
# added, removed, moved or resized: the change takes spare cells and wires
# them in the metal layers.
set start_cells [eco_open $::env(ECO_START)]
set block [ord::get_db_block]

# SHADOW LOADS
# Every ring shadow takes the snapshot bit through an AO32 whose A2 is the
# load and whose B2 is the hold (ring reset released and no snapshot
# landing). Both come from one hold net through a tree of buffers and
# inverters. The done shadow takes that net itself on its B2.
proc eco_shadow_gate {flop} {
  set gate [eco_driver_inst [eco_pin_net $flop D]]
  eco_expect $gate AO32x* "the next-state gate of [$flop getName]"
  return $gate
}

set done_flop [eco_register {u_ring_node.shadow_inv_done_q$_DFFE_PP_}]
set ready_flop [eco_register {u_ring_node.shadow_ready_q$_DFFE_PP_}]
set hold [eco_pin_net [eco_shadow_gate $done_flop] B2]
set hold_driver [eco_driver_inst $hold]

set held_gates [dict create]
set open_gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_ring_node.shadow_counter_q*} $name] || [string match {u_ring_node.shadow_peak_q*} $name]} {
    dict set held_gates [[eco_shadow_gate $inst] getName] $name
  }
}
foreach flop [list $done_flop $ready_flop] {
  dict set open_gates [[eco_shadow_gate $flop] getName] [$flop getName]
}
if {[dict size $held_gates] != 263} {
  error "ECO found [dict size $held_gates] counter and peak shadows, not 263"
}

# The tree below the hold net, each net with its sense (0 for the hold,
# 1 for its inverse), and every pin that it reaches.
set tree_sense [dict create [$hold getName] 0]
set tree_nets [list $hold]
set open_pins {}
set held_pins 0
while {[llength $tree_nets] > 0} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set sense [dict get $tree_sense [$net getName]]
  foreach iterm [eco_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master_name [eco_master $inst]
    if {[eco_is_buffer $master_name] || [eco_is_inverter $master_name]} {
      set out [eco_pin_net $inst Y]
      dict set tree_sense [$out getName] [expr {[eco_is_inverter $master_name] ? 1 - $sense : $sense}]
      lappend tree_nets $out
      continue
    }
    set expected [expr {$pin eq "B2" ? 0 : ($pin eq "A2" ? 1 : "")}]
    if {$expected eq "" || $expected != $sense} {
      error "ECO hold tree reaches [$inst getName]/$pin ($master_name) with sense $sense"
    }
    if {[dict exists $open_gates [$inst getName]]} {
      lappend open_pins [list $iterm $sense]
    } elseif {[dict exists $held_gates [$inst getName]]} {
      incr held_pins
    } else {
      error "ECO hold tree reaches [$inst getName]/$pin, which feeds no shadow"
    }
  }
}
if {$held_pins != 2 * 263 || [llength $open_pins] != 4} {
  error "ECO hold tree reaches $held_pins counter and peak pins and [llength $open_pins] ready and done pins"
}
puts "ECO hold net [$hold getName] from [$hold_driver getName]: [dict size $tree_sense] nets, $held_pins held pins"

# CONTROL REGISTER
# count_enable's next state is an AO221: A1 is the hold (no CTRL write and
# the ring reset released), B2 its inverse, C the ring reset and B1 the
# written bit. A1's OA21 takes the offset that is not 0x04 on A2.
set enable_flop [eco_register {u_ring_node.ctrl_count_enable_q$_DFFE_PP_}]
set enable_gate [eco_driver_inst [eco_pin_net $enable_flop D]]
eco_expect $enable_gate AO221x* "count_enable's next-state gate"
set ctrl_hold [eco_pin_net $enable_gate A1]
set ctrl_write [eco_pin_net $enable_gate B2]
set ring_reset [eco_pin_net $enable_gate C]
set write_inverter [eco_driver_inst $ctrl_write]
eco_expect $write_inverter INV* "the inverse of the CTRL hold"
if {[eco_pin_net $write_inverter A] ne $ctrl_hold} {
  error "ECO CTRL write [$ctrl_write getName] is not the inverse of [$ctrl_hold getName]"
}
set reset_flop [eco_register {u_ring_node.rst_n_q$_DFF_P_}]
if {[eco_buffer_root $ring_reset] ne [eco_pin_net $reset_flop QN]} {
  error "ECO net [$ring_reset getName] is not the ring reset flop's output"
}
if {[eco_buffer_root [eco_pin_net $enable_gate B1]] ne [[$block findBTerm {ring_in_data[8]}] getNet]} {
  error "ECO count_enable takes no ring_in_data\[8\] on B1"
}
set hold_gate [eco_driver_inst $ctrl_hold]
eco_expect $hold_gate OA21x* "the CTRL hold's gate"
set other_offset [eco_pin_net $hold_gate A2]
eco_expect [eco_driver_inst $other_offset] OR* "the offset decode"

# READ DATA BIT 9
# The inverse of the taken packet's data bit 9 comes from an AO32 whose B
# term passes ring_in_data[9] when the packet is no read of this node. It
# feeds the head and the second entry of the output queue.
set head_flop [eco_register {u_ring_node.head_q[9]$_DFFE_PP_}]
set second_flop [eco_register {u_ring_node.spare_q[9]$_DFFE_PP_}]
set second_gate [eco_driver_inst [eco_pin_net $second_flop D]]
eco_expect $second_gate OAI22x* "spare_q\[9\]'s next-state gate"
set data9_n [eco_pin_net $second_gate B1]
set data9_gate [eco_driver_inst $data9_n]
eco_expect $data9_gate AO32x* "the taken data bit 9"
set data9 [eco_port_net {ring_in_data[9]}]
set pass [eco_pin_net $data9_gate B2]
if {[eco_pin_net [eco_driver_inst [eco_pin_net $data9_gate B1]] A] ne $data9} {
  error "ECO taken data bit 9 does not pass [$data9 getName]"
}
set read_hit ""
foreach iterm [eco_loads $pass] {
  if {[eco_is_inverter [eco_master [$iterm getInst]]]} {
    set read_hit [eco_pin_net [$iterm getInst] Y]
  }
}
if {$read_hit eq ""} {
  error "ECO found no inverse of [$pass getName], the read of this node"
}
set data9_loads [eco_loads $data9_n]
set head_gate [eco_driver_inst [eco_pin_net [eco_driver_inst [eco_pin_net $head_flop D]] A]]
if {[lsort [lmap iterm $data9_loads {[$iterm getInst] getName}]] ne [lsort [list [$head_gate getName] [$second_gate getName]]]} {
  error "ECO net [$data9_n getName] feeds more than the two queue entries"
}

# SPARE GROUP
set group_choice [eco_nearest_group [list $hold_driver $enable_gate $data9_gate]]
lassign $group_choice group group_distance
puts "ECO spare group $group, [format %.1f $group_distance] um from the ring node's gates"
set flop [eco_spare $group flop0]
set freeze_inverter [eco_spare $group inv0]
set load_inverter [eco_spare $group inv1]
set next_aoi [eco_spare $group aoi0]
set next_nor [eco_spare $group nor0]
set hold_oai [eco_spare $group oai0]
set read_nand [eco_spare $group nand0]
set read_nor [eco_spare $group nor1]
set data9_xor [eco_spare $group xor0]

# FREEZE REGISTER
# next = reset released & (CTRL write ? ring_in_data[9] : freeze)
set freeze_n [eco_net freeze_eco_q_n]
set freeze [eco_net freeze_eco_q]
set next_n [eco_net freeze_eco_next_n]
set next [eco_net freeze_eco_next]
eco_connect $flop QN $freeze_n
eco_connect $freeze_inverter A $freeze_n
eco_connect $freeze_inverter Y $freeze
eco_connect $next_aoi A1 $ctrl_hold
eco_connect $next_aoi A2 $freeze
eco_connect $next_aoi B1 $ctrl_write
eco_connect $next_aoi B2 $data9
eco_connect $next_aoi Y $next_n
eco_connect $next_nor A $next_n
eco_connect $next_nor B $ring_reset
eco_connect $next_nor Y $next
eco_connect $flop D $next

# LOAD SPLIT
# The counter and peak shadows take the gated hold, hold | (reset released
# & freeze), which also stops their load below it. The ready and done
# shadows move to the hold and its inverse as they were.
set load [eco_net freeze_eco_load]
set gated_hold [eco_net freeze_eco_hold]
eco_connect $load_inverter A $hold
eco_connect $load_inverter Y $load
foreach iterm [eco_loads $hold] {
  set inst [$iterm getInst]
  if {$inst eq $load_inverter || [dict exists $open_gates [$inst getName]]} {
    continue
  }
  eco_move $iterm $gated_hold
}
foreach item $open_pins {
  lassign $item iterm sense
  eco_move $iterm [expr {$sense ? $load : $hold}]
}
eco_connect $hold_oai A1 $load
eco_connect $hold_oai A2 $load
eco_connect $hold_oai B1 $ring_reset
eco_connect $hold_oai B2 $freeze_n
eco_connect $hold_oai Y $gated_hold

# READ-BACK
# A read of offset 0x04 returns freeze in bit 9, where the old decode gives
# 0, so its inverse is flipped there: data9_n ^ (read & offset 0x04 & freeze).
set read_n [eco_net freeze_eco_read_n]
set read [eco_net freeze_eco_read]
set new_data9_n [eco_net freeze_eco_data9_n]
eco_connect $read_nand A $read_hit
eco_connect $read_nand B $freeze
eco_connect $read_nand Y $read_n
eco_connect $read_nor A $other_offset
eco_connect $read_nor B $read_n
eco_connect $read_nor Y $read
foreach iterm $data9_loads {
  eco_move $iterm $new_data9_n
}
eco_connect $data9_xor A $data9_n
eco_connect $data9_xor B $read
eco_connect $data9_xor Y $new_data9_n

# CLOCK AND SCAN
set chain [eco_ring_flop $flop]
if {[llength [$block getInsts]] != $start_cells} {
  error "ECO changed the number of cells"
}

# HOLD BEFORE ROUTING
# The freeze flop's data comes from ring_in_data[9], whose minimum input
# delay is 0. Hold is timed at both corners on the placement's estimate,
# and a spare buffer of the same group goes before the AOI where it is
# short of the flow's margin.
set flop_name [$flop getName]
set hold_slack [eco_hold_slack $flop_name/D]
puts "ECO hold at $flop_name/D [format %.1f $hold_slack] ps before routing"
if {$hold_slack < $hold_margin} {
  set delay_buffer [eco_spare $group buf0]
  set delayed [eco_net freeze_eco_data9_delayed]
  eco_connect $delay_buffer A $data9
  eco_connect $delay_buffer Y $delayed
  eco_connect $next_aoi B2 $delayed
  set hold_slack [eco_hold_slack $flop_name/D]
  puts "ECO hold at $flop_name/D [format %.1f $hold_slack] ps with [$delay_buffer getName]"
  if {$hold_slack < $hold_margin} {
    error "ECO hold at $flop_name/D is short by [format %.1f [expr {$hold_margin - $hold_slack}]] ps with the group's buffer"
  }
}

# ROUTING AND SAVE
eco_close $flop $chain
