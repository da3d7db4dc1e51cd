C1 to C3: both levels rebuilt at 869 ps with spare cells
=========================================================

Release 2.1 puts spare groups into both levels' place stage (plan, section Release 2.1), so
both levels were built again from release 2.0's floorplans, pins and function. Each build
came from the last with one cause fixed. Slacks are the flow's own at SS on extracted
parasitics, in the functional mode.

The groups came out as the plan expects in kind and close to it in number: 31 groups of 13
cells in the slice (a 7 x 5 grid at 19.01 x 17.77 um, seven points moved off the macros'
halos and four dropped inside the bank and RAM blocks) and 45 along the top's spine (15 x 3 at
19.74 x 16.20 um). No group was added for reach. The farthest register is 18.39 um from a
group's centre in the slice and 18.17 um at the top. The rule report's padding check found no
miss on C1's placed slice, the spares included.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Slice finish
     - Top finish
     - What it showed
   * - C1
     - 86fb1a0 on the working build
     - +59.4, hold +9.0
     - +7.0, hold +10.5
     - The top lost 6.7 ps on ``l2_req_ready`` into the miss table's request register
       (``u_miss_table.out_q[28]``). The finish repair had found no path under its 10 ps
       margin on the ECO's extraction, and the hold repair after it (2,926 buffers, 571 cells
       resized) and the ECO's routing took the rest back. The path's AO33x2 stayed LVT.
   * - C2
     - 8688cbf
     - as C1
     - +13.2, hold +10.7
     - With setup repaired to 20 ps, 6 cells were resized (4 in Vt) and the top came back to
       release 2.0's figure. A trial sign-off of ``txc_slice_1150`` stopped in seven checks,
       since the tie cell and its net were both named ``spare_g<group>_tie`` and the netlist
       reader refused the pair; with the cell renamed ``spare_g<group>_tielo`` the slice passed
       every check but the record (+60.1 ps, hold +9.0 ps), and ``txc_top_1150`` every check
       but the record and the slice's verdict behind it (+13.7 ps, hold +10.7 ps, DRC and LVS
       pass). Flat timing read the whole block's mean insertion at 329.4 ps against 349.3 ps,
       and the views' constraints check failed at the top.
   * - C3
     - 2a3ff30 and 11c57ae
     - as C1
     - +23.6, hold +10.0
     - The slices' clock pins are brought to the top's mean. Flat timing passes with margin,
       the views' constraints check passes, and this build's records stand in
       ``runs/signoff.csv``.

Whole-block mean insertion
--------------------------

The slice's own mean insertion did not move (172.1 ps at SS against 173.1 ps in release 2.0),
but the top's tree delivered the clock to the slices' pins 24 ps earlier: 148 ps at SS in C2
against 172 ps in release 2.0. The tree builder balances the slices' pins by their views'
``max_clock_tree_path`` within its 30 ps skew bound. On this placement its shortest path,
which ends at the slices' pins, the earliest sinks, has a depth of 3 and 153.2 ps (4 and
176.6 ps in release 2.0). The slices' registers then ran 31 ps ahead of the top's.

The clock stage now writes the slice's mean insertion with each of its finished views, and
after the tree it puts buffers beside each slice pin until the slice's registers reach the
top's own registers' mean at SS. One BUFx4 a pin was enough::

    CLOCK top registers' mean 337.8 ps at SS, slice insertion 159.4 ps, slice pin target 178.4 ps
    CLOCK u_slice0/core_clk 151.4 ps at SS, 181.3 ps after 1 buffers
    CLOCK u_slice3/core_clk 149.5 ps at SS, 176.0 ps after 1 buffers

