source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan swap.tcl]

read_design

# OUTLINE
# Release 1's outline, which the chip's floorplan holds: a 3:2 rectangle
# sized at 52% of scan cells and macros over the core from the first
# synthesis, width on 1.728 um and height on the row grid. Core and die
# coincide. The floorplan check holds the starting utilization near 52%.
set width 133.056
set height 88.830
set cell_area [scan_cell_area]
set block_area [macro_area]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
puts [format "FLOORPLAN %s outline %.3f x %.3f, cells %.1f um2, macros %.1f um2" $block_name $width $height $cell_area $block_area]

kit_make_tracks
apply_reserved_tracks $block_name

# DATA BANKS
# Two mirrored pairs along the north edge. In each pair the pin edges face a
# shared channel that holds that pair's port muxes. The pairs sit flush with
# the west and east edges, so the column between them stays open for the
# read head and the FIFO.
set banks [insts_of_master fakeram_256x64]
set bank_width [dbu [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [dbu [[[lindex $banks 0] getMaster] getHeight]]
set bank_channel 10.8
set bank_y [snap_down [expr {$height - $bank_height}] 0.048]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_x [list 0.0 [expr {$width - $pair_width}]]
foreach pair {0 1} {
  set x [lindex $pair_x $pair]
  place_block [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
  place_block [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $bank_channel}] $bank_y R0
}

# TAG AND FIFO RAMS
# The tag pair faces a small channel for the compare at the middle of the
# pin edge. The FIFO RAM stands west of it with its pins toward the read head.
set tags [insts_of_master fakeregfile_32x46]
set fifo [lindex [insts_of_master fakeregfile_128x64] 0]
set tag_width [dbu [[[lindex $tags 0] getMaster] getWidth]]
set fifo_width [dbu [[$fifo getMaster] getWidth]]
set tag_channel 5.4
set ram_y 6.0
set center [expr {$width / 2}]
set tag_west [snap_near [expr {$center - $tag_channel / 2 - $tag_width}] 0.054]
set tag_east [snap_near [expr {$center + $tag_channel / 2}] 0.054]
place_block [lindex $tags 0] $tag_west $ram_y MY
place_block [lindex $tags 1] $tag_east $ram_y R0
place_block $fifo [snap_near [expr {$tag_west - 2.16 - $fifo_width}] 0.054] $ram_y R0

# HALOS AND KEEP-OUTS
set halo 1.08
foreach inst [insts_of_master fake*] {
  macro_halo $inst $halo
}


# TAPS
# Rows stop two rows short of each halo, so no endcap lies under one.
set row_halo [expr {$halo + 0.54}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Padding and the bank pins crowd the pair channels, so their density is
# capped. The cap stops short of the endcaps at the ends of the channel rows,
# which must not lie under a blockage.
set endcap_margin [expr {$row_halo + 0.216}]
foreach x $pair_x {
  set x1 [expr {$x + $bank_width + $endcap_margin}]
  set x2 [expr {$x + $bank_width + $bank_channel - $endcap_margin}]
  create_blockage -region [list $x1 $bank_y $x2 $height] -max_density $bank_channel_density
}

set grid_with_rams 0
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# Every port is on the south edge, on M5 so that both this block and the
# spine reach it in the preferred direction. Requests and texels face the
# west end of the spine, misses and fills the east end, and clock, reset,
# test and configuration sit at the centre. Pins sit on M5 tracks, which
# fall on the top's tracks for copies on the plan's origins.
set pin_layer M5
set pin_pitch 0.144
set pin_depth 0.096
set pin_margin 2.0
set track_offset 0.012
set west_pins [concat [port_names req_*] [port_names tex_*]]
set east_pins [concat [port_names miss_*] [port_names fill_*]]
set centre_west [concat core_rst_n scan_en test_mode [port_names scan_in*] [port_names cfg_*]]
set centre_east [concat [port_names scan_out*] [port_names evt_*]]
set clock_x [expr {[snap_near [expr {$center - $track_offset}] 0.048] + $track_offset}]
set clock_next [place_edge_pins core_clk $pin_layer $clock_x $pin_pitch $pin_depth]
set clock_x [expr {$clock_next - $pin_pitch}]
# The west centre group ends just short of the clock pin. It starts one slot
# further west for each slot that a strap takes.
set skipped 0
while {1} {
  set centre_start [expr {$clock_x - $pin_pitch * ([llength $centre_west] + $skipped)}]
  set centre_west_end [place_edge_pins $centre_west $pin_layer $centre_start $pin_pitch $pin_depth]
  if {$centre_west_end <= $clock_x + 1e-6} {
    break
  }
  incr skipped
}
set centre_end [place_edge_pins $centre_east $pin_layer $clock_next $pin_pitch $pin_depth]
set west_end [place_edge_pins $west_pins $pin_layer [expr {[snap_near $pin_margin 0.048] + $track_offset}] $pin_pitch $pin_depth]
set east_start [expr {[snap_down [expr {$width - $pin_margin - 1.1 * $pin_pitch * [llength $east_pins]}] 0.048] + $track_offset}]
set east_end [place_edge_pins $east_pins $pin_layer $east_start $pin_pitch $pin_depth]
if {$west_end > $centre_start || $centre_west_end > $clock_x + 1e-6 || $east_start < $centre_end || $east_end > $width} {
  error "south edge pin groups overlap"
}

# WHOLE GRID
pdngen -ripup
pdngen -reset
set grid_with_rams 1
source [file join [file dirname [info script]] pdn.tcl]

# SCAN FLOPS
scan_swap_flops scan_en
global_connect

puts [format "FLOORPLAN utilization %.3f" [core_utilization]]
stage_save floorplan
