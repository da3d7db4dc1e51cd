Release 2.1
===========

Release 2.1 of Copal-TXC is release 2.0's function and floorplan with spare cells in the base
layers of both levels, signed off at 869 ps and, on the same databases, at 943 ps. It is cut
from commit 371efa1, which run M8 built and signed off from a clean checkout
(``runs/m8_make_signoff.rst``). The commit that adds this record changes only ``README.rst``,
``doc/`` and ``runs/`` against 371efa1, so it builds the same databases. Releases 1.0, 1.1 and
2.0 build from commits 11e6710, 32e5df3 and 4d527b5 in clones of their own.

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M8, ``make signoff`` on a fresh clone   06:28 to 08:29           every level, grade and
of 371efa1, the 1.15 GHz configurations                          script PASS
with ``--release``
CI, ``make test`` on a fresh clone of   8 min 57 s, beside a     10 of 10 steps pass
11c57ae                                 sign-off run
======================================= ======================== =========================

The release runs of ``txc_slice_1150`` and ``txc_top_1150`` are M8's own sign-off steps of the
built grade. Commits after 11c57ae add only the record rows and documents, which CI does not
read differently.

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 2.1 (M8), 2.0 (M7)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         top +26.6 ps at 869 ps, +61.2 ps
uncertainty                                                  at 943 ps (2.0: +14.0, +58.0);
                                                             slice +60.1 ps (2.0 +81.3); flat
                                                             +24 ps (2.0 +10)
hold at FF, 8 ps uncertainty        slack at least 0         top +10.1 ps (2.0 +9.9), slice
                                                             +9.0 ps (2.0 +9.3), flat +9 ps
core skew through the hierarchy     100 ps                   63 ps SS, 44 ps FF (2.0 80, 50)
balance point, the top's own        within 10 ps of 355 ps   351.8 ps SS, 210.4 ps FF (2.0
registers and RAMs                  SS, 212 ps FF            359.0, 212.9)
mean insertion, whole block         within 10 ps of 349.3 ps 347.3 ps SS, 207.7 ps FF (2.0
                                    SS, 207.1 ps FF          348.0, 207.5)
sustained workload                  13 texels per cycle      14.152 (2.0 14.152)
hit latency                         at most 12 cycles        12
SLVT share                          at most 32%              slice 0.28%, top 8.13%, overall
                                                             3.37% (2.0 0.32%, 7.74%, 3.22%)
static IR drop, worse rail          0.8% slice, 2.2% top,    slice 0.66%, top 1.53%, 2.20% in
                                    3% in all                all (2.0 0.66%, 1.53%, 2.19%)
workload power                      estimate                 280.6 mW at 869 ps, 258.9 mW at
                                                             943 ps (2.0 280.4, 258.7)
cells synthesized                   26,000 and 14,000        slice 17,118, top 36,722, the
                                    (estimates)              same netlists as 2.0
spare cells                         every register within    slice 31 groups, 403 cells,
                                    20 um of a group         18.39 um; top 45 groups, 585
                                                             cells, 18.17 um
DRC, LVS, router violations         none                     none
=================================== ======================== ================================

What changed
------------

- Place stage: spare groups on a grid of at most 20 um over each level's rows, fixed after the
  chains are stitched and before timing-driven placement, with the tie nets kept from repair.
- Scripts: every script that finds registers leaves out the spare cells, prints how many and
  still fails on any other cell; the CI equivalence proof removes them and refuses any other
  register that nothing reads; a spare report of each finished database, run by
  ``make signoff``; the hand-off views carry the spare list by level.
- Clock: the top's clock stage delays each slice's clock pin until the slices' registers meet
  the top's mean, since the tree builder had brought the clock to them 24 ps early; flat timing
  judges the top's own mean against the balance point and the whole block's against release
  1.1's.
- Flow: the top's finish repairs setup to 20 ps, and every stage prints the shift mode's setup
  and hold in place of the line with ``scan_en`` free.
- Hand-off constraints: one SDC a mode and timed corner, each written with its corner alone
  (``runs/c3_spare_build.rst``).

Not run
-------

- Our own scripts at 943 ps (flat timing, IR sum, Vt mix, four-state, spare report, views and
  model check): they run at the built grade. The layout and its clock tree are the same at both
  grades.
- A separate ``signoff run --release`` after M8: the release bars were part of M8.
- A scan pattern set: the chains of release 2.1 are new and patterns must be regenerated.
- A metal-only change on the spares: that is release 2.2's.
