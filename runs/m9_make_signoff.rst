M9: make signoff from a clean checkout of 6d61b8b, release 2.2
==============================================================

``make signoff SIGNOFF_BASE_TOP=no`` on a fresh clone of commit 6d61b8b built release 2.1 at
both levels at 869 ps, signed off the slice at both grades (869 ps with the release bars), ran
our own scripts on the slice, made the counter freeze ECO on the finished top, timed its nets at
both grades, signed off ``txc_top_freeze`` and then ``txc_top_1150_freeze`` with the release
bars, ran every own script on the ECO'd top with the slice, and wrote the hand-off views of
release 2.2. It started at 11:46 and ended at 13:44, after 117 minutes.

The run rebuilt everything exactly. Its slice and 2.1 top ``finish.def`` are the same files as
run M8's (sha256 ``f2e69a85fce9d9ea...`` and ``8f4135b1d9c0c05a...``), and its ECO'd top is the
same file as run E1's (``d3e36c2783ab7240...``). Every sign-off figure of the two ECO
configurations lies on the record rows written from E1.

``SIGNOFF_BASE_TOP=no`` left out the sign-off of release 2.1's top (``txc_top_1150`` and
``txc_top``), which the summary lists as not run. That base is the layout that M8 built and
signed off at both grades, so the run spent its time on the release's own configurations.

Verdicts and our own scripts::

    SIGNOFF PASS txc_slice_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_freeze: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_1150_freeze: 30 passed; not applicable: lock, antenna, rebuilt, faults
    ECO NETS 26 timed with txc_top_1150.func.sdc
    ECO NETS 26 timed with txc_top.func.sdc
    RULES txc_slice PASS
    RULES txc_top PASS
    SPARES txc_slice 31 groups, 403 cells, farthest register 18.39 um, group slack 59.4 to 477.3 ps
    SPARES txc_top 9 cells used as build/eco/counter_freeze/flow/txc_top/spares_used.tsv lists them, the others free
    FLAT func SS setup +0.024 ns PASS
    FLAT func FF hold +0.009 ns PASS
    FLAT func SS core_skew 0.063 ns PASS
    FLAT func SS core_balance_point_top 351.8 ps PASS
    FLAT func SS core_mean_insertion_block 347.3 ps PASS
    FLAT func FF core_skew 0.044 ns PASS
    FLAT func FF core_balance_point_top 210.4 ps PASS
    FLAT func FF core_mean_insertion_block 207.7 ps PASS
    FLAT func SS spare_cells 2188 tied 9 used of 9 listed INFO
    VT PASS
    IRSUM PASS
    SCAN PASS txc_slice chains 8 shifts 1182
    SCAN txc_top used spares 9, listed in .../spares_used.tsv
    SCAN PASS txc_top chains 37 shifts 5350
    RESET PASS txc_top netlist outputs 9 edges 492
    RESET txc_top netlist note spare flops in the netlist files 151, unclocked and unread; used spare flops 1
    CHECK pass released_pins 1231 pins against 1231 in txc_top.pins, 0 moved
    BUMPS match
    MODEL txc_slice slow figures 2028 faults 0 widest -0.53 ps at zero setup tex_data[51] PASS
    MODEL txc_slice fast figures 2028 faults 0 widest -0.35 ps at budget hold req_credit PASS
    MODEL txc_top slow figures 4904 faults 0 widest -1.45 ps at budget setup tex_data[41] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.80 ps at budget setup tex_data[108] PASS

The 2.2 views (``build/eco/counter_freeze/views``) hold the slice's of release 2.1 and the ECO'd
top's, with ``txc_top.spares_used.tsv`` and a spare list whose ``used`` column marks the nine
cells. Their functional constraints, written per corner and read back on the hand-off netlist
and SPEF, time every endpoint of the top as the project's do (``txc_top.func.sdc.rpt``)::

    level      corner check     project    written   change endpoints   widest  apart untimed  added spares
    txc_top    slow   setup      26.553     26.553    0.000    24276    0.000      0      0      0     89
    txc_top    slow   hold       30.831     30.831    0.000    24265    0.000      0      0      0     89
    txc_top    fast   setup     172.537    172.537    0.000    24276    0.000      0      0      0     89
    txc_top    fast   hold       10.085     10.085    0.000    24265    0.000      0      0      0     89
    Used spare cells, the same under both: txc_top slow 9, txc_top fast 9

Sign-off's ``[frozen]`` check of both ECO configurations, against the 2.1 top's ``finish.def``::

    ports, pins, pin_order, outline, base_layers: 0 changes
    clock_tree: 0 changes (frozen.except allows 1: spare_g26_flop0)
    layer/M8, layer/V8, layer/M9: 0 changes
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0),
           nets_rerouted 26 (at most 26)

======================== ============================== ==============================
Figure                   869 ps (1.15 GHz)              943 ps (1.06 GHz)
======================== ============================== ==============================
setup at SS (sign-off)   slice +60.1 ps, top +26.6 ps   slice +129.0 ps, top +61.3 ps
                         (2.1: the same)                (2.1: +61.2 ps)
hold at FF (sign-off)    slice +9.0 ps, top +10.1 ps    the same
flat setup, hold         +24 ps SS, +9 ps FF            not run
new ring paths           setup +4005.1 ps, hold         the same
                         +16.2 ps (freeze flop's SI)
core skew, flat          63 ps SS, 44 ps FF             the same tree
balance point, flat      351.8 ps SS, 210.4 ps FF       the same tree
mean insertion, flat     347.3 ps SS, 207.7 ps FF       the same tree
workload power           top 280.62 mW                  top 258.94 mW
static IR drop           slice 0.66%, top 1.53%,        not run
                         2.20% in all
SLVT share               slice 0.28%, top 8.13%,        the same cells
                         overall 3.37%, spares apart
cells synthesized        slice 17,118, top 35,643 from  the same netlists
                         the patched RTL
DRC, LVS                 clean                          clean
======================== ============================== ==============================

The top's setup at 943 ps moved by 0.15 ps against release 2.1 (61.16 to 61.31 ps) with the
extraction of the rerouted nets; at 869 ps and at FF the worst paths are release 2.1's. The
lock check reads N/A in a clone, which has no locked copy beside it; ``signoff lock`` passes in
the development checkout on the same files.

Not run: the sign-off of release 2.1's top and our own scripts on it (``SIGNOFF_BASE_TOP=no``;
M8 signed off the same layout), our own scripts at 943 ps, and our own equivalence proof on the
ECO'd top, which pairs registers by name (``runs/release_2.2.rst``).

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice-1150, signoff-slice, flow-top, rules-slice, spares-slice
    PASS scan-slice, four-state-slice, floorplan
    PASS eco-flow, eco-net-timing, eco-signoff, eco-signoff-1150, eco-rules, eco-spares
    PASS eco-flat-timing, eco-vt-mix, eco-ir-sum, eco-scan, eco-four-state, eco-floorplan
    PASS eco-views, eco-model-compare
    NOT RUN signoff-top (SIGNOFF_BASE_TOP=no): release 2.1's top is not signed off in this run
    NOT RUN signoff-top-1150 (SIGNOFF_BASE_TOP=no): release 2.1's top is not signed off in this run
