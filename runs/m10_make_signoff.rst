M10: make signoff from a clean checkout of 6a1455c, release 2.3
================================================================

``make signoff SIGNOFF_BASE_TOP=no`` on a fresh clone of commit 6a1455c built release 2.1 at
both levels at 869 ps, signed off the slice at both grades (869 ps with the release bars), ran
our own scripts on the slice, made the counter freeze ECO and then the invalidate done ECO on
the finished top, timed the second ECO's nets at both grades, signed off ``txc_top_inv_done``
and then ``txc_top_1150_inv_done`` with the release bars, ran every own script on the ECO'd top
with the slice, and wrote the hand-off views of release 2.3. It started at 01:10 and ended at
02:44, after 94 minutes.

The run rebuilt everything exactly. Its slice and 2.1 top ``finish.def`` are the same files as
runs M8's and M9's (sha256 ``f2e69a85fce9d9ea...`` and ``8f4135b1d9c0c05a...``), its 2.2 top
is the same file as M9's (``d3e36c2783ab7240...``), and its 2.3 top is the same file as run E2's
(``d8ab167f93f6252f...``). Every sign-off figure of the two configurations of release 2.3 lies
on the record rows written from E2.

``SIGNOFF_BASE_TOP=no`` left out the sign-off of the tops of releases 2.1 and 2.2, which the
summary lists as not run. Those databases are the layouts that M8 and M9 signed off.

Verdicts and our own scripts::

    SIGNOFF PASS txc_slice_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_inv_done: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_1150_inv_done: 30 passed; not applicable: lock, antenna, rebuilt, faults
    ECO NETS 37 timed with txc_top_1150.func.sdc
    ECO NETS 37 timed with txc_top.func.sdc
    RULES txc_slice PASS
    RULES txc_top PASS
    SPARES txc_slice 31 groups, 403 cells, farthest register 18.39 um, group slack 59.4 to 477.3 ps
    SPARES txc_top 21 cells used as build/eco/invalidate_done/flow/txc_top/spares_used.tsv lists them, the others free
    FLAT func SS setup +0.024 ns PASS
    FLAT func FF hold +0.009 ns PASS
    FLAT func SS core_skew 0.063 ns PASS
    FLAT func SS core_balance_point_top 351.8 ps PASS
    FLAT func SS core_mean_insertion_block 347.3 ps PASS
    FLAT func FF core_skew 0.044 ns PASS
    FLAT func FF core_balance_point_top 210.4 ps PASS
    FLAT func FF core_mean_insertion_block 207.7 ps PASS
    FLAT func SS spare_cells 2176 tied 21 used of 21 listed INFO
    VT PASS
    IRSUM PASS
    SCAN PASS txc_slice chains 8 shifts 1182
    SCAN txc_top used spares 21, listed in .../spares_used.tsv
    SCAN PASS txc_top chains 37 shifts 5350
    RESET PASS txc_top netlist outputs 9 edges 492
    RESET txc_top netlist note spare flops in the netlist files 150, unclocked and unread; used spare flops 2
    CHECK pass released_pins 1231 pins against 1231 in txc_top.pins, 0 moved
    BUMPS match
    MODEL txc_slice slow figures 2028 faults 0 widest -0.53 ps at zero setup tex_data[51] PASS
    MODEL txc_slice fast figures 2028 faults 0 widest -0.35 ps at budget hold req_credit PASS
    MODEL txc_top slow figures 4904 faults 0 widest -1.45 ps at zero setup tex_data[467] PASS
    MODEL txc_top fast figures 4904 faults 0 widest -0.80 ps at budget setup tex_data[108] PASS

