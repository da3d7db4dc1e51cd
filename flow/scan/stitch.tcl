source [file join [file dirname [info script]] .. lib spares.tcl]

# SCAN CHAINS BY LOCATION
# Flops are cut into vertical stripes, one chain each, west to east. Each
# chain runs north along the west half of its stripe and back south along
# the east half, so both ends stay near the pin edge.
proc scan_order {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set orders {}
  for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 0]
    }
    lappend orders $order
  }
  return $orders
}

# A chain must not end on the first stage of a synchronizer, or the scan
# output would carry a metastable level.
proc scan_keep_sync_off_end {order patterns} {
  set last [lindex $order end]
  set is_sync 0
  foreach pattern $patterns {
    if {[string match $pattern [$last getName]]} {
      set is_sync 1
    }
  }
  if {!$is_sync} {
    return $order
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    set candidate [lindex $order $k]
    set candidate_sync 0
    foreach pattern $patterns {
      if {[string match $pattern [$candidate getName]]} {
        set candidate_sync 1
      }
    }
    if {!$candidate_sync} {
      set order [lreplace $order $k $k $last]
      return [lreplace $order end end $candidate]
    }
  }
  error "every flop of a chain is a synchronizer first stage"
}

proc flop_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan output port leaves the tie cell that held it low in the netlist.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
  }
  $bterm connect $net
}

proc scan_stitch {flops in_port out_port indices sync_patterns report} {
  set orders [scan_order $flops [llength $indices]]
  set out [open $report a]
  foreach index $indices order $orders {
    set order [scan_keep_sync_off_end $order $sync_patterns]
    set previous [port_net "$in_port\[$index\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [flop_output_net $inst]
    }
    connect_scan_out "$out_port\[$index\]" $previous
    puts $out "chain $index length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    puts "SCAN chain $index: [llength $order] flops"
  }
  close $out
}

# Spare flops stay off the chains. A cell that bears a spare's name but is
# wired into the logic stops the stitch, since it would leave a functional
# flop off every chain.
proc scan_flops {exclude_patterns} {
  set flops {}
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_g* [$inst getName]]} {
      set fault [spare_cell_fault $inst]
      if {$fault ne ""} {
        error "scan flop $fault"
      }
      incr spares
      continue
    }
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend flops $inst
    }
  }
  puts "SCAN [llength $flops] flops for the chains, $spares spare flops left out"
  return $flops
}

# Clock port that drives a flop, through buffers, inverters and clock gates.
proc clock_root_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input "NULL"
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
