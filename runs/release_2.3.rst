Release 2.3
===========

Release 2.3 of Copal-TXC is release 2.2 with the ring node's done rule repaired (*Copal-TXC
plan*, sections Ring node and handshakes and Release 2.3), so that CMD.invalidate and
STATUS.invalidate_done follow the core within the snapshot bound whatever is written to CTRL. It
is made as a second ECO in the metal layers, on release 2.2's finished top, with twelve more
spare cells of the 2.1 base, and signed off at 869 ps and 943 ps. The slice and the top's base
layers, pins, pin order and outline are release 2.1's. It is cut from commit 6a1455c, which run
M10 built and signed off from a clean checkout (``runs/m10_make_signoff.rst``). The commit that
adds this record changes only ``README.rst``, ``doc/`` and ``runs/`` against 6a1455c, so it
builds the same databases. Releases 1.0, 1.1, 2.0, 2.1 and 2.2 build from commits 11e6710,
32e5df3, 4d527b5, 31d7d59 and 6d5da49 in clones of their own.

The release is built in three steps by one ``make signoff``: release 2.1 from main's ``rtl/``,
``tb/`` and flow, the counter freeze ECO (``eco/counter_freeze``) on its top, and the
invalidate done ECO (``eco/invalidate_done``) on that one. Each ECO's patches to the RTL and the
bench are applied after those of the ECO before it to a copy under ``build/``, and its stage
works on the finished database before it (``runs/e2_invalidate_done_eco.rst``).

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M10, ``make signoff`` on a fresh clone  01:10 to 02:44           every level, grade and
of 6a1455c, the 1.15 GHz configurations                          script PASS
with ``--release``
E2, the ECO and its record runs on the  23:24 to 01:08           SIGNOFF PASS at both ECO
working build                                                    configurations
Q1, probe of the handshake bounds on    outside the tree         the interface's bounds as
the repaired ring node                                           now stated
CI, ``make test`` on a fresh clone of   10 min 54 s              13 of 13 steps pass
53cbf5f
======================================= ======================== =========================

The release runs of ``txc_slice_1150`` and ``txc_top_1150_inv_done`` are M10's own sign-off
steps of the built grade. The commits after 6a1455c that CI ran change only documents, so CI and
M10 ran the same build inputs.

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 2.3 (M10), 2.2 (M9)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         top +26.6 ps at 869 ps, +60.7 ps
uncertainty                                                  at 943 ps (2.2: +26.6, +61.3);
                                                             slice +60.1 ps; flat +24 ps
hold at FF, 8 ps uncertainty        slack at least 0         top +10.1 ps, slice +9.0 ps,
                                                             flat +9 ps (2.2 the same)
nets of the change                  slack at least 0         ring nets setup +4289.8 ps, hold
                                                             +19.5 ps; the word's bit into
                                                             the core +524.5 ps; released
                                                             core nets +187.2 ps, +21.3 ps
invalidate done on the ring         within 10 ring cycles    first read of done 10.04 ring
                                    of the core's flag       cycles after ``req_ready`` rose
                                                             at worst, with or without CTRL
                                                             writes (2.2: 13.04, and never
                                                             under CTRL writes every 3 to 12
                                                             edges)
core skew through the hierarchy     100 ps                   63 ps SS, 44 ps FF
balance point, the top's own        within 10 ps of 355 ps   351.8 ps SS, 210.4 ps FF
registers and RAMs                  SS, 212 ps FF
mean insertion, whole block         within 10 ps of 349.3 ps 347.3 ps SS, 207.7 ps FF
                                    SS, 207.1 ps FF
sustained workload                  13 texels per cycle      14.152
hit latency                         at most 12 cycles        12
SLVT share                          at most 32%              slice 0.28%, top 8.13%, overall
                                                             3.37%, spares apart
static IR drop, worse rail          0.8% slice, 2.2% top,    slice 0.66%, top 1.53%, 2.20% in
                                    3% in all                all
workload power                      estimate                 280.6 mW at 869 ps, 258.9 mW at
                                                             943 ps (2.2 the same)
cells synthesized                   26,000 and 14,000        slice 17,118; top 35,260 from
                                    (estimates)              the patched RTL (2.1: 36,722)
cells in the layout                 no cell added, removed,  0, 0, 0, 0; 37 nets rerouted
                                    moved or resized         (bound 37)
spare cells                         used ones listed, the    21 used (9 by 2.2, 12 by 2.3);
                                    others whole and tied    the other 564 top spares and
                                                             every slice spare whole
DRC, LVS, router violations         none                     none
=================================== ======================== ================================

What changed
------------

- RTL and bench: ``eco/invalidate_done/rtl.patch`` adds ``clear_owed_q`` to the ring node, sends
  the word with invalidate 0 before any request, voids snapshots only on that word's load and
  takes done only while nothing is owed; ``tb.patch`` adds the done, window and use-bound cases
  to ``+test=invalidate`` (*Verification*, section Release 2.3: invalidate done). The reference
  model has no ring registers, so it has no patch.
- ECO stage: twelve cells of spare groups 26, 41 and 11 wired in the metal layers, 37 nets routed
  with every other net held (``runs/e2_invalidate_done_eco.rst``).
- Make: every ECO goes through one include (``eco/eco.mk``), chosen by ``ECO`` and the last one
  unless given, with each ECO's settings, patch chain and start database; the shared stage
  procedures and scripts are in ``eco/lib``. The counter freeze's database is rebuilt byte for
  byte.
- Sign-off: ``txc_top_1150_inv_done`` and ``txc_top_inv_done`` with ``[frozen]`` on the 2.2 top
  and metal-only goals; ``make signoff`` signs off the tops of 2.1 and 2.2 on the same bases
  unless ``SIGNOFF_BASE_TOP=no``. CI's design and early steps of the ECO run on release 2.3's
  configurations.
- Documents: *Copal-TXC interface*, section Configuration and snapshot handshakes, with the
  bounds of a transfer in flight and of a CMD write of 1 that waits for the clearing word
  (run Q1); review rows D1 to D5.
- Hand-off: the 2.3 top's views in ``build/eco/invalidate_done/views``, with the list of both
  ECOs' used spares and the spare list marking them.

Not run
-------

- Our own scripts at 943 ps: they run at the built grade, on the same layout.
- The sign-off of the tops of releases 2.1 and 2.2 in M10 (``SIGNOFF_BASE_TOP=no``): M10 built
  the same layouts as M8 and M9, which signed them off at both grades.
- Our own equivalence proof on the ECO'd top, which pairs registers by name. Sign-off's equiv
  check proves the ECO'd top against the patched RTL synthesized.
- A mutant inside the lines of the repair: sign-off's draw lands none there; seven faulty copies
  of the ring node stand in, of which two pass, as *Verification* explains.
- A scan pattern set: the ring chain is one more flop longer and its patterns must be
  regenerated.
