E1: the counter freeze ECO on the finished top of release 2.1
=============================================================

Release 2.2 adds CTRL[9] ``freeze`` (*Copal-TXC interface*, section Counter freeze) in the
metal layers alone, with spare cells of the 2.1 top (*Copal-TXC plan*, section Release 2.2).
Run E1 is the ECO stage (``make eco-flow``) on the working build of commit 371efa1's databases,
whose finished top is the same file as run M8's, followed by the ECO's net timing, our own
scripts on the ECO'd top and a sign-off of both ECO configurations with ``--record``. The stage
took 53 s.

What the stage found and used
-----------------------------

The stage finds the logic that it rewires by structure and stops if any of it differs:

- the hold net ``_21174_`` (ring reset released and no snapshot landing), from the NOR2
  ``_46817_``, whose tree of 24 nets (buffers and inverters) reaches 526 A2 and B2 pins of the
  256 counter and 7 peak shadows' AO32 gates and the ready and done shadows' four pins;
- count_enable's AO221, whose A1 (``_21971_``) is CTRL's hold, B2 (``_21972_``) its write and C
  (``net209``) the ring reset, and the offset decode ``_20845_`` (offset not 0x04) on its OA21;
- the inverse of the taken data bit 9, ``_20944_``, from an AO32 that passes ``net11317``
  (``ring_in_data[9]`` after its port buffer) unless the packet reads this node, with the read
  ``_20826_`` and the two queue entries ``head_q[9]`` and ``spare_q[9]`` as its only loads.

The nearest whole group to these gates is group 26 (x = 227.1 um, y = 123.3 um), 5.0 um from
their mean place. Its worst setup slack within 20 um is +33.0 ps at 869 ps (M8), which does not
bind here because every path that the change touches is a ``ring_clk`` path.

============ ========== =====================================================================
Cell         Master     Use
============ ========== =====================================================================
``flop0``    SDFHx1     freeze; CLK on ``clknet_leaf_6_ring_clk`` (beside ``pull_seen_q``),
                        SE on that flop's ``net8140``, SI from ``shadow_counter_q[120]``,
                        last in chain 36
``inv0``     INVx2      freeze from QN
``aoi0``     AOI22x1    next state: CTRL hold and freeze, CTRL write and ``ring_in_data[9]``
``nor0``     NOR2x1     next state with the ring reset
``inv1``     INVx2      the ungated load (inverse of the hold) for the ready and done shadows
``oai0``     OAI22x1    gated hold: hold or (reset released and freeze), driving the tree
``nand0``    NAND2x1    read of this node and freeze
``nor1``     NOR2x1     and offset 0x04
``xor0``     XOR2x1     flips the inverse of taken data bit 9 for such a read
============ ========== =====================================================================

``flop1``, ``buf0``, ``nand1`` and ``tielo`` stay free, and every other group is whole. Hold
at FF at the freeze flop's D was +66.3 ps on the placement's estimate before routing, above
the 10 ps margin, so the stage took no delay cell.

Nets
----

The stage routed 26 nets with every other net held: 9 new, 16 changed (pins moved or added)
and 1 released, ``_20877_``, an M2 wire of the ring read multiplexer over ``spare_g26_nor0``'s
output. The router's first pass left 26 violations, and its repair passes cleared them. The
trunk check found no jog, and the rule report passes. The ECO's net timing (``make
eco-net-timing``) gives each net's worst functional setup at SS and hold at FF, in ps, on the
ECO's extraction. The two grades read alike because every path is a ``ring_clk`` path. The
clock leaf, the scan enable net (held at 0 in the functional mode) and the tie net carry no
timed data path.

============================ ========= ================== ==================
Net                          Kind      869 ps setup/hold  943 ps setup/hold
============================ ========= ================== ==================
``_20826_``                  changed   4005.1 / 161.8     4005.1 / 161.8
``_20845_``                  changed   4259.1 / 105.9     4259.1 / 105.9
``_20877_``                  released  4211.1 / 89.5      4211.1 / 89.5
``_20944_``                  changed   4005.1 / 93.1      4005.1 / 93.1
``_21174_``                  changed   8751.2 / 64.6      8751.2 / 64.6
``_21971_``                  changed   4283.5 / 116.1     4283.5 / 116.1
``_21972_``                  changed   4283.5 / 139.6     4283.5 / 139.6
``clknet_leaf_6_ring_clk``   changed   -                  -
``freeze_eco_data9_n``       new       4005.1 / 93.1      4005.1 / 93.1
``freeze_eco_hold``          new       8751.2 / 89.3      8751.2 / 89.3
``freeze_eco_load``          new       8751.2 / 81.4      8751.2 / 81.4
``freeze_eco_next``          new       4297.7 / 53.7      4297.7 / 53.7
``freeze_eco_next_n``        new       4297.7 / 53.7      4297.7 / 53.7
``freeze_eco_q``             new       9551.5 / 85.8      9551.5 / 85.8
``freeze_eco_q_n``           new       4660.2 / 85.8      4660.2 / 85.8
``freeze_eco_read``          new       4157.2 / 107.7     4157.2 / 107.7
``freeze_eco_read_n``        new       4157.2 / 107.7     4157.2 / 107.7
``net190``                   changed   9627.6 / 56.4      9627.6 / 56.4
``net193``                   changed   9627.6 / 16.2      9627.6 / 16.2
``net209``                   changed   8751.2 / 52.9      8751.2 / 52.9
``net3139``                  changed   8751.2 / 194.8     8751.2 / 194.8
``net7263``                  changed   8751.2 / 291.1     8751.2 / 291.1
``net7270``                  changed   8751.2 / 340.3     8751.2 / 340.3
``net8140``                  changed   -                  -
``net11317``                 changed   4534.4 / 53.7      4534.4 / 53.7
``spare_g26_tie``            changed   -                  -
============================ ========= ================== ==================

The worst new ring path is the freeze flop's scan input from ``shadow_counter_q[120]``, hold
+16.2 ps at FF. The freeze flop's data from ``ring_in_data[9]`` holds by +53.7 ps after routing.

What failed
-----------

- The net timing script first read the constraints before it set the clock tree as built, so
  sign-off's port budgets counted from an ideal clock and the freeze flop's D read -36.7 ps of
  hold. Reading them with the tree built gives +53.7 ps, the stage's own figure.
- The mutant draw of sign-off (50 mutants) never lands in the freeze logic, so the bench's
  freeze cases were seen failing on 13 hand-made faulty copies of the ring node instead
  (*Verification*, section Release 2.2: counter freeze).
- Our own equivalence proof pairs registers by name, and the freeze flop keeps its spare name,
  so the proof gives no answer on the ECO'd top. It is not a step of CI or ``make signoff``;
  sign-off's equiv check proves the ECO'd top against the patched RTL synthesized.
