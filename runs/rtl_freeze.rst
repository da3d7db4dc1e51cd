RTL freeze
==========

We freeze the RTL at commit 3e75859, the last change to ``rtl/`` ("Senders spend a credit in the
cycle its pulse arrives"). The testbench and design descriptions last changed at b3a07aa. From
here on an RTL change needs a reason from a report, a review row or a failing test, and comes
as an ECO patch under ``eco/`` with its own sign-off configuration.

At freeze the benches cover 100% of the lines and branches at both levels (859 of 859 lines and
335 of 335 branches at ``txc_top``, 329 and 157 at ``txc_slice``; sign-off's coverage check),
and CI runs the coverage check at both levels from this point.

Areas and outlines
------------------

Cells are counted as sign-off's ``synth_cells``, without macros. Areas are synthesis's, at ``FILL_DEPTH`` 8, before scan flops replace the plain ones. The macro
areas are the kit's LEF sizes.

============ ============= ============ ================ ===================================
Level        Cells         Std cells    Macros           Outline
============ ============= ============ ================ ===================================
txc_slice    16,618        2,466.6 um2  3,294.1 um2 (7)  133.056 x 88.830 um, 3:2, starting
                                                         utilization 52.5% with scan flops
txc_top      34,355        5,810.5 um2  515.0 um2 (2)    296.136 x 246.780 um, 6:5, slices
                                                         2x2 around a 49.056 um spine
============ ============= ============ ================ ===================================

The slice outline follows from the specification's 52% starting utilization, counted as
synthesized standard cells with scan flops plus macros over the core (11,819.4 um2), snapped to
1.728 um in width and the 0.27 um row in height. The top outline follows from the slices, the
10 um channels and the 6:5 ratio. Both are held by the CI floorplan check.

The whole design has 16,618 x 4 + 34,355 = 100,827 synthesized cells, macros not counted, against the
specification's estimate of about 118,000 (slice 26,000, top 14,000): the slice is 36% below its
estimate at the top of the accepted ``FILL_DEPTH`` range, and the top is 2.5 times its estimate,
mostly in the gather. Neither is padded or cut.
