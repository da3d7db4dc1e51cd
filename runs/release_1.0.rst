Release 1.0
===========

Release 1.0 of Copal-TXC is cut from the design of commit 3c257e6, which run M5 built and signed
off from a clean checkout. The tag ``v1.0`` stands on the commit that adds this record and
brings the README and the documents in line with M5. Between 3c257e6 and the tag only
``README.rst``, ``doc/`` and ``runs/`` change, so a checkout of the tag builds the same
databases.

Runs
----

======================================= ======================== =========================
Run                                     Started, ended           Result
======================================= ======================== =========================
M5, ``make signoff`` on a fresh clone   05:30 to 07:20           every level and script
of 3c257e6                              (110 minutes)            PASS
``signoff run --release``, txc_slice    07:20 to 07:25           SIGNOFF PASS
``signoff run --release``, txc_top      07:25 to 07:44           SIGNOFF PASS
======================================= ======================== =========================

All three ran on the same machine, one after another. The CI check of 3c257e6 (``.ci/run`` on a
clean clone) ran beside the first 7 minutes of M5 and passed its 8 steps in 7 min 11 s.

Verdicts of M5::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS flow-slice, signoff-slice, flow-top, signoff-top, rules-slice, rules-top
    PASS flat-timing, vt-mix, ir-sum, scan-slice, scan-top, four-state-slice, four-state-top
    PASS floorplan, views, model-compare

Release bars on M5's databases::

    SIGNOFF PASS txc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

=================================== ======================== ================================
Target                              Specification            Release 1.0 (M5)
=================================== ======================== ================================
setup at SS, 5% OCV, 28 ps          slack at least 0         slice +60.2 ps, top +26.8 ps,
uncertainty                                                  flat +20 ps
hold at FF, 8 ps uncertainty        slack at least 0         slice +8.2 ps, top +10.1 ps,
                                                             flat +8 ps
core skew through the hierarchy     100 ps                   83 ps at SS, 54 ps at FF
sustained workload                  13 texels per cycle      14.152
hit latency                         at most 12 cycles        12 (lone request 9)
SLVT share                          at most 32%              slice 0.31%, top 6.81%, overall
                                                             2.86%
static IR drop, worse rail          0.8% slice, 2.2% top,    slice 0.61%, top 1.41%, 2.02%
                                    3% in all                in all
workload power                      estimate                 257.4 mW (slice 56.04 mW a copy)
cells                               slice 26,000, top        slice 16,618, top 35,307 (off
                                    14,000 (estimates)       the estimates, see the README)
outlines                            slice at most 11,820     11,819 um2 and 73,080 um2
                                    um2, top 73,081 um2
DRC, LVS, router violations         none                     none at both levels
coverage                            90% lines and branches   100% and 100% at both levels
timing views against flat timing    within 5 ps              top within 1.39 ps, slice
                                                             within 0.49 ps
=================================== ======================== ================================

Rule report
-----------

From the rule script's report on the final routed databases of M5
(``build/flow/txc_slice/rules.rpt`` and ``build/flow/txc_top/rules.rpt``)::

    block txc_slice
    reserved_layer M6
    reserved_tracks 462
    reserved_track_segments 0
    padded_instances 9752
    padding_misses 0
    trunk_layers M5 M6
    trunk_nets 50
    trunk_misses 0

    block txc_top
    reserved_layer M7
    reserved_tracks 1156
    reserved_track_segments 0
    padded_instances 27126
    padding_misses 0
    trunk_layers M6 M7
    trunk_nets 242
    trunk_partition_nets 2
    trunk_misses 0
    slice_overlay u_slice0 R0 aligned yes segments 0 off_reserved 0 nets 0 pin_pads 0
    slice_overlay u_slice1 R0 aligned yes segments 0 off_reserved 0 nets 0 pin_pads 0
    slice_overlay u_slice2 MX aligned yes segments 0 off_reserved 0 nets 0 pin_pads 0
    slice_overlay u_slice3 MX aligned yes segments 0 off_reserved 0 nets 0 pin_pads 0

Hand-off
--------

``make views`` in M5 built every view of both levels into ``build/views``: GDS, LEF abstracts,
Liberty at SS, TT and FF, the netlist, SPEF and SDC by mode, with the pin order files. The
written SDCs read back within 0.71 ps of the project's constraints, and the west pin order held
on all 736 pins. The integration notes (``doc/integration.rst``) describe their use.

What was not run
----------------

- Sign-off's DRC ran on a sample of windows, 36 of the slice's 126 and 150 of the top's 750, as
  the command draws them. Its LVS traces the GDS's metal and vias to the cells' pins, since the
  kit has no LVS deck, and takes the SRAMs as black boxes.
- The timing of paths through the SRAMs rests on their typical-only views with a 10% derate,
  and is an estimate, as are the power and the IR drop computed from them.
- The bump map behind the IR figures is our assumption for the chip.
- Mutants: one survivor at the top (``u_core_ctrl.rst_n`` held at 1 in the logic of
  ``inv_req_q``), which no port can show, and 16 of the slice's set aside by the command's rule
  without proof, each changing only a RAM's idle pins, unused reads or order of words, or scan
  mode.
- No silicon, and no timing at corners other than SS and FF beyond the TT Liberty view.
