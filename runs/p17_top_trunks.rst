P17: top clock trunks on M6 and M7
==================================

The rule report failed at the top in runs M1, M2 and M3 with 33 or 34 trunk misses on about 25
of the 300 trunk nets. Almost all were jogs of 0.2 to 0.5 um on M5, or M4 and M5, in the spine,
where a trunk left the via stack of a buffer or clock gate pin on M6 and moved two or three M6
tracks before it reached its M7 wire. One example from the copy of M3's layout::

    RULES trunk miss: _11916_ M5 reach 0.208 um, 0 pins, at 136.080 121.908

    M6 136.076 121.920 136.252 121.952    stack top over the gate's GCLK pin
    M5 136.080 121.924 136.104 122.076    jog of two M6 tracks
    M6 135.232 122.048 136.108 122.080    on to the M7 wire at x = 135.232

The M6 track above the pin was taken by a signal net west of the stack, so the detailed router
changed tracks on M5 beside it. The router takes a net's layer range as a preference, and
inside the pin's global routing cell the lower layers are open to it. Two nets into the slices'
clock pins were not held to the trunk layers at all, since the flow counted a net that drives
only hardened block pins as a leaf.

We tried the following on copies of one placed and clock-built top (the same ``cts.odb``),
judged by the rule report on the routed database.

============================================================ =============== ==================
Variant                                                      Trunk misses    Note
============================================================ =============== ==================
as M3 (layer range on the trunk nets)                        34              M3's own report
nets into slice clock pins as trunks, trunks routed first,   22
router without timing
the same, then the trunks' wires destroyed and routed again  61
trunks rerouted with the routing floor at M6                 not finished    62,299 violations
                                                                             after 3 passes,
                                                                             stopped
jogs blocked and their nets routed again, 10 rounds after    13              25, 30, 27, 20,
the ECO's detailed route                                                     21, 21 ... 18
trunks alone first, every other signal net hidden            3
trunks alone first, then their jogs blocked and routed again 0 (route and    4, 1, 1, 1, 1, 0
                                                             finish)         rounds
the same on the next build, with ``set_dont_touch`` on the   3 after route,  rounds after the
trunks while the signal nets route                           6 after finish  ECO: 3 to 8
the same, with the trunks hidden while the signal nets and   0 after route,
the ECO's nets route                                         0 after finish
============================================================ =============== ==================

The fix builds on the last row. The route stage of the top routes the trunk nets in detail on
their own first, with every other signal net marked special so that the router leaves it, and
then routes out any jog below M6 by blocking it where it lies and routing its net again
(``flow/steps/trunk_jogs.tcl``). The flow's clock net list now counts a net into a hardened
partition's clock pin as a trunk, as the rule report does, so those two nets are held to M6 and
M7 too. The slice keeps its route as it was; its report was already clean.

On the next working build, whose synthesis had changed with the reset constraints, that was
not enough: the trunks left the trunk-only pass with 0 jogs, but the detailed route of the
signal nets moved three of them back onto M4 and M5 to make way, and the jog rounds after the
ECO then wandered between 3 and 8 jogs on the large nets behind the gather's clock gates and
left 6. ``set_dont_touch`` on the trunk nets changed nothing in the router. What held was
hiding the trunks in turn: they are marked special while the signal nets route, and again
while the ECO's nets route, so their wires stand as obstacles that the router cannot move. The
clock tree's cells are held in place through the ECO's repair so that the wires still meet
their pins.

Result on the working build of commit bf5e3df::

    ROUTE 246 trunk nets first, 53675 nets hidden
    TRUNK round 1: 1 jogs below M6 ... TRUNK round 8: 0 jogs below M6
    route stage: 0 router violations
    finish stage: TRUNK round 1: 0 jogs below M6
    RULES txc_top trunk misses 0 on 0 of 246 trunk nets (2 into partition clock pins),
      1057 pin accesses below M6
    RULES txc_top PASS

Sign-off on that database (``--only design,size,slack,routing`` and ``placement,constrained``,
which also renewed the record): slack, routing, placement and constrained pass, setup +43.9 ps
at SS and hold +10.3 ps at FF against +21.1 ps and +10.6 ps in M3. The flow's own finish report
shows -13.0 ps on ``scan_en`` into the ring node's shadow registers under the functional
crossing bound, a path that exists only because the flow frees ``scan_en`` for hold repair;
sign-off holds it at 0 in ``func`` and times the crossing from registers in ``shift``.
