source [file join [file dirname [info script]] .. lib edit.tcl]

# START
# The finished top of release 2.2, as its ECO stage left it. No cell is
# added, removed, moved or resized: the change takes more spare cells and
# wires them in the metal layers.
set start_cells [eco_open $::env(ECO_START)]
set block [ord::get_db_block]

# The spares that release 2.2 used stay as they are, and stay listed.
set used_before {}
set used_file [open $::env(ECO_SPARES_BEFORE)]
gets $used_file
while {[gets $used_file line] >= 0} {
  lappend used_before $line
}
close $used_file
set cells_before [lsort -unique [lmap row $used_before {lindex [split $row \t] 1}]]
puts "ECO [llength $cells_before] spares used before this change"

# COMPLETION
# CMD.invalidate's next state is an AO32: A1 the request, A2 the ring reset
# released, A3 the inverse of the completion, B1 ring_in_data[0] and B2 the
# CMD write. The completion's inverse is an OR5 whose A and B say that a
# transfer is loaded or pending, and whose C to E are the inverses of the
# done shadow, the fresh snapshot and the request.
set cmd_flop [eco_register {u_ring_node.cmd_invalidate_q$_DFFE_PP_}]
set done_flop [eco_register {u_ring_node.shadow_inv_done_q$_DFFE_PP_}]
set fresh_flop [eco_register {u_ring_node.snap_fresh_q$_DFFE_PP_}]
set status_flop [eco_register {u_ring_node.status_done_q$_DFFE_PP_}]
set reset_flop [eco_register {u_ring_node.rst_n_q$_DFF_P_}]
set cmd_n [eco_pin_net $cmd_flop QN]

set cmd_gate [eco_driver_inst [eco_pin_net $cmd_flop D]]
eco_expect $cmd_gate AO32x* "CMD.invalidate's next-state gate"
set cmd [eco_pin_net $cmd_gate A1]
set released [eco_pin_net $cmd_gate A2]
set complete_n [eco_pin_net $cmd_gate A3]
set data0 [eco_pin_net $cmd_gate B1]
set write_cmd [eco_pin_net $cmd_gate B2]
if {[eco_pin_net [eco_driver_inst $cmd] A] ne $cmd_n} {
  error "ECO [$cmd getName] is not the CMD request"
}
if {[eco_buffer_root $data0] ne [[$block findBTerm {ring_in_data[0]}] getNet]} {
  error "ECO CMD.invalidate takes no ring_in_data\[0\] on B1"
}
set released_inverter [eco_driver_inst [eco_buffer_root $released]]
eco_expect $released_inverter INV* "the released ring reset"
if {[eco_pin_net $released_inverter A] ne [eco_pin_net $reset_flop QN]} {
  error "ECO [$released getName] is not the released ring reset"
}

set complete_gate [eco_driver_inst $complete_n]
eco_expect $complete_gate OR5x* "the completion's inverse"
foreach {pin flop} [list C $done_flop D $fresh_flop E $cmd_flop] {
  if {[eco_pin_net $complete_gate $pin] ne [eco_pin_net $flop QN]} {
    error "ECO [$complete_gate getName]/$pin is not the inverse of [$flop getName]"
  }
}
set not_idle [eco_pin_net $complete_gate A]

set status_gate [eco_driver_inst [eco_pin_net $status_flop D]]
eco_expect $status_gate AOI211x* "invalidate_done's next-state gate"
set ring_reset [eco_pin_net $status_gate B]
if {[eco_pin_net $status_gate A1] ne $complete_n || [eco_pin_net $status_gate C] ne $write_cmd} {
  error "ECO invalidate_done's gate takes no completion or CMD write"
}
if {[eco_buffer_root $ring_reset] ne [eco_pin_net $reset_flop QN]} {
  error "ECO [$ring_reset getName] is not the ring reset"
}

# CONFIGURATION WORD
# The word's invalidate bit loads through an AO32: A1 the inverse of the
# load, A2 and A3 the bit, B1 the request and B2 the load. The load's inverse
# is an OR3 of a transfer in flight, the acknowledge and no pending transfer.
set word_flop [eco_register {u_ring_node.cfg_data_q[8]$_DFFE_PP_}]
set word_n [eco_pin_net $word_flop QN]
set word_gate [eco_driver_inst [eco_pin_net $word_flop D]]
eco_expect $word_gate AO32x* "the word's invalidate bit"
set load_n [eco_pin_net $word_gate A1]
set load [eco_pin_net $word_gate B2]
if {[eco_pin_net $word_gate B1] ne $cmd} {
  error "ECO the word's invalidate bit does not load the CMD request"
}
if {[eco_pin_net [eco_driver_inst $load] A] ne $load_n} {
  error "ECO [$load getName] is not the inverse of [$load_n getName]"
}
set load_gate [eco_driver_inst $load_n]
eco_expect $load_gate OR3x* "the load's inverse"
if {[eco_pin_net $load_gate A] ne $not_idle} {
  error "ECO the load and the completion see different transfer states"
}

