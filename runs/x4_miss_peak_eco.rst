X1 to X4: the MISS_PEAK ECO on the finished top of release 1.0
==================================================================

Release 1.1 adds MISS_PEAK at ring offset 0x30 (*Copal-TXC interface*, section Miss peak) as an
ECO on the routed top of release 1.0, with the slice of release 1.0 beside it. The patched RTL
is synthesized, and the ECO stage (``eco/miss_peak/eco.tcl``) copies the cones of the new and
changed registers into the finished top, removes the gates that the change leaves dead, places
and clocks the new cells, stitches the new flops into chains, and routes only the nets that the
change touches. *Copal-TXC plan*, section Release 1.1, describes the steps. Runs X1 to X3 were
made on a working build of the 1.0 databases, and X4 repeats X3 on a working build rebuilt from
commit 2b38794 (the same finished top as run M5, ``STAGE finish worst slack -37.8``).

Runs
----

======= ============================================ =============================================
Run     What failed                                  Fix in the next run
======= ============================================ =============================================
X1      Detailed route: no access point on the new   Start nets whose M2 wire covers a signal pin
        cells' pins under M2 wires of held nets      of a new cell are released and routed again
X1      equiv on ``head_q[23]``, ``spare_q[23]`` and The chain link moves only the last buffer that
        ``shadow_counter_q[247]``: the link to the   serves the scan output alone, never a shared
        new flops moved a buffer that also drove a   functional buffer
        functional load
X2      parasitics: 62 nets not annotated, because   New register names keep the escaped brackets
        new register names had bare brackets         of the netlist
X3      none: SIGNOFF PASS on every physical check
X4      none: the same layout as X3
======= ============================================ =============================================

Cones and goals
---------------

The cone report of X4 (``build/eco/miss_peak/flow/txc_top/cones.log``)::

    CONES 21 new registers, 14 changed registers, 207 cells, 98 boundary points

The 21 new registers are ``miss_peak_q[6:0]``, ``snap_data_q[264:258]`` and
``shadow_peak_q[6:0]``. The 14 changed registers are the ring node's ``head_q[6:0]`` and
``spare_q[6:0]``, the read multiplexer's pipeline for the new offset. The ECO's goals in
``signoff/txc_top_miss_peak.toml`` follow from these:

- cells_added, at most 251: the 21 registers and the 207 cone cells are 228, with a tenth more
  for repair of the new nets. X4 added 245, of which 17 are repair buffers.
- cells_removed, at most 83: the old cones of the 14 changed registers, which the new cones
  replace. X4 removed 83.
- nets_rerouted, at most 900: the 228 new nets of the cones and the registers' outputs, the 208
  start nets whose pins the change moves (boundary pins of the cones, the clock leaves that take
  new sinks, ``scan_en`` and the chain links, the inputs of removed gates), and the start nets
  whose M2 wires cover a new cell's signal pins, which must be released for the router to reach
  those pins.

The stage held every other net, the clock trunks included. Its report counts 796 nets that it
let the router change: 228 new, 208 touched and 360 released, the last being start nets whose M2
wires covered a new cell's signal pins (332 after placement and 28 after repair placed its 17
buffers). Sign-off's [frozen] check counts 862 nets rerouted, and a comparison of the two DEFs'
nets gives the same sum:

============================================== ======
Nets                                           Count
============================================== ======
new, the cones' 228 and the 17 repair buffers' 245
gone with the 83 removed gates                 83
start nets routed differently                  534
in all, sign-off's nets_rerouted               862
============================================== ======

All 534 are among the stage's touched and released nets. Of the 208 touched, 17 are the repair
buffers' output nets, which the comparison counts as new, 2 are the supply nets, which keep
their special wiring, and the other 189 were all routed again. Of the 360 released, 345 were
routed again and 15 came back on the same wires. No net outside the stage's lists changed. The released nets are the only
ones routed again for a reason other than the change itself. The stage's report names each with
the new cell whose pin it covered, and ``x4_miss_peak_released_nets.txt`` lists them from it.

Figures
-------

================================ ============================ ============================
Figure                           Release 1.0 (M5)             X4
================================ ============================ ============================
cells synthesized (top)          35,307                       35,615 from the patched RTL;
                                                             245 added and 83 removed in
                                                             the layout
new registers on chains          ring chain 395, core chain   ``scan_out[36]`` 402 (+7),
                                 2,663                        ``scan_out[34]`` 2,677 (+14)
flow's finish report             worst -37.8 ps (``scan_en``  worst -50.0 ps (the same path
                                 into the ring shadows)       class), hold +10.0 ps
rule report                      PASS                         PASS: 0 signal segments on
                                                              reserved M7 tracks, 0 trunk
                                                              misses
scan shift, four-state check     PASS                         PASS on 37 chains, 5,370 shifts
================================ ============================ ============================

Sign-off of ``txc_top_miss_peak`` on X4 passed every check but two. levels failed because the
slice had no sign-off run of its own in that build yet, and record had no rows. Without the
slice's run the power check counted each slice by its Liberty alone (33.3 mW in all), so the IR
sum, which needs each slice's power, failed too. After the slice's own run, a run with
``--only levels,bench,size,placement,routing,power,slack,constrained,exceptions --record`` wrote
the record rows (power 257.46 mW), and M6 signs off the ECO from a clean checkout.

The flow's own finish report times ``scan_en`` into the ring's shadow registers, which only the
flow does because it frees ``scan_en``. Sign-off holds ``scan_en`` at 0 in ``func`` and does not
time that path, as in release 1.0.
