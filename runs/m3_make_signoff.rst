M3: make signoff from a clean checkout of 87614fa
==================================================

``make signoff`` on a fresh clone of commit 87614fa, the layout of M2, on a new machine with an
empty build folder. It ran every step to the end in 92 minutes (22:28 to 00:00), 42 of them in
the top's sign-off, whose mutants check took 14 minutes here against 75 in M2. Every figure of
sign-off equals M2's, so the flow rebuilt the same layouts.

Verdicts::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL rules-top       RULES txc_top trunk misses 33 on 25 of 300 trunk nets
    PASS views           every view of both levels; written SDCs within 0.000 ps of the project's
    FAIL model-compare   MODEL txc_top slow figures 4908 faults 28 widest +278.47 ps at budget setup core_rst_n

All other steps passed: flow-slice, signoff-slice, flow-top, signoff-top, rules-slice,
flat-timing (setup +21 ps at SS, hold +27 ps at SS and +8 ps at FF), vt-mix (2.68% SLVT),
ir-sum, scan-slice, scan-top, four-state-slice, four-state-top and floorplan.

The views step, which M2 did not finish, passed: the SDCs written by the timer read back on
the handed-off netlist and SPEF with the same worst slack as the project's constraints at
both corners and in both modes (top func: setup +21.093 ps at SS, hold +10.578 ps at FF, no
endpoint apart or untimed). The west pin order held on all 736 pins.

The model check found two kinds of fault at the top, both already listed from P14:

================================ ================ ================ =============================
Ports                            Slow             Fast             Cause
================================ ================ ================ =============================
``core_rst_n``                   +278.47 ps       +168.53 ps       bound ignores clock latency
``ring_rst_n``                   +125.16 ps                        the same
12 ring inputs, hold             -13.8 to -15.1   -7.9 at most     view writer's timer
================================ ================ ================ =============================

Positive is the view optimistic. The reset pins' bound ignored the clock latency to the
synchronizers, which no timing view carries. With the bound counted to the clock edge at the
synchronizers (commit c75f83a) a copy of M3's views read back within 5 ps at both reset pins,
slow and fast, leaving only the ring inputs. Those all end at the AO32x1 input multiplexer of
the ring node's spare registers. The view writer's timer puts its A2 falling arc on the early
path at 24 to 27 ps, where sign-off's timer gives 42 ps from the same tables and loads, so the
views read those holds up to 15 ps pessimistic. A view written by sign-off's timer instead
read every output 36 ps pessimistic, since that writer keeps the derates in its arcs, and the
writer's timer gave the same early delay with its sign-off aim set. The item stays open.

The trunk misses are the same 33 as in M2 and are fixed in P17.
