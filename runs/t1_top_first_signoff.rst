T1: first whole sign-off at the top
===================================

We ran the whole sign-off command at ``txc_top`` on the routed top of run P9 and the slice of
run S3, with ``-j 4``. It took 72 minutes and failed 12 checks. Run S3 is the slice's own
sign-off again (SIGNOFF PASS, figures as in S2) on a GDS written without time stamps: the
top's levels check compares the slice GDS with the one that the slice's run judged, and every
new stream of the same database had given a new file.

Before the run's end the slice abstract was rewritten with the pin openings of P10, so the
``macros`` check saw a LEF that differs from the one the top was routed with. That miss belongs
to the test setup, not to the layout.

========== ================================================================================
Check      Report line and cause
========== ================================================================================
structure  ``drivers: scan_out[32]``. A tie-low net kept the port's name after stitching moved
           the port to the chain's end, so the netlist reads it as a second driver of the
           port. ``equiv`` and ``rtl`` then found ``u_miss_table.u_ram.u_ram/wdata_in[40]``
           different. Fixed in P10: the net is renamed after stitching.
electrical ``port_buffers: l2_fill_valid, l2_req_ready, ring_in_valid, ring_out_ready``. The
           top had no port buffers; repair had buffered the other ports for their wires.
           Fixed in P11.
slack      func SS setup -6.8 ps (``tex_ready`` to the gather), FF hold -16.2 ps on 103
           endpoints (gather order RAM address, L2 fill inputs, scan hops), shift setup
           -4.62 ns (``scan_en`` to the ring registers' scan enables, held to the core-to-ring
           bound of 943 ps). The flow repaired the slow corner only.
exceptions The four core-to-ring and ring-to-core bounds of the shift constraints match no
           path in any mode.
ir         7.27% on VDD and 7.31% on VSS (limit 2%), 50.9 mV at the pins of ``u_slice3``;
           the top's own cells drop at most 3.2%. Workload power 255.8 mW, each slice at
           56.04 mW.
drc        ``M4.S.2``, 8 markers at two bank RAM pins inside ``u_slice3`` (slice frame
           x = 16.7 and 105.5 um, y = 60.7 and 63.0 um), where slice M4 wires end 35 nm from
           the RAM's pin shapes. The deck ran on 150 of 750 windows; the slice's own run (36 of
           126 windows) did not land on them.
lvs        1 short: ``net3318`` to the inside of ``u_slice2``.
clocks     Passed; the pending row for the top's skew was removed.
record     No row for ``txc_top`` in ``runs/signoff.csv``.
========== ================================================================================

Passed: lock, placement, grid, size, design, crossings, coverage (100% of lines and branches),
bench, mutants, gatesim, parasitics, corners, power, routing, constrained, sdc, levels, goals.

Flat timing of the P10 layout (the project's own script, on the flow's netlist and SPEF) gave a
core skew of 93 ps at SS and 68 ps at FF through the hierarchy, within the 100 ps budget, and
329 hold misses at FF of the same kind (-14 ps).
