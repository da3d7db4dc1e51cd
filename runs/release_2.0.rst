Release 2.0
===========

Release 2.0 of Copal-TXC is release 1.1's function closed at 869 ps (1.15 GHz), signed off at
869 ps and, on the same databases, at 943 ps. It is cut from commit d166617, which run M7
built and signed off from a clean checkout (``runs/m7_make_signoff.rst``). The commit that adds
this record changes only ``README.rst``, ``doc/`` and ``runs/`` against d166617, so it builds
the same databases. Releases 1.0 and 1.1 build from commits 11e6710 and 32e5df3 in clones of
their own.

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M7, ``make signoff`` on a fresh clone   00:10 to 02:44           every level, grade and
of d166617, the 1.15 GHz configurations                          script PASS
with ``--release``
CI, ``.ci/run`` on a fresh clone of     10 min 6 s, beside two   10 of 10 steps pass
18e0399                                 sign-off runs
======================================= ======================== =========================

The release runs of ``txc_slice_1150`` and ``txc_top_1150`` are M7's own sign-off steps of the
built grade, so the release bars were judged on the clean build's databases and no separate
run was needed. Commits after 18e0399 add only the tools' README, the record rows and
documents, which CI does not read differently.

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 2.0 (M7), 1.1 (M6)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         top +14.0 ps at 869 ps, +58.0 ps
uncertainty                                                  at 943 ps (1.1: +26.8 ps at
                                                             943 ps); flat +10 ps (1.1 +19)
hold at FF, 8 ps uncertainty        slack at least 0         top +9.9 ps (1.1 +10.1), slice
                                                             +9.3 ps (1.1 +8.2), flat +9 ps
core skew through the hierarchy     100 ps                   80 ps SS, 50 ps FF (1.1 83, 55)
mean core_clk insertion             within 10 ps of 355 ps   348 ps SS, 208 ps FF (1.1 349,
                                    SS, 212 ps FF            207)
sustained workload                  13 texels per cycle      14.152 (1.1 14.152)
hit latency                         at most 12 cycles        12
MISS_PEAK after the workload        the reference model's    38
                                    peak
SLVT share                          at most 32%              top 7.74%, overall 3.22% (1.1
                                                             6.81%, 2.87%)
static IR drop, worse rail          0.8% slice, 2.2% top,    slice 0.66%, top 1.53%, 2.19% in
                                    3% in all                all (1.1 0.61%, 1.41%, 2.03%)
workload power                      estimate                 280.4 mW at 869 ps, 258.7 mW at
                                                             943 ps (1.1 257.5 mW)
cells synthesized                   26,000 and 14,000        slice 17,118, top 36,722 (1.1
                                    (estimates)              16,625, 35,615)
DRC, LVS, router violations         none                     none
=================================== ======================== ================================

What changed
------------

- RTL: MISS_PEAK moved from the ECO's patches into ``rtl/``, ``tb/`` and the reference model.
  Nothing else changed, so no path class needed an RTL change.
- Constraints and configurations: the 1.15 GHz grade's SDC by level and mode, design
  descriptions and sign-off configurations, beside release 1's.
- Flow: the slice's outline is fixed at release 1's, the slice keeps its M6 above the pin row,
  setup is repaired with ``scan_en`` held at 0, the top's L2, ring and scan pins are placed at
  release 1.1's places from the pin order, the gather's output-stage clock gates and valid
  flops stand near ``tex_ready``'s pin, and the finish repair may pay more area for slack
  (``runs/t1_grade_trial.rst``, ``runs/b4_grade_build.rst``).
- Checks: flat timing judges the mean insertion, the floorplan check holds every top pin to
  release 1.1's pin order, the four-state benches take the grade's period, and a path class
  report serves the flow.

Not run
-------

- Our own scripts at 943 ps (flat timing, IR sum, Vt mix, four-state, views and model check):
  they run at the built grade. The layout and its clock tree are the same at both grades.
- A separate ``signoff run --release`` after M7: the release bars were part of M7.
- A scan pattern set: the chains of release 2.0 are new and patterns must be regenerated.