# SNAPSHOT VALIDITY
# snap_clean's next state is an OA332 of the hold (A1, B1, C1), the idle
# state with the reset released (A2, A3), the acknowledge and no pending
# transfer (B2, B3) and the request, load or reset (C2). That last one takes
# the load from an OR2 with the reset, which also clears snap_fresh.
set pending_flop [eco_register {u_ring_node.cfg_pending_q$_DFF_P_}]
set clean_flop [eco_register {u_ring_node.snap_clean_q$_DFFE_PP_}]
set clean_gate [eco_driver_inst [eco_pin_net $clean_flop D]]
eco_expect $clean_gate OA332x* "snap_clean's next-state gate"
if {[eco_pin_net $clean_gate B3] ne [eco_pin_net $pending_flop QN]} {
  error "ECO snap_clean's gate takes no pending transfer on B3"
}
set idle_released [eco_pin_net $clean_gate A2]
set idle_gate [eco_driver_inst $idle_released]
eco_expect $idle_gate NOR2x* "the idle state with the reset released"
if {[eco_pin_net $clean_gate A3] ne $idle_released || [eco_pin_net $idle_gate A] ne $not_idle || [eco_pin_net $idle_gate B] ne $ring_reset} {
  error "ECO snap_clean's A2 and A3 are not the idle state with the reset released"
}
set clear_gate [eco_driver_inst [eco_pin_net $clean_gate C2]]
eco_expect $clear_gate AO21x* "snap_clean's request, load or reset"
set load_or_reset [eco_pin_net $clear_gate B]
set load_or_reset_gate [eco_driver_inst $load_or_reset]
eco_expect $load_or_reset_gate OR2x* "the load or reset"
if {[eco_pin_net $load_or_reset_gate A] ne $load || [eco_pin_net $load_or_reset_gate B] ne $ring_reset} {
  error "ECO [$load_or_reset getName] is not the load or the reset"
}
set load_or_reset_loads [lsort [lmap iterm [eco_loads $load_or_reset] {[$iterm getInst] getName}]]
set fresh_gate [eco_driver_inst [eco_pin_net $fresh_flop D]]
eco_expect $fresh_gate AO21x* "snap_fresh's next-state gate"
set fresh_hold [eco_driver_inst [eco_pin_net [eco_driver_inst [eco_pin_net $fresh_gate B]] A]]
if {$load_or_reset_loads ne [lsort [list [$clear_gate getName] [$fresh_hold getName]]]} {
  error "ECO [$load_or_reset getName] feeds $load_or_reset_loads, not snap_clean's and snap_fresh's gates alone"
}

# PENDING TRANSFER
# cfg_pending's next state is a NAND2 of the CMD write's inverse and an OA331
# whose A1 is no pending transfer and A2 and A3 the load.
set pending_gate [eco_driver_inst [eco_pin_net $pending_flop D]]
eco_expect $pending_gate NAND2x* "cfg_pending's next-state gate"
set keep_gate [eco_driver_inst [eco_pin_net $pending_gate B]]
eco_expect $keep_gate OA331x* "cfg_pending's hold"
if {[eco_pin_net $keep_gate A1] ne [eco_pin_net $pending_flop QN] || [eco_pin_net $keep_gate A2] ne $load || [eco_pin_net $keep_gate A3] ne $load} {
  error "ECO cfg_pending's hold does not take the load on A2 and A3"
}

# SPARE CELLS
# The free cells of the group that release 2.2 used first, then the whole
# groups nearest the gates above.
proc eco_group_whole {group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g${group}_* [$inst getName]] && [spare_cell_fault $inst] ne ""} {
      return 0
    }
  }
  return 1
}

set near_cells [list $complete_gate $word_gate $clean_gate $keep_gate]
set groups_before [lsort -unique [lmap name $cells_before {regsub {^spare_g([0-9]+)_.*$} $name {\1}}]]
set group_distances {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_tielo$} [$inst getName] -> group] || $group in $groups_before} {
    continue
  }
  set distance 0
  foreach cell $near_cells {
    set distance [expr {$distance + [eco_distance $inst $cell]}]
  }
  lappend group_distances [list $group $distance]
}
set groups $groups_before
foreach item [lsort -real -index 1 $group_distances] {
  if {[llength $groups] == [llength $groups_before] + 2} {
    break
  }
  if {[eco_group_whole [lindex $item 0]]} {
    lappend groups [lindex $item 0]
  }
}
puts "ECO spare groups in order: [join $groups {, }]"

