M8: make signoff from a clean checkout of 371efa1, release 2.1
==============================================================

``make signoff`` on a fresh clone of commit 371efa1 built both levels at 869 ps with the spare
groups, signed the same databases off at both grades, the 1.15 GHz configurations with the
release bars and ``txc_top_1150`` last, after the 1.06 GHz runs, and ran our own scripts, the
spare reports and the hand-off views at 869 ps. It started at 06:28 and ended at 08:29, after
120 minutes. The flow rebuilt the working build C3 exactly: both levels' ``finish.def`` are the
same files, and every sign-off figure equals the record rows written from C3.

Verdicts::

    SIGNOFF PASS txc_slice_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES txc_slice PASS
    RULES txc_top PASS
    SPARES txc_slice 31 groups, 403 cells, farthest register 18.39 um, group slack 59.4 to 477.3 ps
    SPARES txc_top 45 groups, 585 cells, farthest register 18.17 um, group slack 23.6 to 99.2 ps
    FLAT func SS core_skew 0.063 ns PASS
    FLAT func SS core_balance_point_top 351.8 ps PASS
    FLAT func SS core_mean_insertion_block 347.3 ps PASS
    FLAT func FF core_skew 0.044 ns PASS
    FLAT func FF core_balance_point_top 210.4 ps PASS
    FLAT func FF core_mean_insertion_block 207.7 ps PASS
    IRSUM PASS
    VT PASS
    SCAN PASS txc_slice chains 8 shifts 1182
    SCAN PASS txc_top chains 37 shifts 5350
    MODEL txc_top slow figures 4904 faults 0 widest -1.45 ps at budget setup tex_data[41] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.80 ps at budget setup tex_data[108] PASS
    CHECK pass released_pins 1231 pins against 1231 in txc_top.pins, 0 moved

The lock check reads N/A in a clone, which has no locked copy beside it. It passed in the
development checkout on the same locked files, in the record runs of all four configurations on
C3.

======================== ============================== ==============================
Figure                   869 ps (1.15 GHz)              943 ps (1.06 GHz)
======================== ============================== ==============================
setup at SS (sign-off)   slice +60.1 ps, top +26.6 ps   slice +129.0 ps, top +61.2 ps
hold at FF (sign-off)    slice +9.0 ps, top +10.1 ps    the same
flat setup, hold         +24 ps SS, +9 ps FF            not run
worst flat setup path    ``u_miss_table.valid_q[57]``
                         to ``first_q[2]``
core skew, flat          63 ps SS, 44 ps FF             the same tree
balance point, flat      351.8 ps SS, 210.4 ps FF       the same tree
mean insertion, flat     347.3 ps SS, 207.7 ps FF       the same tree
port registers           within 23.6 ps of the mean     the same tree (bound 47 ps)
                         (bound 43 ps)
workload power           slice 60.90 mW, top 280.62 mW  slice 56.19 mW, top 258.94 mW
static IR drop, worse    slice 0.66%, top 1.53%,        slice 0.61%, top 1.41%
rail                     2.20% in all
SLVT share               slice 0.28%, top 8.13%,        the same cells
                         overall 3.37%, spares apart
spare cells              slice 403, top 585, all LVT    the same cells
cells synthesized        slice 17,118, top 36,722       the same netlists
workload, latency        14.152, 12                     14.152, 12
DRC, LVS                 clean                          clean
======================== ============================== ==============================

The scripts that find registers printed what they left out: 62 spare flops in the slice and 90
at the top (338 with the four slices) in the chain checks, the scan shift and flat timing's
unclocked count, and the views' constraints check left out the same clock pins at each corner.
The hand-off views hold one SDC a mode and timed corner, and each timed every endpoint as the
project's constraints do.

Not run: flat timing, the IR sum, the Vt mix, the spare report and the four-state check at
943 ps, since our own scripts run at the built grade. Sign-off's DRC ran on 150 of the top's 750
windows and 36 of the slice's 126.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice-1150, signoff-slice, flow-top, signoff-top, signoff-top-1150
    PASS rules-slice, rules-top, spares-slice, spares-top, flat-timing, vt-mix, ir-sum
    PASS scan-slice, scan-top, four-state-slice, four-state-top, floorplan, views, model-compare
