M4: make signoff from a clean checkout of b00aba8
==================================================

``make signoff`` on a fresh clone of commit b00aba8: the top's trunks routed first and kept out
of the router's reach (P17), the reset pins bounded to the clock edge at their synchronizers,
the ring-first power-on run in both benches, and the record renewed from the working build of
the same flow. The flow rebuilt that build exactly (same finish report, same trunk rounds). It
started at 01:46, and the top's sign-off passed at 02:57.

Verdicts::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    RULES txc_slice PASS
    RULES txc_top trunk misses 0 on 0 of 246 trunk nets (2 into partition clock pins)
    RULES txc_top PASS
    FLAT func SS core_skew 0.101 ns FAIL
    FLAT func FF core_skew 0.069 ns PASS
    FLAT FAIL

======================== ============================== ==============================
Figure                   M3                             M4
======================== ============================== ==============================
setup at SS (sign-off)   slice +60.2, top +21.1 ps      slice +60.2, top +43.9 ps
hold at FF (sign-off)    slice +8.2, top +10.6 ps       slice +8.2, top +10.3 ps
flat setup, hold         +21 ps SS, +8 ps FF            +40 ps SS, +8 ps FF
top registers' skew      34 ps (sign-off)               49 ps (sign-off)
top clock insertion      333 ps mean at SS              349 ps mean at SS
core skew, flat          82 ps SS, 55 ps FF             101 ps SS, 69 ps FF
trunk misses at the top  33 on 25 nets                  0
static IR drop           slice 0.61%, top 1.41% worst   slice 0.61%, top 1.41% worst
                         rail, 2.02% in all             rail, 2.02% in all
DRC, LVS, router         clean                          clean
workload, latency        14.152, 12                     14.152, 12
======================== ============================== ==============================

The trunk fix closed the rule report and gave 22.8 ps of setup at the top, but the skew through
the hierarchy moved from 82 ps to 101 ps at SS, 1 ps over the 100 ps target. The slices are
unchanged (55 ps each, the same insertion), so the whole change is in the top: its own
registers spread over 49 ps instead of 34 ps, and their mean insertion rose by 16 ps. The
earliest pin is a tag RAM clock pin in ``u_slice1`` and the latest a gather register
(``u_gather.g_slice[2].g_entry[2].entry_q[120]``). The tree builder balanced the leaves on
estimated wires before routing. The trunks, routed first on M6 and M7 and then never moved,
now reach their leaves on different paths from the estimate, and the two nets into the slices'
clock pins moved from the lower layers onto M6 and M7, so the slices' pins are reached earlier
against the top's leaves. Nothing rebalances the tree after routing.

The fix is not made in this run. Either the slices' branch gets the delay that it lost, or the
top's leaves are balanced again after the trunks are routed (repair of the routed tree), and
then the whole sign-off runs again. The skew stands in ``signoff/pending``.

Our other scripts on the same databases: Vt mix (2.67% SLVT overall), IR sum (2.02% of 3%),
scan shift through all 37 chains, the four-state check at both levels and the floorplan check
pass. The views step passed: every SDC written by the timer reads back on the handed-off
netlist and SPEF within 0.7 ps of the project's constraints at both corners and in both modes,
with no endpoint apart or untimed, and the west pin order holds on all 736 pins. The model
check fails as listed::

    MODEL txc_top slow figures 4908 faults 26 widest -15.04 ps at budget hold ring_in_addr[11] FAIL
    MODEL txc_top fast figures 4908 faults 24 widest -7.91 ps at budget hold ring_in_addr[11] FAIL

The reset pins now agree, as the bound counts the clock latency. All faults are pessimistic:
the same 12 ring inputs as in M3, and the setup of ``l2_req_ready`` (395.16 ps flat against
389.24 ps in the view at SS), new in this layout. The slice's views agree within 0.5 ps.

Summary of the run, ``build/signoff/summary.txt``::

    PASS flow-slice, signoff-slice, flow-top, signoff-top, rules-slice, rules-top
    FAIL flat-timing
    PASS vt-mix, ir-sum, scan-slice, scan-top, four-state-slice, four-state-top, floorplan, views
    FAIL model-compare

It finished at 03:17, 91 minutes after it started.

``signoff run --release`` on M4's databases, one level at a time after the run's own sign-off::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars pass at both levels. They do not read our own scripts, so the skew and the
model check still keep release 1.0 from being cut.