The 2.3 views (``build/eco/invalidate_done/views``) hold the slice's of release 2.1 and the ECO'd
top's, with ``txc_top.spares_used.tsv`` listing the cells of both ECOs and a spare list whose
``used`` column marks the 21 cells. Their functional constraints, written per corner and read
back on the hand-off netlist and SPEF, time every endpoint of the top as the project's do
(``txc_top.func.sdc.rpt``)::

    level      corner check     project    written   change endpoints   widest  apart untimed  added spares
    txc_top    slow   setup      26.553     26.553    0.000    24278    0.000      0      0      0     88
    txc_top    slow   hold       30.832     30.832    0.000    24267    0.000      0      0      0     88
    txc_top    fast   setup     172.753    172.753    0.000    24278    0.000      0      0      0     88
    txc_top    fast   hold       10.085     10.085    0.000    24267    0.000      0      0      0     88
    Used spare cells, the same under both: txc_top slow 21, txc_top fast 21

Sign-off's ``[frozen]`` check of both configurations, against the 2.2 top's ``finish.def``::

    ports, pins, pin_order, outline, base_layers: 0 changes
    clock_tree: 0 changes (frozen.except allows 1: spare_g26_flop1)
    layer/M8, layer/V8, layer/M9: 0 changes
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0),
           nets_rerouted 37 (at most 37)

======================== ============================== ==============================
Figure                   869 ps (1.15 GHz)              943 ps (1.06 GHz)
======================== ============================== ==============================
setup at SS (sign-off)   slice +60.1 ps, top +26.6 ps   slice +129.0 ps, top +60.7 ps
                         (2.2: the same)                (2.2: +61.3 ps)
hold at FF (sign-off)    slice +9.0 ps, top +10.1 ps    the same
flat setup, hold         +24 ps SS, +9 ps FF            not run
ECO nets                 ring nets setup at least       the same, the crossing +598.5 ps
                         +4289.8 ps, hold at least
                         +19.5 ps; the word's bit
                         crossing +524.5 ps; released
                         core nets at least +187.2 ps
                         setup, +21.3 ps hold
core skew, flat          63 ps SS, 44 ps FF             the same tree
balance point, flat      351.8 ps SS, 210.4 ps FF       the same tree
mean insertion, flat     347.3 ps SS, 207.7 ps FF       the same tree
workload power           top 280.62 mW                  top 258.94 mW
static IR drop           slice 0.66%, top 1.53%,        not run
                         2.20% in all
SLVT share               slice 0.28%, top 8.13%,        the same cells
                         overall 3.37%, spares apart
mutants at the top       29 of 30, 20 of 20 control     29 of 30, 20 of 20 control
cells synthesized        slice 17,118, top 35,260 from  the same netlists
                         the patched RTL
DRC, LVS                 clean                          clean
======================== ============================== ==============================

The top's setup at 943 ps is 0.6 ps below release 2.2's on the same worst path, from
``l2_req_ready`` into the miss table, which the change does not touch; its input delay counts
from the register clock pin nearest the mean arrival. At 869 ps and at FF the worst paths are
release 2.2's. The top's one surviving mutant is the known equivalent reset of ``inv_req_q``
(*Verification*), and none of the draw lands in the lines of the repair. The lock check reads
N/A in a clone, which has no locked copy beside it; ``signoff lock`` passes in the development
checkout on the same files.

Not run: the sign-off of the tops of releases 2.1 and 2.2 and our own scripts on them
(``SIGNOFF_BASE_TOP=no``; M8 and M9 signed off the same layouts), our own scripts at 943 ps, and
our own equivalence proof on the ECO'd top, which pairs registers by name.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice-1150, signoff-slice, flow-top, rules-slice, spares-slice
    PASS scan-slice, four-state-slice, floorplan
    PASS eco-flow, eco-net-timing, eco-signoff, eco-signoff-1150, eco-rules, eco-spares
    PASS eco-flat-timing, eco-vt-mix, eco-ir-sum, eco-scan, eco-four-state, eco-floorplan
    PASS eco-views, eco-model-compare
    NOT RUN signoff-top, signoff-top-1150, base-eco-signoff, base-eco-signoff-1150
            (SIGNOFF_BASE_TOP=no): an earlier release's top is not signed off in this run
