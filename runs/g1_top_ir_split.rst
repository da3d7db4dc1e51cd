G1, G2: where the top's drop came from, and the grid that carries it
======================================================================

Run T3 failed static IR at the top with 3.14% on VDD and 4.18% on VSS against the top's share,
which is now 2.2%. Before changing the grid we split the drop into its parts on the P14 layout,
with the flow's own drop analysis (``make flow-ir-txc_top``). That analysis now solves on the
routed DEF with the slice's abstract in OpenROAD, with sign-off's sheet and cut resistances and
the feeds of the sign-off configuration. On P14 with T3's feeds it gave 3.13% and 4.13%, within
0.05% of sign-off.

Split by layer
--------------

Each row nearly shorts one layer (``IR_SHORT_LAYERS``) and keeps the rest. The drop that a row
removes is that layer's part. The parts overlap, since shorting one layer moves current onto
the others.

=================================== ======= ======= =====================================
Shorted                             VDD %   VSS %   Part of the VDD drop
=================================== ======= ======= =====================================
nothing (T3's layout and feeds)     3.13    4.13
M9                                  1.61    2.34    1.51, along M9 from the feed points
V8                                  2.96    3.86    0.17
M8                                  2.17    2.34    0.96
V7                                  2.99    3.97    0.14
M7                                  1.83    2.39    1.30
V6                                  2.83    3.81    0.30
M6                                  1.49    1.86    1.64, along the slices' pin straps
M9, V8, M8, V7, M7 and V6           1.23    1.15    1.23 is left on M6 alone
=================================== ======= ======= =====================================

The currents in sign-off's ``ir/VDD.current.csv`` show why M6 dominates. The analysis takes a
hardened block's pin current at the middle of each pin shape. The slice's supply pins were one
shape per M6 strap, the slice's full width, so each copy's 80 mA entered on its centre line, at
x = 76.512 um and 219.552 um. Every M6 strap carried up to 0.95 mA along 0.94 um of a
single-track wire to that line (about 11 mV), and M7 and M9 then carried the whole copy's
current to one column.

Fixes, in the order of their parts
----------------------------------

- Slice pin shapes. The abstract now writes each M6 supply strap as shapes that meet end to
  end, each centred on one of the strap's V5 cuts, where the slice's own grid draws the current
  (10,265 shapes). The metal, the slice's layout and its sign-off are unchanged.
- Bump map. Each rail had pads on a 50 um grid with VSS offset by 25 um, so only 20 VSS pads fell
  inside the die against 30 VDD. Both grids now move so that together they are centred on the
  die, VSS still half a pitch from VDD in x and y, with 6 x 5 pads each. A pad feeds every M9 strap of its rail that lies whole under it
  along the pad's 16 um, in squares of one strap width, as a micro-bump lands on the straps.
  ``flow/power/bump_map.py`` writes these feeds into the sign-off configuration from the
  grid's straps, and the CI floorplan check fails if they differ.
- M9 and M8. They carry no signals, and the kit allows 2.0 um straps at 1.0 um spacing. M9 pairs
  now stand at that width and spacing (6 um pitch, was 1.6 um at 10 um), which also puts two
  straps of each rail under every pad. M8 keeps its 5.4 um pitch at 1.7 um (was 1.6 um).
- The top's RAMs. With the slices fed evenly, the worst drop moved to the miss table RAM, whose
  M4 supply pins take their current at their middle. Each top RAM now gets M5 pairs every
  1.2 um with one pair astride its centre line, as the slice's RAMs have.

The grid was tried on the P14 layout by placing each new floorplan's supply nets into P14's
routed DEF (G1, G2). Signal wires there may overlap the new straps, which the drop analysis does
not see.

=================================================== ======= ======= ===========================
Layout                                              VDD %   VSS %   Worst node
=================================================== ======= ======= ===========================
P14, T3's feeds                                     3.13    4.13    ``u_slice3`` pins
P14, new bump map                                   3.11    3.14    ``u_slice2``, ``u_slice1``
P14, split pin shapes, T3's feeds                   2.03    3.56    miss table RAM
G1: split shapes, new map, wide M9 and M8           2.13    2.07    miss table RAM
G2: G1 and M5 pairs over the top's RAMs             1.32    1.41    miss table RAM
=================================================== ======= ======= ===========================

With the slice's 0.61% (S4) the two levels then add to 1.93% and 2.02%, against 3%. The
figures above are the flow's, on 257.6 mW of the workload; sign-off's run on the rebuilt top
decides.

DRC at the M7 strap ends
------------------------

The same grid change fixes ``V7.M7.EN.1`` of T2 and T3. The via generator filled each M8 strap's
full width with V7 cuts, so wherever an M7 strap ended at an M8 strap's edge the last cut had no
M7 beyond it. The M7 to M8 connection now takes two rows fewer than fit. A new item of the
floorplan check looks at every V7 cut of the die, not only the sampled windows: it finds 115
cuts without 11 nm of M7 along the strap on P14 and none on G2.
