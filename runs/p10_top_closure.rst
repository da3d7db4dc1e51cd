P10 to P12: the top after its first sign-off
============================================

Three runs of the top from the floorplan, each on the signed-off slice (S3), took up what run
P9 and sign-off run T1 left open.

P10 changed the slice abstract and the tree. The abstract now blocks M6 over the slice pin row
except an opening over each pin, as wide as a V5 pad and its spacing. The top then reaches
every pin on M5 from the spine and runs no M6 in the row (344 segments in P9, 0 now). The tree
builder was given ``-max_skew 30``: without a bound it had spent skew on data paths. The top's
registers now lie 27 ps apart after the tree, against 71 ps in P7 to P9.

P11 loaded the fast corner beside the slow one in every top stage, with a 10 ps hold margin as
in the slice, after flat timing of P10 showed 329 hold misses at FF. It also buffers every
switching top port, and renames the tie net that kept the name of ``scan_out[32]``. Hold
repair inserted 2,924 buffers against 1,336 in P10.

P12 made the upper grid denser after T1's 7.3% drop at the slice pins. Current for a slice
reaches its M6 pins through the top's M7 straps, and only a minimum-width M7 wire fits between
reserved M7 tracks. With M8 pairs every 21.6 um that current ran up to 11 um along M7. M8 and
M9 carry no signals at the top, so M8 pairs now stand every 5.4 um (1.1 um apart, above the
deck's 1.0 um for wide straps), M9 pairs every 10 um, and M7 straps every 2.56 um.

====== ============= =========== ============ =========== ======== ==================
Run    After tree    Finish WNS  Finish TNS   Hold        Router   Rule report
====== ============= =========== ============ =========== ======== ==================
P9     -52.9         +7.1        0            +12.4 (SS)  0        1 trunk miss, 344
                                                                   M6 segments in the
                                                                   pin row
P10    -58.3         -4.3        -80.1        +9.4 (SS)   0        1 trunk miss
P11    -52.8         +3.7        0            +7.5        0        1 trunk miss
P12    -42.9         -8.0        -591.2       +2.0        0        clean, but no top
                                                                   net over a slice
P13    -40.8         +8.3        0            +13.5       0        1 trunk miss, no top
                                                                   net over a slice
====== ============= =========== ============ =========== ======== ==================

Slack is in ps at finish, extracted, in the flow's timer, with hold over both corners from
P11 on. The worst paths of P10 and P12 run from ``scan_en`` to the ring registers' scan
enables. The flow frees ``scan_en`` so that shift paths get hold repair, and so times it in the
functional mode too, where sign-off holds it at 0. Functional paths of P12 end at 0.0 ps
(``tex_ready`` to the gather).

The rule report now also counts the top's M6 wiring inside each slice copy. It fails P12 on
one item: no top net uses the slices' reserved tracks, because all top logic sits in the spine
and no route is shorter across a slice. The abstract leaves the 462 reserved tracks of a slice
open.

The shift constraints bound core-to-ring paths from the core registers only, so ``scan_en``
is timed against ``ring_clk`` at the ring registers. Flat timing of P10 in shift then gave
+648 ps setup at SS (-4.6 ns before).

Sign-off run T2 on P12 failed three checks. Slack: one scan input (``scan_in[33]`` to a gather
register's scan input) 2.3 ps short of hold at FF, where the flow's estimate had passed it.
DRC: the slice's ``M4.S.2`` markers of T1 again, and 4 ``V7.M7.EN.1`` markers at the top edge
of the grid, where the last M8 pair ended with the M7 straps and the last V7 cuts had 4 nm of M7
beyond them against 11 nm. Levels: the slice's GDS changed during the run (below). T2's power
and IR figures do not count: with the slice GDS changed before its power check, the run found
no slice run on that GDS and counted each slice at its Liberty power only (32 mW in all).

The slice's ``M4.S.2`` markers sit where the RAM grid's M5 strap at a RAM's pin edge drops V4
vias whose M4 pads end 35 nm from the signal wires on the RAM pins beside them. The router
allows that; the kit's deck wants 40 nm. The slice's finish stage now removes those 18 vias,
each on a VSS strip that keeps its vias on the other straps. The slice abstract and timing views
came out byte for byte the same, so the top kept its layout, and the slice's sign-off run S4
passed on the new GDS.

P13 added a hold ECO to the top's finish stage (repair on extracted wires at both corners, then
incremental global and detailed routing: 2,706 buffers, 0 router violations), started the M8
pairs 4.0 um up so the last pair ends 1.4 um inside the grid, and reads the west pin order from
``flow/txc_top/west_pins.txt``. Its rule report shows 1 trunk miss (``clknet_0__11400_``,
2.28 um on M4) and no top net over a slice.
