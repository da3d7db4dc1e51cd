T3: whole sign-off of the top on P13
====================================

The whole sign-off command at ``txc_top`` on the routed top of run P13 and the slice of run S4,
with ``-j 4`` and ``--record`` (the first row of figures for the top in ``runs/signoff.csv``).
It took 69 minutes. Verdict: SIGNOFF FAIL, with 25 checks passed and ir, drc, slack and electrical failed.

================ =========================================================================
Check            Report line
================ =========================================================================
slack            setup/func/SS -1.5 ps, ``tex_ready`` to ``u_gather.order_stored_q[7]``,
                 1 of 22,510 endpoints; hold passes at every corner and mode
electrical       ``port_buffers``: ``ring_in_valid`` and ``ring_out_ready`` reach logic with no
                 buffer between
ir               drop/VDD 3.1441% (at most 2), drop/VSS 4.1773%, at the pins of ``u_slice3``,
                 fed at the 60 VDD and 40 VSS bump points; power 256.4 mW on the workload
drc              ``V7.M7.EN.1``, 4 markers at y = 245.08 um (x = 10.58 to 18.26 um) in the 150
                 of 750 windows sampled: the grid ends each M7 strap flush with the last V7 cut of
                 the topmost M8 pair, so that cut has no M7 beyond it (11 nm needed). Moving the
                 M8 pairs (P13) only moved the markers, from y = 246.48 um in T2. The slice's
                 ``M4.S.2`` markers of T1 and T2 are gone.
================ =========================================================================

Every other check passed, among them lvs, equiv, rtl, structure, crossings, coverage (100% of
lines and branches), bench, gatesim, mutants, routing, clocks, exceptions, constrained, sdc,
levels (the slice's run S4 on the same GDS) and goals (14.152 texels per cycle, hit latency
12).

Against T1 (P9) the drop fell from 7.27% to 3.14% on VDD with the denser M7, M8 and M9 straps,
although T3 feeds the grid only at the assumed bumps where T1 fed it along all its M9 straps.
VSS drops more than VDD because its pads sit offset by 25 um and only 20 of them fall inside
the die, against 30 for VDD. The drop sits where the slices' current enters their M6 pins.

The two timing and buffer misses are the flow's: the flow's timer had the ``tex_ready`` path at
+0.1 ps, and repair had taken the buffers off two ring inputs with a 5 ns budget. The finish
stage now extracts the routed top, puts back any missing port buffer and repairs setup and hold
with margins before the final routing (run P14: +8.2 ps setup and +13.5 ps hold in the flow's
timer, 3 ports buffered). A partial sign-off run of P14 (``--only slack,electrical``) then passed electrical, but the ``tex_ready`` path stays 2.0 ps short at SS: the flow's extraction puts it 10 ps better than sign-off's, so the ECO's margin did not reach it. The path runs from the port through a carry chain of the gather's order count.

The project's own checks on the same data: flat timing passes in both modes at SS and FF (setup
+2 ps at SS, hold +8 ps at FF, core skew 72 ps at SS and 47 ps at FF through the hierarchy); the
Vt mix passes (SLVT 0.31% in the slice, 7.16% at the top, 2.91% overall); the IR sum fails
(3.76% on VDD and 4.79% on VSS against 3%); the scan shift through all 37 chains and the
four-state reset check pass on the final netlists.
