M7: make signoff from a clean checkout of d166617, release 2.0
==============================================================

``make signoff`` on a fresh clone of commit d166617 built both levels at 869 ps, signed the same
databases off at both grades, the 1.15 GHz configurations with the release bars and
``txc_top_1150`` last, after the 1.06 GHz runs, and ran our own scripts and the hand-off views
at 869 ps. It started at 00:10 and ended at 02:44, after 154 minutes. The flow rebuilt the working build B4 exactly: the
finished top is the same ``finish.def``.

Verdicts::

    SIGNOFF PASS txc_slice_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_1150: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES txc_slice PASS
    RULES txc_top PASS
    FLAT func SS core_skew 0.080 ns PASS
    FLAT func SS core_mean_insertion 0.348 ns PASS
    FLAT func FF core_skew 0.050 ns PASS
    FLAT func FF core_mean_insertion 0.208 ns PASS
    IRSUM PASS (2.194% of 3.0% on the worse rail)
    VT PASS
    MODEL txc_top slow figures 4904 faults 0 widest -1.42 ps at zero setup tex_data[197] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.89 ps at zero setup tex_data[286] PASS
    CHECK pass released_pins 1231 pins against 1231 in txc_top.pins, 0 moved

The lock check reads N/A in a clone, which has no locked copy beside it. It passed in the
development checkout on the same locked files: the bench runs of 0d3db03 at both tops and the
complete runs of the slice at both grades on B3 and B4.

======================== ============================== ==============================
Figure                   869 ps (1.15 GHz)              943 ps (1.06 GHz)
======================== ============================== ==============================
setup at SS (sign-off)   slice +81.3 ps, top +14.0 ps   slice +125.7 ps, top +58.0 ps
hold at FF (sign-off)    slice +9.3 ps, top +9.9 ps     the same
flat setup, hold         +10 ps SS, +9 ps FF            not run
core skew, flat          80 ps SS, 50 ps FF             the same tree
mean insertion, flat     348 ps SS, 208 ps FF           the same tree
worst flat setup path    ``tex_data[247]``
port registers           within 13.4 ps of the mean     the same (bound 47 ps)
                         (bound 43 ps)
workload power           slice 60.86 mW, top 280.41 mW  slice 56.16 mW, top 258.75 mW
static IR drop, worse    slice 0.66%, top 1.53%,        slice 0.61%, top 1.41%
rail                     2.19% in all
SLVT share               slice 0.32%, top 7.74%,        the same cells
                         overall 3.22%
cells synthesized        slice 17,118, top 36,722       the same netlists
workload, latency        14.152, 12                     14.152, 12
DRC, LVS                 clean                          clean
======================== ============================== ==============================

The bench logs name the period each configuration applied (``SIGNOFF clock core_clk 0.869000``
at ``txc_slice_1150`` and ``txc_top_1150``, ``0.943000`` at ``txc_slice`` and ``txc_top``),
review row G1. ``txc_top_1150`` ran after the 1.06 GHz runs on the same GDS and counted each
slice with the 60.86 mW of its own grade's run, and its power equals the record (280.41 mW),
review row G4.

Not run: flat timing, the IR sum and the Vt mix at 943 ps, since our own scripts run at the
built grade; the four-state check at 943 ps on these netlists. Sign-off's DRC ran on 150 of the
top's 750 windows and 36 of the slice's 126.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice-1150, signoff-slice, flow-top, signoff-top, signoff-top-1150
    PASS rules-slice, rules-top, flat-timing, vt-mix, ir-sum, scan-slice, scan-top
    PASS four-state-slice, four-state-top, floorplan, views, model-compare
