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

Change after freeze: the gather's ``tex_`` output stage
-------------------------------------------------------

The partial sign-off run on the routed top of P14 (``--only slack,electrical``) left one setup
path short at the slow corner::

    Startpoint: tex_ready (input port clocked by core_clk)
    Endpoint: u_gather.order_stored_q[7]$_DFF_P_
    1.1802   data required time
   -1.1822   data arrival time
   -0.0020   slack (VIOLATED)

``tex_ready`` arrives 377 ps into the cycle, and in ``rtl/top/txc_gather.sv`` it decided
whether the assembly popped a quad (``fire``). From there it reached the buffer read pointers
and counts, the credit counters, the quad-order FIFO read and its counts, the head registers and
the ``tex_`` register enables. The worst of these ends in the 8-bit order count after a chain of
full adders. The next four endpoints of the path group, all from ``tex_ready``, had 2 to 34 ps.

We change the RTL of the gather alone. It is a change to the frozen RTL, not an ECO patch, so
the top has to be synthesized and laid out again from it. The slice RTL is unchanged.

- The ``tex_`` output register gets a skid register behind it, making an output stage of two
  entries. The assembly pops a quad whenever the skid register is empty, which its valid flop
  tells.
  ``tex_ready`` only decides whether that quad loads the output register or the skid register,
  and whether the skid register refills the output register. While ``tex_ready`` is high the
  skid register stays empty, so the hit path keeps its 9 to 12 edges.
- ``tex_en`` now shares the clock gate of ``tex_data``, whose enable also opens in reset, so that
  ``tex_en`` still clears in reset without a select after ``tex_ready``.
- The order counts (``order_stored_q``, ``order_total_q``) move by one at most. They now select
  between the registered count and its neighbours, so the late write, read and pop no longer
  enter a carry chain. Once ``tex_ready`` had left it, the crossbar's write was the worst path
  into the count (115 ps of slack in an estimate of the gather with the skid register alone, 153 ps with
  the select).

The ports behave as before (valid held with its payload until the transfer, outputs from flops,
the port enable on ``tex_valid``), so the interface description is unchanged. With ``tex_ready``
low the gather now holds one more quad before the queues back up to ``req_ready``. The directed
case in which the head holds a line's last reader depends on that depth, so its filler count
goes from 9 to 10 in ``tb/txc_tb.sv``. With 9 the head reads the reader and the miss takes
the way, as it should, and the case failed. With 10 the case passes, and it fails when the count is
dropped as a request enters the head register (``test=directed``, first error at 21,474 ns,
on a copy of the slice RTL).

We synthesized the top alone with the project's synthesis script at 4 threads, into our own
folder, once from the frozen RTL and once with the change. The timing figures are synthesis's
estimate with ideal clocks and wires, before layout.

================================== ================= =================
Figure                             Frozen RTL        With the change
================================== ================= =================
``tex_ready`` cone, logic cells    294               7
``tex_ready`` cone, endpoints      125               5
Cells from the port, deepest path  17                3
Worst arrival from ``tex_ready``   781 ps (116 ps)   463 ps (407 ps)
Worst gather endpoint (slack)      116 ps            149 ps
Cells at the top                   34,361            35,313
Flops at the top                   10,526            11,055
``FIGURE hit_latency_cycles``      12                12
``FIGURE texels_per_cycle``        14.152            14.152
================================== ================= =================

The 5 endpoints are the enables of the two clock gates (output and skid register) and the
flops ``tex_valid_q``, ``skid_valid_q`` and ``evt_tex_transfer``. The port drives 2 gate inputs.
The added cells are the skid register and its valid flop (529 flops), their clock gate and the
output select. The select costs the assembly 30 to 45 ps on its way to ``tex_data``, whose estimate falls from 270 to 155 ps of
slack. Part of that is noise between the two builds: the crossbar's paths, which did not change,
moved by up to 30 ps. The routed top's slack on these paths is still to be measured.

Sign-off's bench, coverage and mutant checks at ``txc_top`` (``--only bench,mutants,coverage``)
pass with the change: all 12 bench runs pass, coverage is 100% of 876 lines and 343 branches,
and 29 of 30 mutants are caught, with 20 of 20 in control logic. The one survivor is the
frozen RTL's own (``u_core_ctrl.rst_n`` stuck at 1 for ``inv_req_q``). The design check passes
too. We also tried a few
mutants of our own on the new stage. The bench catches a pop that ignores the skid register,
a refill that skips it and a skid register that does not hold (7 of 12 runs fail each). Two
mutants pass every run. A skid register that also loads while the output register is free
loads nothing that is used. A ``tex_en`` that keeps its value through reset is not checked by
any run, and the frozen RTL has the same gap.

The slice's bench runs in the same testbench, so we ran the same three checks at
``txc_slice``. They give what run S4 gave: 100% of 329 lines and 157 branches, 30 of 30
mutants and 19 of 20 in control logic, with S4's survivor (``reset_tag_n`` stuck at 0 for
``victim_pointer``). Not run on the change: the layout, sign-off's timing, gatesim,
equivalence and the project's own scan and four-state checks.