# A NOR2 can also be an OAI22 with its pairs joined, and an inverter a NAND2
# with its inputs joined.
proc eco_take {kinds} {
  foreach kind $kinds {
    foreach group $::groups {
      foreach number {0 1} {
        set name spare_g${group}_$kind$number
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [dict exists $::eco_used $name] || $name in $::cells_before} {
          continue
        }
        if {[spare_cell_fault $inst] eq ""} {
          return [eco_spare $group $kind$number]
        }
      }
    }
  }
  error "ECO found no free spare of kind [join $kinds { or }] in groups [join $::groups {, }]"
}

proc eco_gate {kinds inputs output} {
  set inst [eco_take $kinds]
  set master [eco_master $inst]
  if {[string match OAI22* $master] && [llength $inputs] == 2} {
    lassign $inputs a b
    set inputs [list $a $b $a $b]
  } elseif {[string match NAND2* $master] && [llength $inputs] == 1} {
    set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
  }
  set pins [dict get {INVx2 {A} BUFx4 {A} NAND2x1 {A B} NOR2x1 {A B} AOI22x1 {A1 A2 B1 B2} OAI22x1 {A1 A2 B1 B2}} \
    [regsub {_ASAP7.*$} $master {}]]
  foreach pin $pins net $inputs {
    eco_connect $inst $pin $net
  }
  eco_connect $inst Y $output
  return $inst
}

# CLEAR OWED
# owed = ring reset | (completion & no request written) | (owed & no load)
# The flop's QN drives only a buffer beside it, since its loads lie in the
# groups above and below and at the ring chain's port, and the x1 output
# alone gave them slews over the limit at SS.
set owed_flop [eco_take flop]
set owed_q_n [eco_net done_eco_owed_q_n]
set owed_n [eco_net done_eco_owed_n]
set owed [eco_net done_eco_owed]
set complete [eco_net done_eco_complete]
set request_n [eco_net done_eco_request_n]
set owed_hold_n [eco_net done_eco_owed_hold_n]
set owed_next [eco_net done_eco_owed_next]
eco_connect $owed_flop QN $owed_q_n
eco_gate buf [list $owed_q_n] $owed_n
eco_gate {inv nand} [list $owed_n] $owed
eco_gate {inv nand} [list $complete_n] $complete
eco_gate nand [list $data0 $write_cmd] $request_n
eco_gate aoi [list $complete $request_n $owed $load_n] $owed_hold_n
eco_gate nand [list $released $owed_hold_n] $owed_next
eco_connect $owed_flop D $owed_next

# COMPLETION AND WORD
# Done waits only while the word with invalidate 0 is owed, and that word
# goes out first: the invalidate bit loads as request & !owed.
eco_move [$complete_gate findITerm A] $owed
eco_move [$complete_gate findITerm B] $owed
set word_request [eco_net done_eco_word_request]
eco_gate {nor oai} [list $cmd_n $owed] $word_request
eco_move [$word_gate findITerm B1] $word_request

# SNAPSHOT VALIDITY
# Only a load of a word with invalidate 0 voids the snapshots, and a snapshot
# is clean unless such a word is in flight (idle | bit 8 of the word).
set clear_load [eco_net done_eco_clear_load]
set clean_set [eco_net done_eco_clean_set]
eco_gate {nor oai} [list $load_n $word_request] $clear_load
eco_move [$load_or_reset_gate findITerm A] $clear_load
eco_gate aoi [list $not_idle $word_n $ring_reset $ring_reset] $clean_set
eco_move [$clean_gate findITerm A2] $clean_set
eco_move [$clean_gate findITerm A3] $clean_set
eco_move [$clean_gate findITerm B2] $load_n
eco_move [$clean_gate findITerm B3] $word_request

# PENDING TRANSFER
# A load while owed with the request set keeps the transfer pending, so the
# request follows the word with invalidate 0.
set retain [eco_net done_eco_retain]
set keep_load [eco_net done_eco_keep_load]
eco_gate {nor oai} [list $owed_n $cmd_n] $retain
eco_gate {nor oai} [list $load_n $retain] $keep_load
eco_move [$keep_gate findITerm A2] $keep_load
eco_move [$keep_gate findITerm A3] $keep_load

# CLOCK AND SCAN
set chain [eco_ring_flop $owed_flop $owed_n]
set flop_name [$owed_flop getName]
puts "ECO spares used: [join [lsort -dictionary [dict keys $eco_used]] {, }]"
if {[llength [$block getInsts]] != $start_cells} {
  error "ECO changed the number of cells"
}

# HOLD BEFORE ROUTING
# The flop's data comes from ring_in_data[0], whose minimum input delay is 0.
set hold_slack [eco_hold_slack $flop_name/D]
puts "ECO hold at $flop_name/D [format %.1f $hold_slack] ps before routing"
if {$hold_slack < $hold_margin} {
  error "ECO hold at $flop_name/D is short of the margin by [format %.1f [expr {$hold_margin - $hold_slack}]] ps"
}

# ROUTING AND SAVE
# The list of used spares holds those of release 2.2 and then this change's.
eco_close $owed_flop $chain $used_before
