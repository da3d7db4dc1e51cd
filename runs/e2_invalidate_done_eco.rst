E2: the invalidate done ECO on the finished top of release 2.2
==============================================================

Release 2.3 repairs the ring node's done rule (*Copal-TXC plan*, section Ring node and
handshakes) in the metal layers alone, with spare cells of the 2.1 base, on the top of release
2.2 (*Copal-TXC plan*, section Release 2.3). Run E2 is the ECO stage (``make eco-flow``) on the
working build of this session's checkout, which rebuilt release 2.1 and the counter freeze ECO
byte for byte (the 2.1 top's ``finish.def`` ``8f4135b1...`` and the 2.2 top's ``d3e36c27...``,
as in M9), followed by the ECO's net timing and a sign-off of both ECO configurations with
``--record``. The stage takes about a minute.

Before the layout, ``eco/invalidate_done/rtl.patch`` on release 2.2's sources passed the 12
bench runs of release 2.2, and the bench patch then added the cases of *Verification*, section
Release 2.3: invalidate done, which fail on the ring node of release 2.2.

What the stage found and used
-----------------------------

The stage finds the logic that it rewires by structure and stops if any of it differs:

- CMD.invalidate's AO32 (``_62245_``): A1 the request ``_36333_``, A2 the released ring reset
  ``net1110``, A3 the completion's inverse ``_36679_``, B1 ``ring_in_data[0]`` after its port
  buffers (``net92``) and B2 the CMD write ``_36462_``; invalidate_done's AOI211 with the ring
  reset ``net209`` on B;
- the completion's OR5 (``_62235_``), whose A (``_20875_``, a transfer loaded) and B
  (``_20876_``, a transfer pending) make up the old ``config_current`` term;
- the word's invalidate bit, an AO32 (``_61890_``) with the load's inverse ``_36305_`` on A1 and
  the load ``_36306_`` on B2, and the load's OR3 (``_61861_``);
- snap_clean's OA332 (``_62565_``) with the idle state and released reset ``_36310_`` on A2 and
  A3, and the OR2 ``_61863_`` (load or reset) that feeds both snap_clean's AO21 (``_62557_``)
  and snap_fresh's hold (``_61864_``) and nothing else;
- cfg_pending's NAND2 (``_62243_``) and its OA331 hold (``_62242_``), with the load on A2 and A3.

The free cells of group 26 come first, then the whole groups nearest those gates, 41 (x =
227.2 um, y = 139.1 um) and 11 (x = 227.2 um, y = 106.7 um). A NOR2 could also have been an
OAI22 with its pairs joined, and an inverter a NAND2, but the groups held enough of each kind.

============== ========== =====================================================================
Cell           Master     Use
============== ========== =====================================================================
``g26_flop1``  SDFHx1     ``clear_owed_q``; CLK on ``clknet_leaf_6_ring_clk`` beside the freeze
                          flop, SE on its ``net8140``, SI from the freeze flop, last in chain
                          36
``g26_buf0``   BUFx4      the flop's QN to the loads in groups 41 and 11 and to the chain's
                          port
``g26_nand1``  NAND2x1    no CMD write of 1 (``ring_in_data[0]`` and the CMD write)
``g41_inv0``   INVx2      owed
``g41_inv1``   INVx2      the completion, from its inverse
``g41_aoi0``   AOI22x1    hold of owed: (completion and no write of 1) or (owed and no load)
``g41_nand0``  NAND2x1    owed's next state with the ring reset
``g41_nor0``   NOR2x1     the word's invalidate bit, request and not owed
``g41_nor1``   NOR2x1     a load of a word with invalidate 0
``g11_aoi0``   AOI22x1    a clean snapshot request: (idle or bit 8 of the word) and the reset
                          released
``g11_nor0``   NOR2x1     owed and the request
``g11_nor1``   NOR2x1     a load that ends the pending transfer
============== ========== =====================================================================

The completion's OR5 takes owed on A and B, the word's AO32 takes the new bit on B1, the OR2 of
the snapshot clears takes the load of a word with invalidate 0, snap_clean's OA332 takes the
clean request on A2 and A3 and the load's inverse and the new bit on B2 and B3, and
cfg_pending's OA331 takes the ending load on A2 and A3. Hold at FF at the new flop's D, whose
data comes from ``ring_in_data[0]`` with a minimum input delay of 0, was +71.2 ps on the
placement's estimate and +69.5 ps after routing (869 ps constraints), so no delay cell was
needed. Sign-off's equiv check proves the routed top equal to the patched RTL synthesized.

Nets
----

The stage routed 37 nets with every other net held: 12 new, 21 changed and 4 released, held
core nets whose M1 or M2 wires covered a used spare's pin (``_04283_`` and ``_15646_`` over
group 11, ``net1315`` and ``net10413`` over group 41). The router left no violation, the trunk
check found no jog, and no cell was added, removed, moved or resized. The ECO's net timing gives
each net's worst functional setup at SS and hold at FF, in ps, on the ECO's extraction. The
word's invalidate bit (``_10881_``) crosses into the core under the bound of one core period,
so its setup follows the grade. The clock leaf, the scan enable net and the tie nets carry no
timed data path.

