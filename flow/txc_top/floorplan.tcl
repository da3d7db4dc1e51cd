source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan swap.tcl]

read_design

# OUTLINE
# Slices in a 2x2 around a horizontal spine, 10 um channels between slices
# and to the die edge. The width follows from the slices, the height from
# the 6:5 ratio, and the spine takes what is left.
set slices [insts_of_master txc_slice]
set slice_width [dbu [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [dbu [[[lindex $slices 0] getMaster] getHeight]]
set channel 10.0
set column_grid 0.192
set west_x [snap_near $channel $column_grid]
set east_x [snap_near [expr {$west_x + $slice_width + $channel}] $column_grid]
set width [expr {ceil(($east_x + $slice_width + $channel) / 0.216) * 0.216}]
set height [snap_near [expr {$width * 5.0 / 6.0}] 0.27]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t

kit_make_tracks
apply_reserved_tracks $block_name

# SLICES
# North copies R0, south copies MX, so every pin edge faces the spine. Each
# copy sits where its M6 tracks fall on the top's M6 tracks: R0 with its
# origin y on a multiple of the pitch, MX with origin y plus height at twice
# the track offset modulo the pitch.
lassign $rules_reserved(txc_slice) m6_name m6_offset m6_pitch
set pitch [dbu $m6_pitch]
set offset [dbu $m6_offset]
set south_y [expr {$channel + fmod(2 * $offset - $channel - $slice_height, $pitch)}]
while {$south_y < $channel} {
  set south_y [expr {$south_y + $pitch}]
}
set north_y [snap_down [expr {$height - $channel - $slice_height}] $pitch]
place_block [lindex $slices 0] $west_x $north_y R0
place_block [lindex $slices 1] $east_x $north_y R0
place_block [lindex $slices 2] $west_x $south_y MX
place_block [lindex $slices 3] $east_x $south_y MX
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y

# PLAIN CHANNELS
# Rows are kept in the spine only, so the channels between slices and to
# the die edge hold no cells, taps or rails.
puts "FLOORPLAN removed [keep_rows_in_band $spine_low $spine_high] rows outside the spine"
puts [format "FLOORPLAN %s outline %.3f x %.3f, spine %.3f to %.3f (%.3f um)" $block_name $width $height $spine_low $spine_high [expr {$spine_high - $spine_low}]]

# SPINE RAMS
# Both RAMs stand side by side at the east end, pins facing west into the
# spine. A RAM closes M1 to M4 over two thirds of the spine's height, and
# the quad-order FIFO at the west end shut the band that the west pins and
# the gather need: global routing overflowed there, and at x = 60 um the
# overflow followed the RAM. At the east end only the L2 ports cross it.
set halo 1.08
set fifo [lindex [insts_of_master fakeregfile_128x64] 0]
set miss [lindex [insts_of_master fakeregfile_64x64] 0]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set fifo_height [dbu [[$fifo getMaster] getHeight]]
set fifo_width [dbu [[$fifo getMaster] getWidth]]
set miss_height [dbu [[$miss getMaster] getHeight]]
set miss_width [dbu [[$miss getMaster] getWidth]]
set ram_inset 12.0
set miss_x [snap_near [expr {$width - $ram_inset - $miss_width}] 0.054]
# The FIFO keeps the miss table's phase on the M3 tracks and the sites
# (0.108 um). Half a track off, the router left 226 M4 violations at its
# pins.
set fifo_x [expr {$miss_x - ceil((2 * $halo + $fifo_width) / 0.108 - 1e-9) * 0.108}]
place_block $miss $miss_x [snap_near [expr {$spine_middle - $miss_height / 2}] 0.048] R0
place_block $fifo $fifo_x [snap_near [expr {$spine_middle - $fifo_height / 2}] 0.048] R0

# HALOS
# The slices' halos matter on the spine side only, since the channels
# have no rows.
foreach inst [concat $fifo $miss] {
  macro_halo $inst $halo
}
foreach inst $slices {
  macro_halo $inst $halo
}

# TAPS
set row_halo [expr {$halo + 0.54}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $row_halo -halo_width_y $row_halo

source [file join [file dirname [info script]] pdn.tcl]

# PINS
# The address and texel ports take the west edge in the texture pipeline's
# order, which west_pins.txt gives from the north, each bus from bit 0. They
# fill the spine's band on M4 and M6 at every second track, clear of the M6
# straps, so that no route to them crosses the west channel.
set west_pins {}
set order_file [open [file join [file dirname [info script]] west_pins.txt]]
foreach bus [split [string trim [read $order_file]] \n] {
  lappend west_pins {*}[bus_bits [string trim $bus]]
}
close $order_file
lassign [place_side_pins $west_pins west {M4 2 M6 2} $spine_low $spine_high 0.4] west_slots west_layers
puts "FLOORPLAN [llength $west_pins] west pins in $west_slots slots, $west_layers"

# CLOCK PINS
# core_clk enters on M7 at the south centre, midway between the slices'
# clock pins, where the trunk rises up the central channel. ring_clk sits
# four tracks east. Both keep clear of the reserved tracks and M7 straps.
set slice_clock_x {}
foreach slice $slices {
  lappend slice_clock_x [dbu [lindex [[$slice findITerm core_clk] getAvgXY] 1]]
}
set centre [expr {([tcl::mathfunc::min {*}$slice_clock_x] + [tcl::mathfunc::max {*}$slice_clock_x]) / 2}]
lassign $rules_reserved($block_name) m7_name m7_offset m7_pitch m7_period m7_index
set clock_track [expr {round(([um $centre] - $m7_offset) / double($m7_pitch))}]
if {$clock_track % $m7_period == $m7_index} {
  incr clock_track
}
set clock_pin_x [dbu [expr {$m7_offset + $clock_track * $m7_pitch}]]
place_edge_pins {core_clk ring_clk} M7 $clock_pin_x [dbu [expr {$m7_period * $m7_pitch}]] 0.384
puts [format "FLOORPLAN core_clk pin at x = %.3f um" [dbu [[[[ord::get_db_block] findBTerm core_clk] getBBox] xCenter]]]

# L2 PORTS, RING, RESETS AND SCAN
# The chip holds these pins where release 1.1 put them: the L2 ports on the
# east edge, the ring, resets and scan on the south edge at the central
# channel. The pin placer had put them by the netlist, which moved 417 of
# them in the first build at 869 ps. The clock pins are placed above.
set released_pins [file join [file dirname [info script]] .. .. doc pins txc_top.pins]
set placed [place_released_pins $released_pins {east south} {core_clk ring_clk} 0.084]
puts "FLOORPLAN $placed east and south pins at their released places"

# SCAN FLOPS
scan_swap_flops scan_en
global_connect

puts [format "FLOORPLAN utilization %.3f" [core_utilization]]
stage_save floorplan
