M5: make signoff from a clean checkout of 3c257e6
==================================================

``make signoff`` on a fresh clone of commit 3c257e6: the top's clock stage prices clock nets on
the signal layers (P18), the timing views are written with a gate's inputs timed one by one and,
at the top, with ``scan_en`` held at 0, and the record renewed from the working build P18. The
flow rebuilt that build exactly (the same ``finish.def`` at both levels). It started at 05:30,
with the CI check of the same commit running beside it for its first 7 minutes, and finished at
07:20, after 110 minutes.

Verdicts::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES txc_slice PASS
    RULES txc_top PASS
    FLAT func SS core_skew 0.083 ns PASS
    FLAT func FF core_skew 0.054 ns PASS
    FLAT PASS
    MODEL txc_top slow figures 4904 faults 0 widest -1.39 ps at zero setup tex_data[47] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.88 ps at zero setup tex_data[245] PASS
    MODEL PASS

======================== ============================== ==============================
Figure                   M4                             M5
======================== ============================== ==============================
setup at SS (sign-off)   slice +60.2, top +43.9 ps      slice +60.2, top +26.8 ps
hold at FF (sign-off)    slice +8.2, top +10.3 ps       slice +8.2, top +10.1 ps
flat setup, hold         +40 ps SS, +8 ps FF            +20 ps SS, +8 ps FF
core skew, flat          101 ps SS (FAIL), 69 ps FF     83 ps SS, 54 ps FF
top registers, SS        326 / 349 / 375 ps             331 / 355 / 377 ps
slices, SS               274 / 322 / 332 ps             294 / 342 / 356 ps
trunk misses at the top  0 on 246 trunk nets            0 on 242 trunk nets
static IR drop           slice 0.61%, top 1.41% worst   slice 0.61%, top 1.41% worst
                         rail, 2.02% in all             rail, 2.02% in all
workload power           257.5 mW                       257.4 mW
SLVT share               2.67% overall                  2.86% overall (top 6.81%)
model check, top         26 and 24 faults               0 faults, widest 1.39 ps
DRC, LVS, router         clean                          clean
workload, latency        14.152, 12                     14.152, 12
======================== ============================== ==============================

The arrivals are least, mean and most at the register and SRAM clock pins of each level, from
the flat timing check. The top's registers and the slices now overlap, with the top's mean 5 to
13 ps after the slices' means, and the skew through the hierarchy has 17 ps left at SS. The cost
is top setup: the top's registers sit 6 ps later on average, and the gather's, the latest,
launch the ``tex_`` outputs. The worst flat path is ``u_gather.tex_data_q[76]`` to
``tex_data[76]`` at +20 ps.

Our other scripts on the same databases pass: rule report at both levels, Vt mix, IR sum
(2.025% of 3% on the worse rail), scan shift through all 8 slice chains and 37 top chains, the
four-state check at both levels on RTL and netlists, the floorplan check, the views and the
model check. Every SDC written by the timer read back on the handed-off netlist and SPEF with
the worst slack within 0.71 ps of the project's constraints and no endpoint more than 0.99 ps
apart, at both corners, in both modes and at both levels, and the west pin order holds on all
736 pins.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice, flow-top, signoff-top, rules-slice, rules-top
    PASS flat-timing, vt-mix, ir-sum, scan-slice, scan-top, four-state-slice, four-state-top
    PASS floorplan, views, model-compare

Noticed and left: the flow's own finish report of the top reads -37.8 ps on the ``scan_en``
paths into the ring's shadow registers under the crossing bound (-13 ps in M4), a path that
exists only because the flow frees ``scan_en``. Sign-off holds ``scan_en`` at 0 in ``func`` and
does not time it, and the top's views no longer carry it. The flow's TNS column of the run
table is the ``core_clk`` group's.

``signoff run --release`` on M5's databases, one level at a time after the run::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is cut from this run (``release_1.0.rst``).
