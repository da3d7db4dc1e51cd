F1: the finish stage times as sign-off does
============================================

On P14 the flow's timer put the top's worst path (``tex_ready`` to
``u_gather.order_stored_q[7]``) at +8.2 ps and sign-off at -2.0 ps. We read sign-off's own
scripts for the slice of S4 and the top of P14 to find how it extracts and times.

- It extracts with OpenROAD's extractor on the flow's ``finish.def`` and the kit's LEFs, with
  the kit's one rules file and cut resistances. The kit has no separate max or min RC rules, so
  the SS, TT and FF parasitics are the same file.
- It times one corner a session with that corner's Liberty, reads the SPEF, then the SDC with
  the tree marked as built, then the SPEF again. The port budgets therefore take the extracted
  tree's mean arrival.

The flow differed twice. The router's own extractor gave 9% more capacitance and 2% less
resistance on the same wires, and the flow read the SDC once, on placement estimates, so the
port budgets' reference arrival was 10 ps early (334.0 ps against sign-off's 344.1 ps on the
``tex_ready`` path). The finish stage and the top's timing ECO now extract with OpenROAD as
sign-off does (``flow/steps/parasitics.tcl``), read the SPEF for both corners and read the SDC
again after it.

``checks/timer_compare.py`` compares the flow's endpoint slacks with sign-off's on the union of
each side's worst 100 endpoints. Differences are the flow's minus sign-off's, in ps, positive
where the flow is optimistic.

==================== ========= ========= ================ ===============================
Level, check         Mean      Largest   Most optimistic  Worst endpoint, flow / sign-off
==================== ========= ========= ================ ===============================
slice setup at SS    -9.58     23.9      +0.01            +59.74 / +60.23
slice hold at FF     0.00      0.03      +0.03            +8.16 / +8.16
top setup at SS      -1.79     6.6       0.00             -3.29 / -1.98
top hold at FF       0.00      0.02      +0.02            +13.39 / +13.39
==================== ========= ========= ================ ===============================

Before the change the top's setup was up to 13.2 ps optimistic and the slice's up to 31.9 ps
pessimistic. Over all endpoints the flow is now at most 0.3 ps optimistic on setup, and on hold
at most 0.8 ps in the slice and 1.4 ps at the top within 30 ps of the worst slack. Two
pessimistic gaps are left, both the router's: gate inputs on one net are timed as switching
together (up to 23 ps on some slice registers), and outputs with a reference pin take that
pin's early arrival (about 24 ps on slice outputs at SS).

The margins stay as they were, 10 ps setup in the top's ECO and 10 ps hold at both levels; they
now cover what they were meant to. Timed flat with the P14 top, the slice's worst hold at FF
is +8.16 ps, the same as alone, so the slice needs no more hold margin. The figures are from
copies of P14 and S4, before the gather's output stage changed. The check was seen to fail on
a slack moved by 5 ps, a renamed endpoint, a list cut short and a report of another layout.
