# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps feed the spine and channels. M7 straps are single
# tracks between the reserved ones and land on the slices' M6 straps, and
# the M8 and M9 mesh carries the supply from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start half a pitch in from the west edge. At 0.3 um their
# M2 to M5 via stacks put M4 pads among the west pins' wires.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.504
# The offset is the centre of the first VSS strap. VSS sits on M7 track 41
# and VDD on track 45, each the middle one of three free tracks, and the
# pattern repeats every 40 tracks. The grid leaves out a strap on a
# reserved track or next to one, since it would meet the track's
# obstruction.
# Only a minimum-width M7 wire fits between reserved tracks, so M7 carries
# current only the short way from an M8 strap to the M6 below. With M8
# pairs every 21.6 um the slices' current ran up to 11 um along M7 and the
# slice pins dropped 7.3% (run T1), so M7 straps stand every 2.56 um and M8
# pairs every 5.4 um.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.224 -pitch 2.560 -offset 2.640
# M8 and M9 carry no signals, and the kit allows them 2.0 um wide at 1.0 um
# spacing. Sign-off reads both at 0.4 ohm a square, and shorting M9 alone
# took 1.5 of the 3.1% that the first full pass dropped (run T3), so M9
# pairs are as wide and as close as the kit allows, which also puts two or
# three straps of each rail under every 16 um bump. M8 pairs keep the
# 5.4 um pitch and widen to what it leaves with 1.0 um spacing.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The via generator fills the M8 strap's width with V7 cuts, and where an M7
# strap ends at an M8 strap's edge the last cut lacks its 11 nm of M7 beyond
# it (V7.M7.EN.1, runs T2 and T3). Two rows fewer than fit keep every cut
# clear of the M8 edges.
add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES AND RAMS
define_pdn_grid -name slices -voltage_domains CORE -macro -cells txc_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
# The drop analysis takes each RAM supply pin's current at the middle of
# the pin, which runs across the RAM on M4. With only the core's M5 pairs
# every 5.4 um the miss table RAM dropped most of the top's 2.1% (run G1),
# so each RAM gets M5 pairs every 1.2 um, one pair astride its centre line.
set ram_pair_half [expr {(0.12 + 0.072) / 2}]
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  set ram_width [dbu [[[ord::get_db] findMaster $master] getWidth]]
  set centre_offset [expr {$ram_width / 2 - $ram_pair_half}]
  set first_offset [expr {$centre_offset - 1.2 * floor($centre_offset / 1.2)}]
  define_pdn_grid -name ram_$master -voltage_domains CORE -macro -cells $master -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid ram_$master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset $first_offset
  add_pdn_connect -grid ram_$master -layers {M4 M5}
  add_pdn_connect -grid ram_$master -layers {M5 M6}
}

pdngen
