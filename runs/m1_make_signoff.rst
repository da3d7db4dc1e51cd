M1: make signoff from a clean checkout of 8de89bf
=================================================

``make signoff`` on a fresh clone of commit 8de89bf with an empty build folder: synthesis, both
levels' flow to GDS, the sign-off command at both levels, our own scripts and the hand-off
views. It took 119 minutes.

================== ======== ==========================================================================
Step               Result   Report line
================== ======== ==========================================================================
signoff-slice      PASS     SIGNOFF PASS txc_slice, 28 checks passed; setup +60.2 ps, hold +8.2 ps at
                            FF, IR 0.61%, DRC and LVS pass; the same layout as S4
signoff-top        FAIL     SIGNOFF FAIL txc_top, 27 passed, electrical and record failed
rules-top          FAIL     trunk misses 33 on 25 of 300 trunk nets (2 into partition clock pins)
rules-slice        PASS     reserved M6 track segments 0, padding misses 0, trunk misses 0
flat-timing        PASS     setup +21 ps at SS, hold +8 ps at FF, core skew 82 ps at SS and 55 ps at FF
vt-mix             PASS     SLVT 0.31% slice, 6.34% top, 2.68% overall
ir-sum             PASS     worst rail 2.02% of 3.0% (slice 77% of its share, top 64%)
scan, four-state   PASS     37 chains; no unknown control output after reset
floorplan, views   PASS
================== ======== ==========================================================================

The top's report lines::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_slice0/test_mode 0.3484 ns (at most 0.32)
    FAIL  record       12 of 17 items passed
            fail cell_area_um2: 9002.7, recorded as 8399.1 (within 168)
            fail setup_slack_ns: 0.021093, recorded as -0.001528 (within 0.0189)
    PASS  ir           drop/VDD 1.31%, drop/VSS 1.41% (at most 2.2), power 257.5 mW
    PASS  drc, lvs, slack, clocks, routing, equiv, rtl, bench, gatesim, mutants, coverage ...

Everything that the grid and timing work of this round aimed at passed in sign-off. The top's
drop is 1.31% and 1.41%, as the flow's analysis predicted on the spliced grid (1.32% and
1.41%, run G2); DRC has no marker, so ``V7.M7.EN.1`` is gone; setup is +21.1 ps at SS after
the gather's change (was -1.5 ps in T3) and hold +10.6 ps at FF.

Electrical failed on one net. ``test_mode`` runs from its port straight to the four slices'
pins, and the finish stage gave it the small port buffer that every bare input gets. The
constraints hold ``test_mode`` by case analysis, so repair saw no slew on the net, and it
reached the slice pins at 348 ps against 320 ps. The finish stage now gives a port that runs to
the slices a BUFx12f (commit 8716b74). A partial sign-off run of the rebuilt top in the working
build (``--only electrical,slack``, P16) then passed both.

Record failed because the top's main figures moved beyond 2% of ``runs/signoff.csv``, which
held T3's: 35,307 cells after the gather's output stage against 34,355, and the other figures
with them. We renewed the top's row from this run's database with ``--record`` (``--only
design,size,slack,routing``) and committed it.

The rule report's trunk item stays open (33 short runs below M6 on 25 trunk nets, the two nets
into the slices' clock pins among them). The router takes a net's layer range as a preference
only; its alternatives tried on copies of P14 left 19 to 51 misses (see ``signoff/pending``).
