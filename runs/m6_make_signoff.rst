M6: make signoff from a clean checkout of 65e77cf, release 1.0 and the ECO of release 1.1
==========================================================================================

``make signoff`` on a fresh clone of commit 65e77cf built release 1.0 at both levels, signed it
off with our own scripts and views, and then made the MISS_PEAK ECO on the finished top and
signed that off with our own scripts on the ECO'd top and its views. It started at 16:45 and
finished at 19:51, after 186 minutes. The flow rebuilt the working build exactly: the finished top of release 1.0
is the same ``finish.def`` as in X4 and M5's flow, and the ECO stage wrote the same
``finish.def`` and report as X4.

Verdicts::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_miss_peak: 30 passed; not applicable: lock, antenna, rebuilt, faults
    RULES txc_top PASS (the ECO'd top)
    FLAT func SS core_skew 0.083 ns PASS (the ECO'd top)
    FLAT func FF core_skew 0.055 ns PASS (the ECO'd top)
    IRSUM PASS (the ECO'd top, 2.025% of 3.0% on the worse rail)
    SCAN PASS txc_top chains 37 shifts 5370 (the ECO'd top)
    MODEL txc_top slow figures 4904 faults 0 widest -1.39 ps at budget setup tex_data[47] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.87 ps at zero setup tex_data[245] PASS

======================== ============================== ==============================
Figure                   Release 1.0 (M6, as M5)        Release 1.1, ECO'd top (M6)
======================== ============================== ==============================
setup at SS (sign-off)   top +26.8 ps                   +26.8 ps
hold at FF (sign-off)    top +10.1 ps                   +10.1 ps
flat setup, hold         +20 ps SS, +8 ps FF            +19 ps SS, +8 ps FF
core skew, flat          83 ps SS, 54 ps FF             83 ps SS, 55 ps FF
worst flat setup path    ``tex_data[76]``               ``tex_data[76]``
cells synthesized (top)  35,307                         35,615
cell area (top)          8,900.3 um2                    8,919.4 um2
wire length (top)        682,294 um                     685,557 um
workload power           257.4 mW                       257.5 mW
static IR drop, worse    top 1.41%, 2.02% in all        top 1.41%, 2.03% in all
rail
SLVT share               top 6.81%, overall 2.86%       top 6.81%, overall 2.87%
rule report              0 reserved-track segments, 0   the same, 0 trunk misses
                         trunk misses on 242 trunks
scan shift               37 chains                      37 chains, 21 flops more
DRC, LVS                 clean                          clean
workload, latency        14.152, 12                     14.152, 12
MISS_PEAK on workload    not present                    38, the reference model's figure
======================== ============================== ==============================

The [frozen] check against the finished top of release 1.0 gives 245 cells added, 83 removed,
0 moved, 0 resized and 862 nets rerouted, within the ECO's goals of 251, 83 and 900. The
ECO's record (``x4_miss_peak_eco.rst``) derives the goals and names the rerouted nets.

Noticed and left: the flow's own finish report of the ECO'd top reads -50.0 ps on the
``scan_en`` paths into the ring's shadow registers (-37.8 ps in release 1.0), a path that only
the flow times, since sign-off holds ``scan_en`` at 0 in ``func``.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice, flow-top, signoff-top, rules-slice, rules-top
    PASS flat-timing, vt-mix, ir-sum, scan-slice, scan-top, four-state-slice, four-state-top
    PASS floorplan, views, model-compare
    PASS eco-flow, eco-signoff, eco-rules, eco-flat-timing, eco-vt-mix, eco-ir-sum, eco-scan
    PASS eco-four-state, eco-views, eco-model-compare

The lock check reads N/A in the clone, which has no locked copy beside it, as in M5. The slice's
``signoff run --release`` ran beside M6's views of release 1.0 and passed, and the ECO's ran
after M6's own sign-off of the ECO, beside its own scripts (``release_1.1.rst``).
