Release 1.1
===========

Release 1.1 of Copal-TXC is the top of release 1.0 with the MISS_PEAK ECO made on its routed
database, and the slice of release 1.0. It is cut from commit 65e77cf, which run M6 built and
signed off from a clean checkout. The tag ``v1.1`` stands on the commit that adds this record
and brings the README and the documents in line with M6. Between 65e77cf and the tag only
``README.rst``, ``doc/``, ``runs/`` and the make target of the layout picture change, so a
checkout of the tag builds the same databases. Release 1.0 still builds from tag ``v1.0``, and
from this commit too, since its sources and flow are unchanged.

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M6, ``make signoff`` on a fresh clone   16:45 to 19:51           every level and script
of 65e77cf                              (186 minutes)            PASS
``signoff run --release``, txc_slice    18:08 to 18:15, beside   SIGNOFF PASS
                                        M6's views of 1.0
``signoff run --release``,              19:21 to 20:12, beside   SIGNOFF PASS
txc_top_miss_peak                       M6's own scripts on the
                                        ECO'd top
======================================= ======================== =========================

All three ran on the same machine and on M6's databases, each release run into a folder of its
own. The CI check of 2990a85 (``.ci/run`` on a clean clone, the ECO's steps included) passed its
10 steps in 9 min 39 s; later commits add only the record rows, documents and the picture's
make target.

Verdicts of M6::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS txc_top_miss_peak: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS flow-slice, signoff-slice, flow-top, signoff-top, rules-slice, rules-top
    PASS flat-timing, vt-mix, ir-sum, scan-slice, scan-top, four-state-slice, four-state-top
    PASS floorplan, views, model-compare
    PASS eco-flow, eco-signoff, eco-rules, eco-flat-timing, eco-vt-mix, eco-ir-sum, eco-scan
    PASS eco-four-state, eco-views, eco-model-compare

Release bars on M6's databases::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top_miss_peak: 30 passed; not applicable: lock, antenna, rebuilt, faults

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 1.1 (M6), 1.0 (M5)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         top +26.8 ps (1.0 +26.8), flat
uncertainty                                                  +19 ps (1.0 +20)
hold at FF, 8 ps uncertainty        slack at least 0         top +10.1 ps (1.0 +10.1), flat
                                                             +8 ps (1.0 +8)
core skew through the hierarchy     100 ps                   83 ps at SS, 55 ps at FF (1.0 83
                                                             and 54)
sustained workload                  13 texels per cycle      14.152 (1.0 14.152)
hit latency                         at most 12 cycles        12
MISS_PEAK after the workload        the reference model's    38
                                    peak
SLVT share                          at most 32%              top 6.81%, overall 2.87% (1.0
                                                             2.86%)
static IR drop, worse rail          0.8% slice, 2.2% top,    top 1.41%, 2.03% in all (1.0
                                    3% in all                the same)
workload power                      estimate                 257.46 mW (1.0 257.43 mW)
cells synthesized, top              14,000 (estimate)        35,615 (1.0 35,307)
DRC, LVS, router violations         none                     none
coverage                            90% lines and branches   100% and 100% on the ECO
                                                             configuration
mutants                             a survivor gets a test   29 of 30, the survivor that
                                                             release 1.0 records as
                                                             equivalent at the ports
=================================== ======================== ================================

Frozen figures
--------------

From sign-off's [frozen] check on the ECO'd top against the routed top of release 1.0, and the
ECO's goals (``signoff/txc_top_miss_peak.toml``):

======================== ======= ============================================================
Figure                   M6      Goal and reason
======================== ======= ============================================================
cells_added              245     at most 251: 21 registers and 207 cone cells, and a tenth
                                 more for repair (17 buffers were added)
cells_removed            83      at most 83: the old cones of the 14 changed registers
cells_moved              0       placement is frozen; only the 83 removed gates are excepted
cells_resized            0
nets_rerouted            862     at most 900: 245 new nets, 83 nets gone with the removed
                                 gates, and 534 start nets routed again
======================== ======= ============================================================

Every rerouted start net was one that the change touches (its pins move) or one whose M2 wire
covered a signal pin of a new cell, and the ECO's record (``runs/x4_miss_peak_eco.rst``) names
them. Ports, pins, pin order, outline, placement and clock tree show 0 changes beyond the
listed exceptions: the 83 removed gates and the 21 new clock sinks.

What was not run
----------------

- The slice is that of release 1.0 and was signed off again in M6 on the same databases.
- Sign-off's DRC samples windows, and its LVS traces metal and vias to the cells' pins and does
  not look inside the slices, as for release 1.0. The lock check reads N/A in a clone outside
  the development checkout, where the locked limits are not beside it; the configuration
  includes the locked ``txc_top`` limits, which the development checkout's runs compared and
  passed.
- No mutant fell in the MISS_PEAK logic. Hand-made bad copies of the RTL show that each new
  check fails (*Verification*, section Release 1.1). A torn snapshot word cannot appear in
  zero-delay simulation.
- The flow's own finish report reads -50.0 ps on ``scan_en`` into the ring's shadow registers,
  a path that sign-off does not time because it holds ``scan_en`` at 0 in ``func``.
- Timing through the SRAMs, power and IR drop rest on the kit's typical-only SRAM views, as for
  release 1.0. No silicon.
