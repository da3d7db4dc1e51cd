P18: top clock tree balanced on the layers that its leaves take
==================================================================

Run M4 missed the core skew through the hierarchy by 1 ps at SS (101 ps against 100 ps). Flat
timing on M4's databases, with each level's register and SRAM clock pin arrivals noted, showed
that the slices ran early of the top rather than either level spreading wide:

====================== ================ ================ ================
Level (SS, flat)       least (ps)       mean (ps)        most (ps)
====================== ================ ================ ================
top registers          326              349              375
each slice             274 to 277       322 to 326       329 to 332
slice clock pins       144 to 147
====================== ================ ================ ================

The earliest pins are the slices' tag RAM clocks and the latest are the gather's registers at
the west end of the spine. The tree builder balances the slices' pins by the views'
``max_clock_tree_path`` (183 ps at SS), and at the clock stage it had put the top's registers
at a mean of 350 ps (late, with the 5% derate) and the slices' pins at 148 ps. The routed and
extracted top read 372.5 ps and 154.7 ps in the flow's own timer. The top's leaves came 22 ps
later than estimated and the slices' pins only 6 ps later.

The cause is in the estimates. The router's estimator prices every clock net on the clock
layers of ``set_routing_layers`` (M6 and M7 at the top) and ignores ``set_wire_rc -clock``,
which the clock stage had set to M6. Only the trunks route on M6 and M7. The leaves route as
signals, and on M4's layout their 34,000 um of wire lay on every signal layer (M2 3,967 um,
M3 7,735, M4 8,789, M5 4,672, M6 5,313, M7 3,493), for about 24.5 ohm/um against M6's 11.9. On
a copy of M4's clock-built database the estimate moved as follows:

=============================== ================== ==================
Estimate setting                top registers (ps) slice pin (ps)
=============================== ================== ==================
clock layers M6 to M7 (M4)      336 / 350 / 363    148.4
``set_wire_rc -clock`` any      336 / 350 / 363    148.4
clock layers M2 to M7           350 / 370 / 390    158.4
routed, flow's extraction       mean 372.5         154.7
=============================== ================== ==================

The clock stage now prices clock nets on the signal layers, M2 to M7, while the tree is built
and repaired, and the route stage gives the trunks their layers back as before. The ineffective
``set_wire_rc -clock`` is gone. The slice's clock stage has the same line and prices its clock
nets on M5 and M6 the same way. The slice was left as it is: its tree has no skew bound, so its
55 ps spread is the tree builder's own choice for timing, and its sign-off passes.

Result on the working build (top from the floorplan, slice from M4, flat timing on the flow's
SPEF of the top and M4's sign-off SPEF of the slice):

================================= ================= =================
Figure                            M4                P18
================================= ================= =================
core skew, flat, SS               101 ps (FAIL)     83 ps
core skew, flat, FF               69 ps             54 ps
top registers, SS                 326 / 349 / 375   331 / 355 / 377
slices, SS                        274 / 322 / 332   294 / 342 / 356
flat setup, SS                    +40 ps            +20 ps
flat hold, FF                     +8 ps             +8 ps
top setup, sign-off               +43.9 ps          +26.8 ps
top hold, sign-off                +10.3 ps          +10.1 ps
top wire                          678,540 um        682,294 um
trunk misses after finish         0                 0
================================= ================= =================

The top's registers now sit 5 to 13 ps after the slices' mean. The setup cost is at the
outputs: the worst flat path is ``u_gather.tex_data_q[76]`` to ``tex_data[76]``, since the
gather's registers are the latest of the top and an output pays the whole of its register's
lateness. Flat timing passed in both modes at both corners.

Timing views
------------

The top's views read the holds of 12 ring inputs 13.5 to 15.0 ps pessimistic in M4. The path
is ``ring_in_addr[11]``, its port buffer, and ``_46399_``, an AO32x1 whose A2 and A3 both carry
the buffered input. With the same input slew (43.0 ps) and load (0.58 fF) the sign-off timer
gives the A2 falling arc 41.7 ps and the router's timer 26.6 ps, because the router's timer
takes inputs of a gate that carry one signal as switching together and subtracts 15.9 ps on the
early side (``report_dcalc``). The views are now written with that turned off (``tools/``).
The ring inputs then agreed within 1 ps.

That left ``scan_en`` 44 ps optimistic at SS. The flow frees ``scan_en``, and so did the views,
and on this layout its worst setup path was the crossing into the ring's shadow registers under
the 943 ps crossing bound, which no view carries. In functional mode ``scan_en`` is held at 0,
so the top's views now hold it too and carry no ``scan_en`` arc, as for ``test_mode``. The
slice's views keep it free, since the top's flow times the ``scan_en`` tree into the slices
with them.

============================ ========================== ==========================
Model check                  M4                         P18
============================ ========================== ==========================
txc_top, SS                  26 of 4,908 over 5 ps      0 of 4,904, widest 1.39 ps
txc_top, FF                  24 of 4,908 over 5 ps      0 of 4,904, widest 0.88 ps
txc_slice, SS and FF         0, widest 0.49 ps          0, widest 0.49 ps
============================ ========================== ==========================

The model check's ``MODEL_FREE_PORTS`` names the ports that each level's views leave free. Its
first version clobbered the check's own file name with the loop variable and failed on the
slice with a missing figures file, as a check must.

Not run on this build: DRC, LVS, IR and the bench. The clean ``make signoff`` that follows runs
them.