Both terms of the target are estimates. The view's mean is taken at an ideal clock-pin slew
and reads 13 ps under the slice's own finished mean, and the clock stage's estimate puts the
top's registers 14 ps under their routed arrival (351.8 ps), so after routing the two levels
meet within 5 ps. Flat timing on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (M7)
     - C2
     - C3
   * - balance point, the top's own registers and RAMs, SS / FF (355 / 212 ps)
     - 359.0 / 212.9 ps
     - 351.6 / 210.0 ps
     - 351.8 / 210.4 ps
   * - whole block, SS / FF (349.3 / 207.1 ps)
     - 348.0 / 207.5 ps
     - 329.4 / 197.4 ps (fails at SS)
     - 347.3 / 207.7 ps
   * - core skew, SS / FF
     - 80 / 50 ps
     - not read
     - 63 / 44 ps
   * - flat setup at SS, hold at FF
     - +10 / +9 ps
     - not read
     - +24 / +9 ps

The figures of release 2.0 in the first column were read by the new flat timing script on run
M7's sign-off netlists and SPEF. C2's and C3's rest on the flow's own extraction, which sign-off
reproduces.

Hand-off constraints
--------------------

The views wrote each mode's SDC with the slow and the fast corner loaded, and the sign-off
command's procedure then refers the port budgets to the register nearest the mean at both
corners. On the 2.1 top the nearest such register lies 1.9 ps (C2) and 1.6 ps (C3) off the slow
corner's mean, and 1,145 endpoints timed more than the check's 1 ps apart from the project's
constraints::

    txc_top    slow   setup      26.555     26.555    0.000    24274    1.564   1145      0      0     90
    FAULT txc_top slow setup: 1145 endpoints more than 1.0 ps apart, 0 untimed, 0 timed only by the written file

No single file can do better on this layout, so the views now write one file per mode and
timed corner, each with its corner alone. Every endpoint of the top's ``func`` mode then times
within 0.000 ps at both corners.

Path classes
------------

Worst setup slack of each class at SS, in ps, release 2.0 (M7's databases) against C3, from
``make flow-classes-LEVEL-STAGE``. At placement the top's classes moved by -5 to +16 ps, and
the slice lost 10 to 29 ps in the tag check, the request buffer and the deferred FIFO, whose
worst paths start at the tag RAMs. Group 3 stands just south of the tag RAMs, below their
compare channel, as the nearest free spot to its grid point. Whether it or the placement's
other changes cost these paths was not separated. The slice keeps +59.4 ps at the finish, and
every one of its groups covers one added spare stage, so no class was changed.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, 2.0
     - Placed, 2.1
     - Finished, 2.0
     - Finished, 2.1
   * - slice tag check
     - +66.0
     - +50.3
     - +85.8
     - +83.9
   * - slice request buffer
     - +79.2
     - +50.1
     - +110.9
     - +88.0
   * - slice deferred FIFO
     - +76.8
     - +66.6
     - +87.9
     - +64.4
   * - slice fill staging
     - +98.5
     - +85.2
     - +80.7
     - +59.4
   * - top gather
     - +60.9
     - +60.0
     - +13.7
     - +28.2
   * - top ``l2_`` ports
     - +71.6
     - +66.8
     - +14.9
     - +23.6
   * - top miss table
     - +55.1
     - +53.2
     - +18.4
     - +24.2
   * - top crossbar
     - +55.4
     - +50.5
     - +33.4
     - +26.1

The top's port registers stay within 17.9 ps of the mean arrival (43 ps allowed).

Spare report seen failing
-------------------------

A scratch copy of C3's finished slice had ``spare_g3_inv0`` moved by four sites and set
unfixed, ``spare_g5_nand0/Y`` connected to a new net, and ``spare_g7_xor0`` removed (its tie
net's ``dont_touch`` cleared first, as the database refuses otherwise)::

    SPARES fault: spare_g3_inv0 moved from 66.960, 3.510 to 67.176, 3.510
    SPARES fault: spare_g3_inv0 is PLACED, not fixed
    SPARES fault: spare_g7_xor0 is missing
    SPARES fault: spare_g5_nand0/Y drives scratch_net
    SPARES fault: group 7 has no xor0
    SPARES txc_slice FAIL (5 faults)

Not checked here: the 1.06 GHz configurations and the own scripts other than flat timing and
the views' constraints were not run on C1 to C3. They run in the release's clean
``make signoff``.
