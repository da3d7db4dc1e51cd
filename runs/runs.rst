Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 28 ps setup uncertainty, in ps, as the flow's own timer reports it at the
stage reached (placement and clock tree on estimated wires, finish on extracted parasitics).
Hold is at the same corner. Area is standard-cell area over the core as the flow reports it.
Rows P1 to P5 are not sign-off figures. Row S1 is the sign-off command's own run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - txc_slice
     - trial, RTL of c57b108
     - route
     - failed
     - 
     - 
     - 
     - 508 + 14 shorts
     - 
     - ``p1_slice_pins.rst``
   * - P2
     - txc_slice
     - c57b108, ``FILL_DEPTH`` 4
     - route
     - +74.1 (place), +20.0 (clock tree)
     - 0
     - worst after tree not kept
     - 0
     - 0
     - 52.0% at start
     - ``p2_slice_first.rst``
   * - P3
     - txc_top
     - c57b108, ``FILL_DEPTH`` 4
     - place
     - +30.1
     - 0
     - 
     - 
     - 
     - 76.8%
     - ``p3_top_first.rst``
   * - P4
     - txc_slice
     - ee69be8, ``FILL_DEPTH`` 8
     - finish (GDS)
     - +49.9 (place), +32.8 (tree), +34.6 (extracted)
     - 0
     - +18.3
     - 0
     - 0
     - 6,501 um2, 55%
     - ``p4_slice_depth8.rst``
   * - P5
     - txc_top
     - ee69be8
     - place; route tried in a scratch copy
     - +31.9
     - 0
     - -8.6 before repair
     - 8% of the die over capacity
     - 
     - 76.1%
     - ``p5_top_spine.rst``
   * - S1
     - txc_slice
     - 319a9e8 (layout of P4)
     - sign-off, SIGNOFF FAIL
     - +52.8
     - 0
     - -15.8 at FF
     - 
     - 0 (drc passes)
     - 55.0%
     - ``s1_slice_signoff.rst``
   * - P6
     - txc_top
     - dfa6771 (flow), RTL of 3e75859
     - global route
     - +52.3 (place)
     - 0
     - -8.1 before repair
     - 0
     - 
     - 
     - ``p6_top_congestion.rst``
   * - P7
     - txc_top
     - dfa6771 (flow), RTL of 3e75859
     - finish (GDS)
     - +15.4 (extracted)
     - 0
     - +10.0
     - 0
     - 95
     - 55,836 um2, 76%
     - ``p7_top_first_route.rst``
   * - S2
     - txc_slice
     - 8995803
     - sign-off, SIGNOFF PASS
     - +60.2
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 56.6%
     - ``s2_slice_signoff_pass.rst``
   * - P8
     - txc_top
     - 8995803
     - route; finish stopped
     - -65.8 (clock tree)
     - -20,817
     - +9.6
     - 
     - 1,132
     - 
     - ``p8_top_after_slice_grid.rst``
   * - P9
     - txc_top
     - fdcdf3e
     - finish (GDS)
     - +7.1 (extracted)
     - 0
     - +12.4
     - 0
     - 0
     - 
     - ``p9_top_clean_route.rst``
   * - S3
     - txc_slice
     - d9b9e50
     - sign-off, SIGNOFF PASS (GDS without time stamps)
     - +60.2
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 56.6%
     - ``t1_top_first_signoff.rst``
   * - T1
     - txc_top
     - d9b9e50, layout of P9
     - sign-off, FAIL (12 checks)
     - -6.8
     - 
     - -16.2 at FF
     - 0
     - 8 (M4.S.2) + 1 LVS short
     - 7,985.7 um2
     - ``t1_top_first_signoff.rst``
   * - P10
     - txc_top
     - 144f04b (first part)
     - finish (GDS)
     - -4.3 (extracted)
     - -80.1
     - +9.4
     - 0
     - 0
     - 55,750 um2, 76%
     - ``p10_top_closure.rst``
   * - P11
     - txc_top
     - 144f04b (second part)
     - finish (GDS)
     - +3.7 (extracted)
     - 0
     - +7.5, both corners
     - 0
     - 0
     - 55,958 um2, 77%
     - ``p10_top_closure.rst``
   * - P12
     - txc_top
     - 144f04b
     - finish (GDS)
     - -8.0 (extracted; scan_en in the flow only)
     - -591.2
     - +2.0, both corners
     - 0
     - 0
     - 55,970 um2, 77%
     - ``p10_top_closure.rst``
   * - T2
     - txc_top
     - 144f04b, layout of P12
     - sign-off, FAIL (drc, slack, levels)
     - +4.9
     - 0
     - -2.3 at FF
     - 0
     - 8 (M4.S.2) + 4 (V7.M7.EN.1)
     - 8,132.4 um2
     - ``p10_top_closure.rst``
   * - S4
     - txc_slice
     - c6b4c1a
     - sign-off, SIGNOFF PASS
     - +60.2
     - 0
     - +8.2 at FF
     - 0
     - 0
     - 56.6%
     - ``p10_top_closure.rst``
   * - P13
     - txc_top
     - 1fd80fb
     - finish (GDS), after hold ECO
     - +8.3 (extracted)
     - 0
     - +13.5, both corners
     - 0
     - 0
     - 
     - ``p10_top_closure.rst``
   * - T3
     - txc_top
     - 1fd80fb, layout of P13
     - sign-off, FAIL (ir, drc, slack, electrical)
     - -1.5
     - -1.5
     - +13.4
     - 0
     - 4 (V7.M7.EN.1); LVS pass
     - 8,399.1 um2
     - ``t3_top_signoff.rst``
   * - P14
     - txc_top
     - bd9a676
     - finish (GDS), after port buffer and timing ECO
     - +8.2 (extracted)
     - 0
     - +13.5, both corners
     - 0
     - 0
     - 
     - ``t3_top_signoff.rst``
   * - F1
     - both
     - copies of S4 and P14
     - finish, extraction as sign-off
     - slice +59.7, top -3.3 (extracted, new)
     - 
     - slice +8.2, top +13.4
     - 
     - 
     - 
     - ``f1_finish_extraction.rst``
   * - G1
     - txc_top
     - d787bd0 grid on P14 wires
     - floorplan grid only, drop 2.13% VDD, 2.07% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``g1_top_ir_split.rst``
   * - G2
     - txc_top
     - d787bd0 grid on P14 wires
     - floorplan grid only, drop 1.32% VDD, 1.41% VSS
     - 
     - 
     - 
     - 
     - 0 V7 cuts short
     - 
     - ``g1_top_ir_split.rst``
   * - M1
     - both
     - 8de89bf, clean checkout
     - make signoff: slice PASS, top FAIL (electrical, record), rule report FAIL (trunks)
     - slice +60.2, top +21.1 (sign-off)
     - 0
     - slice +8.2, top +10.6 (sign-off, FF)
     - 0
     - 0 at both levels; LVS pass
     - top 9,002.7 um2
     - ``m1_make_signoff.rst``
   * - P16
     - txc_top
     - 8716b74, working build
     - finish, partial sign-off --only electrical,slack: both pass
     - +21.5 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 
     - ``m1_make_signoff.rst``
   * - M2
     - both
     - 8716b74, clean checkout, record of d574383
     - make signoff: SIGNOFF PASS at both levels; rule report FAIL (trunks); views and model check not finished
     - slice +60.2, top +21.1 (sign-off)
     - 0
     - slice +8.2, top +10.6 (sign-off, FF)
     - 0
     - 0 at both levels; LVS pass
     - top 9,002.7 um2
     - ``m2_make_signoff.rst``
   * - M3
     - both
     - 87614fa, clean checkout, new machine
     - make signoff: SIGNOFF PASS at both levels, views PASS; rule report FAIL (trunks), model
       check FAIL (reset pins, ring inputs)
     - slice +60.2, top +21.1 (sign-off)
     - 0
     - slice +8.2, top +10.6 (sign-off, FF)
     - 0
     - 0 at both levels; LVS pass
     - top 9,002.9 um2
     - ``m3_make_signoff.rst``
   * - P17
     - txc_top
     - 76295b8, working build on M3's slice
     - finish; rule report PASS (0 trunk misses), sign-off slack and electrical PASS
     - +21.2 (flow, core_clk)
     - 0
     - +10.3 (flow)
     - 0
     - 0
     - 
     - ``p17_top_trunks.rst``
   * - M4
     - both
     - b00aba8, clean checkout
     - make signoff: SIGNOFF PASS at both levels, rule report PASS at both; flat timing FAIL
       (skew 101 ps at SS)
     - slice +60.2, top +43.9 (sign-off)
     - 0
     - slice +8.2, top +10.3 (sign-off, FF)
     - 0
     - 0 at both levels; LVS pass
     - top 8,996.2 um2
     - ``m4_make_signoff.rst``
   * - P18
     - txc_top
     - 833b778 and f53afbc, working build on M4's slice
     - finish and views; flat timing PASS (core skew 83 ps at SS), model check PASS at both
       levels, sign-off slack and placement PASS
     - +25.8 (flow, core_clk); +26.8 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - top 8,900.3 um2
     - ``p18_top_clock_balance.rst``
   * - M5
     - both
     - 3c257e6, clean checkout
     - make signoff: SIGNOFF PASS at both levels, and every own script passes (flat skew 83 ps
       at SS, model check 0 faults)
     - slice +60.2, top +26.8 (sign-off)
     - 0
     - slice +8.2, top +10.1 (sign-off, FF)
     - 0
     - 0 at both levels; LVS pass
     - top 8,900.3 um2
     - ``m5_make_signoff.rst``
   * - X1 to X3
     - ECO of the top
     - working copies of the ECO stage on the finished top of M5's commit
     - ECO stage and sign-off: X1 failed detailed route (no access to new cells' pins) and
       equiv (shared buffer moved), X2 failed parasitics (unescaped names), X3 passed every
       physical check
     - +26.8 (sign-off, X3)
     - 
     - +10.1 (sign-off, FF, X3)
     - 0
     - 0; LVS pass (X3)
     - 
     - ``x4_miss_peak_eco.rst``
   * - X4
     - ECO of the top
     - d05cad7 on a working build
     - ECO stage, sign-off of ``txc_top_miss_peak`` (all pass but levels and record, which
       needed the slice's own run and the record rows), rule report, scan, four-state, flat
       timing (+19 ps, skew 83 ps at SS), Vt mix, views and model check pass; the IR sum
       failed for want of the slice's run
     - +26.8 (sign-off)
     - 
     - +10.1 (sign-off, FF)
     - 0
     - 0; LVS pass
     - top 8,919.4 um2
     - ``x4_miss_peak_eco.rst``
   * - M6
     - both and the ECO
     - 65e77cf, clean checkout
     - make signoff: SIGNOFF PASS at txc_slice, txc_top and txc_top_miss_peak, and every own
       script passes on both tops (ECO'd top flat +19 ps, skew 83 ps at SS, model check 0
       faults)
     - slice +60.2, top +26.8, ECO'd top +26.8 (sign-off)
     - 0
     - slice +8.2, top +10.1, ECO'd top +10.1 (sign-off, FF)
     - 0
     - 0 at every level; LVS pass
     - ECO'd top 8,919.4 um2
     - ``m6_make_signoff.rst``
   * - T1
     - both, 869 ps
     - 0d3db03 on a working build
     - trial: synthesis at 869 ps, placement at both levels, slice and top through the tree;
       worst path of each class
     - slice +67.8 (place), +32.6 (tree); top +27.8 (place), +11.4 (tree)
     - 0
     - 
     - 
     - 
     - slice outline grown to 134.784 x 89.910 um
     - ``t1_grade_trial.rst``
   * - B1 to B4
     - both, 869 ps
     - 0d3db03 to 18e0399 on a working build
     - finish (GDS) at both levels; ``txc_slice_1150`` sign-off on B2 and B3
     - slice +40.9, +37.6, +74.4, +74.4; top +21.3, -11.9, -15.1, +13.7 (flow, finish)
     - top -44.0 (B2), -34.4 (B3), 0 (B4)
     - slice +9.3, top +9.9 (flow, B4)
     - 0
     - 0
     - slice 3,350.9 um2 (B3)
     - ``b4_grade_build.rst``
   * - M7
     - both, both grades
     - d166617, clean checkout
     - make signoff: SIGNOFF PASS at txc_slice_1150 and txc_top_1150 (release bars), txc_slice
       and txc_top, and every own script passes at 869 ps (flat +10 ps, skew 80 ps, mean
       insertion 348 ps at SS)
     - 869 ps: slice +81.3, top +14.0; 943 ps: slice +125.7, top +58.0 (sign-off)
     - 0
     - slice +9.3, top +9.9 (sign-off, FF)
     - 0
     - 0 at every level; LVS pass
     - top 9,110.7 um2, slice 3,350.9 um2
     - ``m7_make_signoff.rst``
   * - C1 to C3
     - both, 869 ps, with spare cells
     - 86fb1a0 to 11c57ae on a working build
     - finish (GDS) at both levels; trial sign-off of both 1.15 GHz configurations on C2; records
       written from C3
     - slice +59.4; top +7.0, +13.2, +23.6 (flow, finish)
     - 0
     - slice +9.0, top +10.5, +10.7, +10.0 (flow)
     - 0
     - 0
     - top 9,265.2 um2, slice 3,427.8 um2 (C3, sign-off)
     - ``c3_spare_build.rst``
   * - M8
     - both, both grades
     - 371efa1, clean checkout
     - make signoff: SIGNOFF PASS at txc_slice_1150 and txc_top_1150 (release bars), txc_slice
       and txc_top, every own script and both spare reports pass at 869 ps (flat +24 ps,
       skew 63 ps, balance point 351.8 ps at SS)
     - 869 ps: slice +60.1, top +26.6; 943 ps: slice +129.0, top +61.2 (sign-off)
     - 0
     - slice +9.0, top +10.1 (sign-off, FF)
     - 0
     - 0 at every level; LVS pass
     - top 9,265.2 um2, slice 3,427.8 um2
     - ``m8_make_signoff.rst``
   * - E1
     - top, both grades, counter freeze ECO
     - 8c1b728 on the working build of 371efa1's databases
     - ECO stage on the 2.1 finished top (nine spares of group 26, 26 nets routed); sign-off of
       ``txc_top_freeze`` and ``txc_top_1150_freeze`` with ``--record``
     - 869 ps: top +26.6; 943 ps: top +61.3 (sign-off)
     - 0
     - top +10.1 (sign-off, FF)
     - 0
     - 0; LVS pass
     - top 9,265.2 um2, no cell added, removed, moved or resized
     - ``e1_counter_freeze_eco.rst``
   * - M9
     - both, both grades, counter freeze
     - 6d61b8b, clean checkout
     - make signoff with ``SIGNOFF_BASE_TOP=no``: SIGNOFF PASS at txc_slice_1150 and
       txc_top_1150_freeze (release bars), txc_slice and txc_top_freeze; every own script passes
       on the ECO'd top at 869 ps (flat +24 ps, skew 63 ps, balance point 351.8 ps at SS); 2.1
       top not signed off again (M8's layout)
     - 869 ps: slice +60.1, top +26.6; 943 ps: slice +129.0, top +61.3 (sign-off)
     - 0
     - slice +9.0, top +10.1 (sign-off, FF)
     - 0
     - 0 at every level; LVS pass
     - top 9,265.2 um2, slice 3,427.8 um2
     - ``m9_make_signoff.rst``
   * - Q1
     - top RTL, ring node of release 2.3
     - 124429f patch on release 2.2's sources, probe bench outside the tree
     - simulation only: the configuration, done and reset bounds of *Copal-TXC interface* at
       943 and 869 ps, nominal and with every synchronizer one flop longer
     - 
     - 
     - 
     - 
     - 
     - 
     - ``q1_handshake_bounds.rst``
   * - E2
     - top, both grades, invalidate done ECO
     - 9633047 to 5a7e2bb on the working build, which rebuilt 371efa1's and 6d61b8b's databases
       exactly
     - ECO stage on the 2.2 finished top (twelve spares of groups 26, 41 and 11, 37 nets routed);
       sign-off of ``txc_top_inv_done`` and ``txc_top_1150_inv_done`` with ``--record``; the
       first database failed electrical on the new flop's QN slew and took group 26's buffer
     - 869 ps: top +26.6; 943 ps: top +60.7 (sign-off)
     - 0
     - top +10.1 (sign-off, FF)
     - 0
     - 0; LVS pass
     - top 9,265.2 um2, no cell added, removed, moved or resized
     - ``e2_invalidate_done_eco.rst``
   * - M10
     - both, both grades, invalidate done
     - 6a1455c, clean checkout
     - make signoff with ``SIGNOFF_BASE_TOP=no``: SIGNOFF PASS at txc_slice_1150 and
       txc_top_1150_inv_done (release bars), txc_slice and txc_top_inv_done; every own script
       passes on the ECO'd top at 869 ps (flat +24 ps, skew 63 ps, balance point 351.8 ps at
       SS); tops of 2.1 and 2.2 not signed off again (M8's and M9's layouts)
     - 869 ps: slice +60.1, top +26.6; 943 ps: slice +129.0, top +60.7 (sign-off)
     - 0
     - slice +9.0, top +10.1 (sign-off, FF)
     - 0
     - 0 at every level; LVS pass
     - top 9,265.2 um2, slice 3,427.8 um2
     - ``m10_make_signoff.rst``