========================== ========= ================== ==================
Net                        Kind      869 ps setup/hold  943 ps setup/hold
========================== ========= ================== ==================
``_04283_``                released  702.4 / 21.3       776.4 / 21.3
``_10881_``                changed   524.5 / 25.9       598.5 / 25.9
``_10974_``                changed   9488.1 / 19.5      9488.1 / 19.5
``_10976_``                changed   9542.9 / 36.5      9542.9 / 36.5
``_15646_``                released  247.2 / 38.8       321.2 / 38.8
``_20875_``                changed   9402.2 / 81.8      9402.2 / 81.8
``_20876_``                changed   9530.3 / 97.5      9530.3 / 97.5
``_36304_``                changed   9472.5 / 95.2      9472.5 / 95.2
``_36305_``                changed   9402.2 / 94.8      9402.2 / 94.8
``_36306_``                changed   9484.1 / 111.3     9484.1 / 111.3
``_36310_``                changed   9592.0 / 99.4      9592.0 / 99.4
``_36333_``                changed   9761.0 / 61.7      9761.0 / 61.7
``_36462_``                changed   4289.8 / 110.8     4289.8 / 110.8
``_36679_``                changed   9536.9 / 66.5      9536.9 / 66.5
``clknet_leaf_6_ring_clk`` changed   -                  -
``done_eco_clean_set``     new       9609.6 / 61.8      9609.6 / 61.8
``done_eco_clear_load``    new       9402.2 / 116.5     9402.2 / 116.5
``done_eco_complete``      new       9586.2 / 69.5      9586.2 / 69.5
``done_eco_keep_load``     new       9486.4 / 79.9      9486.4 / 79.9
``done_eco_owed``          new       9515.8 / 72.1      9515.8 / 72.1
``done_eco_owed_hold_n``   new       4289.8 / 69.5      4289.8 / 69.5
``done_eco_owed_n``        new       4739.7 / 72.1      4739.7 / 72.1
``done_eco_owed_next``     new       4289.8 / 69.5      4289.8 / 69.5
``done_eco_owed_q_n``      new       4739.7 / 72.1      4739.7 / 72.1
``done_eco_request_n``     new       4289.8 / 88.9      4289.8 / 88.9
``done_eco_retain``        new       9657.9 / 79.9      9657.9 / 79.9
``done_eco_word_request``  new       9515.8 / 80.4      9515.8 / 80.4
``freeze_eco_q_n``         changed   8948.3 / 20.5      8948.3 / 20.5
``net10413``               released  198.0 / 112.7      272.0 / 112.7
``net1110``                changed   9265.4 / 103.2     9265.4 / 103.2
``net1315``                released  187.2 / 122.1      261.2 / 122.1
``net209``                 changed   8739.4 / 58.7      8739.4 / 58.7
``net8140``                changed   -                  -
``net92``                  changed   4585.5 / 83.8      4585.5 / 83.8
``spare_g11_tie``          changed   -                  -
``spare_g26_tie``          changed   -                  -
``spare_g41_tie``          changed   -                  -
========================== ========= ================== ==================

Sign-off
--------

Both configurations pass on the final database, written with ``--record`` in make signoff's
order:

.. code-block:: text

   SIGNOFF PASS txc_top_inv_done: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=258.94 period_ns=0.943 setup_slack_ns=0.060662 hold_slack_ns=0.010085
   SIGNOFF PASS txc_top_1150_inv_done: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=280.62 period_ns=0.869 setup_slack_ns=0.026553 hold_slack_ns=0.010085

=================== =============== =============== ============== ==============
Figure              2.2, 869 ps     2.3, 869 ps     2.2, 943 ps    2.3, 943 ps
=================== =============== =============== ============== ==============
setup (ps)          +26.6           +26.6           +61.3          +60.7
hold at FF (ps)     +10.1           +10.1           +10.1          +10.1
power (mW)          280.62          280.62          258.94         258.94
wire length (um)    688,210         688,490         688,210        688,490
synthesized cells   35,643          35,260          35,643         35,260
=================== =============== =============== ============== ==============

The worst setup path at 943 ps is ``l2_req_ready`` into the miss table's output register, a core
path that the change does not touch. Its input delay counts from the register clock pin nearest
the mean arrival, and the 0.6 ps between the releases is that reference and the extraction, not
the change. The synthesized cell count is that of the patched RTL, against which equivalence is
proved, and not of the layout.

What failed
-----------

- The first database had the new flop's QN (an SDFHx1, x1 drive) feed the inverter in group 41,
  the NOR2 in group 11 and the ring chain's output buffer directly. Sign-off's electrical check
  failed at SS in both modes on that net alone: 4 pins over the 0.32 ns slew limit, worst
  ``output9317/A`` at 0.3265 ns and ``spare_g11_nor0/A`` at 0.3226 ns. The stage now puts group
  26's BUFx4 after the QN, and the buffered net feeds those loads (36 nets routed before, 37
  now). That sign-off was stopped, and both were run again on the final database.
- Review rows D1 to D3 (*Design review*) showed that a transfer in flight at a write or at the
  done edge, and a CMD write of 1 that waits for the clearing word, take longer than the
  interface's first bounds. The bounds of *Copal-TXC interface*, section Configuration and
  snapshot handshakes, now give those cases, from run Q1, and the bench's windows follow them.
