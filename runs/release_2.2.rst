Release 2.2
===========

Release 2.2 of Copal-TXC is release 2.1 with CTRL[9] ``freeze`` (*Copal-TXC interface*, section
Counter freeze), made as an ECO in the metal layers of release 2.1's finished top with nine of
its spare cells, and signed off at 869 ps and 943 ps. The slice and the top's base layers,
pins, pin order and outline are release 2.1's. It is cut from commit 6d61b8b, which run M9
built and signed off from a clean checkout (``runs/m9_make_signoff.rst``). The commit that adds
this record changes only ``README.rst``, ``doc/`` and ``runs/`` against 6d61b8b, so it builds
the same databases. Releases 1.0, 1.1, 2.0 and 2.1 build from commits 11e6710, 32e5df3,
4d527b5 and 31d7d59 in clones of their own.

The release is built in two steps by one ``make signoff``: release 2.1 from main's ``rtl/``,
``tb/`` and flow, then the ECO (``eco/counter_freeze``), whose patches to the RTL and the bench
are applied to a copy under ``build/`` and whose stage works on the 2.1 finish database
(``runs/e1_counter_freeze_eco.rst``).

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M9, ``make signoff`` on a fresh clone   11:46 to 13:44           every level, grade and
of 6d61b8b, the 1.15 GHz configurations                          script PASS
with ``--release``
E1, the ECO and its record runs on the  10:19 to 11:29           SIGNOFF PASS at both ECO
working build                                                    configurations
CI, ``make test`` on a fresh clone of   16 min 31 s, beside a    13 of 13 steps pass
6d61b8b                                 sign-off run
======================================= ======================== =========================

The release runs of ``txc_slice_1150`` and ``txc_top_1150_freeze`` are M9's own sign-off steps
of the built grade. M9 and CI ran the same commit.

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 2.2 (M9), 2.1 (M8)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         top +26.6 ps at 869 ps, +61.3 ps
uncertainty                                                  at 943 ps (2.1: +26.6, +61.2);
                                                             slice +60.1 ps; flat +24 ps
hold at FF, 8 ps uncertainty        slack at least 0         top +10.1 ps, slice +9.0 ps,
                                                             flat +9 ps (2.1 the same)
new ring paths                      slack at least 0         setup +4005.1 ps, hold +16.2 ps
                                                             (the freeze flop's scan input),
                                                             at both grades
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
                                                             943 ps (2.1 the same)
cells synthesized                   26,000 and 14,000        slice 17,118; top 35,643 from
                                    (estimates)              the patched RTL (2.1: 36,722)
cells in the layout                 no cell added, removed,  0, 0, 0, 0; 26 nets rerouted
                                    moved or resized         (bound 26)
spare cells                         used ones listed, the    9 of group 26 used; the other
                                    others whole and tied    576 top spares and every slice
                                                             spare whole
DRC, LVS, router violations         none                     none
=================================== ======================== ================================

The top's synthesized count is that of the patched RTL, which synthesis maps anew (1,079 cells
fewer than the 2.1 netlist). It is the netlist that the layout is proved equal to; the layout
itself keeps every cell of release 2.1.

What changed
------------

- RTL, bench and model: ``eco/counter_freeze/rtl.patch`` adds ``ctrl_freeze_q`` to the ring
  node, its read-back in CTRL bit 9 and the hold of the counter and peak shadows;
  ``tb.patch`` adds the freeze cases to the existing twelve runs. The reference model has no
  ring registers, so it has no patch.
- ECO stage: nine cells of spare group 26 wired in the metal layers, 26 nets routed with every
  other net held (``runs/e1_counter_freeze_eco.rst``).
- Scripts: each own script reads the list of used spares, counts a listed spare as an ordinary
  cell and fails on a used spare that the list leaves out (*Verification*, section Release
  2.2: used spares); the four-state note counts the used spare flop apart.
- Sign-off: ``txc_top_1150_freeze`` and ``txc_top_freeze`` with ``[frozen]`` on the 2.1 top and
  metal-only goals; ``make signoff`` runs our own scripts on the ECO'd top, and signs off
  release 2.1's top on the same base unless ``SIGNOFF_BASE_TOP=no``.
- Hand-off: the 2.2 top's views in ``build/eco/counter_freeze/views``, with the list of used
  spares and the spare list marking them.

Not run
-------

- Our own scripts at 943 ps: they run at the built grade, on the same layout.
- The sign-off of release 2.1's top (``txc_top_1150``, ``txc_top``) and our own scripts on it
  in M9, which ran with ``SIGNOFF_BASE_TOP=no``: the base that M9 built is the same layout as
  M8's (the same ``finish.def``), which M8 signed off at both grades and our scripts passed.
- Our own equivalence proof on the ECO'd top: it pairs registers by name and finds no partner
  for the freeze flop, which keeps its spare name. Sign-off's equiv check proves the ECO'd top.
- A mutant inside the freeze logic: sign-off's draw of 50 mutants lands none there; hand-made
  faulty copies stand in (*Verification*, section Release 2.2: counter freeze).
- A scan pattern set: the ring chain is one flop longer and its patterns must be regenerated.
