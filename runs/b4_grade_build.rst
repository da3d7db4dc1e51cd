B1 to B4: first builds of the 1.15 GHz grade
============================================

After the trial (T1) the design was taken to GDS at 869 ps four times, each build from the
last with one or two causes fixed. Slacks are the flow's own at SS on extracted parasitics
with scan_en held at 0, as in sign-off's functional mode.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Slice finish
     - Top finish
     - What it showed
   * - B1
     - 0d3db03 on a working build
     - +40.9, hold +9.6
     - +21.3, hold +10.0
     - The slice outline grew by one width step (134.784 x 89.910 um) because the floorplan
       sized it from the 869 ps synthesis at 52%, and the abstract refused the slice, whose
       router had taken two nets onto M6 in the pin row. Sign-off of ``txc_slice_1150``
       failed the die-area goal (12,118 um2 against 11,820).
   * - B2
     - e213504 and the outline fix
     - +37.6, hold +9.5
     - -11.9, hold +10.3
     - ``txc_slice_1150`` passed every check but the record. At the top, the finish repair
       worked with scan_en free, spent itself on scan_en into the ring's shadow registers
       (-89 ps, a path that sign-off does not time) and left ``l2_req_ready`` into the miss
       table's request register 11.9 ps short. The pin placer had also moved 417 of the L2,
       ring and scan pins off release 1.1's places.
   * - B3
     - 7ce312d, 1d686d9
     - +74.4, hold +9.3
     - -15.1, hold +10.2
     - Setup repaired with scan_en at 0 and hold with it free: the slice rose by 37 ps and the
       L2 path met (+14.9 ps). The top's pins are at release 1.1's places. ``tex_ready`` into
       the gather's output clock gates failed by 15.1 ps: the placer had put their enable
       logic by the gather's control at the east end, so the signal crossed 224 um of spine
       and came back 94 um, and the finish repair stopped at its area price with a third of
       the spine's cell area free. ``txc_slice_1150`` passed with its record written.
   * - B4
     - 18e0399
     - as B3
     - +13.7, hold +9.9
     - The output stage's gates and valid flops stay in a box near the west edge at the
       pin's height, and the finish repair may pay more area for slack. Every path class of
       the top is positive.

Path classes of the top on B3 and B4 (``make flow-classes-txc_top-finish``)::

    B3  CLASS txc_top gather -15.1 2 depth 7 u_gather.u_tex_gate.u_icg/ENA tex_ready
    B3  CLASS txc_top crossbar -7.7 1 depth 22 u_req_xbar.evt_requests[1]$_DFF_P_/D
    B4  CLASS txc_top gather 13.7 0 depth 26 u_gather.order_write_ptr_q[6]$_DFF_P_/D
    B4  CLASS txc_top l2_ports 14.9 0 depth 7 u_miss_table.out_q[28]$_DFFE_PP_/D l2_req_ready
    B4  CLASS txc_top miss_table 18.4 0 depth 25 u_miss_table.valid_q[29]$_DFFE_PP_/D
    B4  CLASS txc_top core_ring 23.5 0 depth 22 u_core_ctrl.counter_q[255]$_DFFE_PP_/D
    B4  CLASS txc_top crossbar 33.4 0 depth 19 u_req_xbar.g_slice[2].g_entry[5].u_entry_gate.u_icg/ENA
    B4  PORTREG txc_top l2_ 304 13.5 43.5 PASS
    B4  PORTREG txc_top tex_ 532 11.3 43.5 PASS

None of the fixes touched the RTL, the Vt choice or the clock tree's structure. The flow's
repair chose SLVT where it helped, within the cap. The scan_en-free line of the top's finish
stage now reads -648 ps, since setup repair no longer works on those paths. Sign-off holds
scan_en at 0 in ``func`` and times it at 10 ns in ``shift``.
