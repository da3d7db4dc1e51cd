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
# slice pins dropped 7.3% (run T1). M8 and M9 carry no signals, so their
# pairs now stand at the least spacing that wide straps allow on M8 (1.0 um)
# and M9 pairs every 10 um, and M7 straps every 2.56 um.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.224 -pitch 2.560 -offset 2.640
# The M8 pairs start 4.0 um up, so the last pair ends 1.4 um below the top
# of the grid. At 5.4 um it ended at the grid's edge with the M7 straps, and
# the last V7 cuts there lacked their M7 end enclosure (V7.M7.EN.1, run T2).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES AND RAMS
define_pdn_grid -name slices -voltage_domains CORE -macro -cells txc_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
