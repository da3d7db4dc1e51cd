Integration notes
=================

Copal-TXC is delivered as one hard block, ``txc_top``, which contains four copies of the
hardened slice ``txc_slice``. Each of the GPU's 128 texture processors places one block. The
block abuts the texture pipeline on its west edge, faces the L2 across the cluster on its east
edge and joins the register ring on its south edge. Its ports, registers and timing rules are
in *Copal-TXC interface*, and its floorplan, clocks and power grid in *Copal-TXC plan*. These
notes give what the chip must provide and how the hand-off views are meant to be used.

Placing the block
-----------------

The chip places ``txc_top`` alone. The four slices are instances inside it (``u_slice0`` and
``u_slice1`` north in R0, ``u_slice2`` and ``u_slice3`` south in MX, all pin edges facing the
spine), and the top's GDS carries them merged. The chip needs the slice views only to time
across the block flat.

The outline is 296.136 x 246.780 um, with the die and the core the same rectangle. All
coordinates below are in the block's frame, from its lower left corner. The block uses M1 to
M7 for signals and M8 and M9 for its power grid over the whole outline.

.. list-table::
   :header-rows: 1
   :widths: 10 28 14 48

   * - Edge
     - Interfaces
     - Layers
     - Order
   * - west
     - ``req_``, ``tex_``
     - M4, M6
     - the texture pipeline's pin order inside the spine band, from the north
   * - east
     - ``l2_req_``, ``l2_fill_``
     - M4
     - grouped by interface, facing the L2 route across the cluster
   * - south
     - ``ring_``, resets, ``scan_en``, ``test_mode``, scan chains
     - M5
     - around the centre, under the central channel
   * - south
     - ``core_clk``, ``ring_clk``
     - M7
     - at the centre, ``core_clk`` at x = 148.304 um and ``ring_clk`` at x = 149.072 um
   * - north
     - none
     -
     -

The west order is the texture pipeline's pin order, written in ``flow/txc_top/west_pins.txt``
from the north, each bus from bit 0, so the abutting units connect without crossing. The
floorplan places the pins from that file, and the hand-off checks the finished top against it.
``make views`` writes the pin order of each level (``txc_slice.pins``, ``txc_top.pins``), one
line per pin with its edge, layer and position along the edge. No port is on a divided clock.
Each port except the clocks and the two asynchronous resets belongs to ``core_clk`` or
``ring_clk``, as the interface tables give.

The cluster's reserved M7 tracks (next section) are given in the block's frame. With the chip's
M7 tracks on the kit's grid, at 0.016 um plus multiples of 0.064 um, a block placed R0 or MX
needs its origin x on a multiple of 0.064 um. Flipped in x (MY or R180) it needs origin x at
0.024 um modulo 0.064 um. The bump map below turns with the block.

Routing over the block
----------------------

The block leaves one M7 track in four free of all its wiring for the graphics cluster's
routes. These are the tracks with index 3 mod 4 counted from x = 0.016 um, at x = 0.208 um plus
multiples of 0.256 um, 1,156 tracks across the outline. The top abstract leaves each of them
open with the M7 spacing on both sides over the block's whole height. Nothing else
over the block is free. M1 to M6 and the other M7 tracks carry the block's own wiring, and M8
and M9 carry its power grid.

Inside the block the top may route over the slices on the slices' reserved M6 tracks and on
M7 off its own reserved tracks. A slice keeps one M6 track in three free of all its wiring,
power and clock included. These are the tracks with index 2 mod 3 counted from y = 0.016 um,
at y = 0.144 um plus multiples of 0.192 um in the slice's frame. In the top's frame they are
the M6 tracks with index 1 mod 3 over the north slices and 2 mod 3 over the south slices. The
current layout routes no top signal over a slice, as the rule report shows. The top's M7
supply straps do cross the slices and drop onto the slices' M6 supply pins.

The slice abstract blocks M1 to M6 everywhere except where the top is meant to use them.
Every reserved M6 track (462 in each slice) stays open with the M6 spacing on both sides
across the whole slice, so the top can route over the slices on those tracks and on M7, and no
slice shape lies there. The lowest, at y = 0.144 um, lies next to the pin row and keeps its
lower spacing only above the pins. Along the pin row at the spine edge, M6 opens only
above each M5 pin, as wide as a V5 pad and its spacing, so the top drops onto the pins but
can't run along the row. On M5 the pin row is open to the depth of the pins and their spacing,
except where the slice's own M5 straps cross it.

The slice abstract writes each M6 supply strap as shapes that meet end to end, each centred on
one of the strap's V5 cuts, where the slice draws its current. A drop analysis at the top takes
a hardened block's pin current at the middle of each pin shape. With one shape the full strap
long, each copy's current entered on its centre line and the top's drop was dominated by the
run along the slices' pin straps (run record *G1, G2: where the top's drop came from, and the
grid that carries it*). The metal and the slice's own sign-off are unchanged by it.

Power and bumps
---------------

The block's grid is fed from the chip's micro-bumps, and its IR figures rest on one bump map,
which the chip must provide. The drop above the bumps is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - What the chip provides
   * - Pads
     - 16 um micro-bump pads, 30 a rail, in a 6 x 5 array on a 50 um square grid
   * - VDD
     - first pad centred at (10.568, 10.890) um, then every 50 um in x and y
   * - VSS
     - the VDD grid moved by half a pitch (25 um) in x and y, first pad at (35.568, 35.890) um
   * - Placement
     - the union of the two grids centred on the die, at (148.068, 123.390) um
   * - Landing
     - each pad lands on every M9 strap of its rail that lies whole under it, along the pad's
       16 um length

The M9 straps run north to south over the whole outline. They are 2.0 um wide with 1.0 um
between them, VDD and VSS alternating every 3 um, so each rail has a strap every 6 um (VDD
centred at x = 6 um plus multiples of 6 um, VSS at 3 um plus multiples of 6 um, 49 straps
each). Every pad then covers two or three straps of its rail whole. The top abstract shows the
M9 straps as the supply pins.

The bump map script in the flow's power folder (``flow/power/bump_map.py``) computes the pad
grids from the die and writes the feeds into the top's sign-off configuration
(``signoff/txc_top.toml``), one feed per strap width along each strap that lies under a pad.
That gives 560 feeds a rail. The CI floorplan check fails if the configuration and the grid
differ.

The static drop is split as 0.8% in each slice and 2.2% in the top, 3% in all, counted from
the bumps, because the top's grid carries the current of all four slices and the two drops add.
The figures below are sign-off's at 869 ps, from the clean-checkout run M8, with power on the
sustained workload's activity at TT. The top counts each slice with the 60.90 mW of the slice's
own run. The worst drop in the slice is at its upper tag RAM, and in the top at the miss table
RAM at the east end of the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level
     - Share
     - VDD
     - VSS
     - Power on the workload
   * - ``txc_slice``
     - 0.8%
     - 0.664%
     - 0.664%
     - 60.90 mW a copy
   * - ``txc_top``
     - 2.2%
     - 1.425%
     - 1.533%
     - 280.62 mW for the block, 37.0 mW of it in the top's own logic
   * - in all
     - 3%
     - 2.089%
     - 2.197%
     -

We add the two levels with the project's IR sum script (``make check-ir-sum``). At the
measured drop per milliwatt, both levels stay within their shares up to 1.20 times the
workload's power, the slice's share binding first.

Clocks
------

``core_clk`` runs at 869 ps (943 ps at the 1.06 GHz grade) and enters on M7 at the south centre. From there the top's trunk
runs up the central channel to the spine and branches as an H-tree to the four slice clock pins
and the top's leaves, which are balanced to the slices' insertion delay. Insertion and skew at
the two timed corners are in the table below. The port budgets count from the mean arrival at
the top's own registers and RAMs, so the chip balances its tree to ``core_clk`` as to a sink with
that mean insertion (355 ps at SS and 212 ps at FF, the top's own mean in release 1.1). Each
slice's clock pin is delayed by one buffer beside it, so that the slices' registers meet the
top's mean.

.. list-table::
   :header-rows: 1
   :widths: 46 15 15 24

   * - Figure
     - SS
     - FF
     - Source
   * - ``core_clk`` insertion to the top's own registers and RAMs, least, mean and most
     - 328, 352, 374 ps
     - 190, 210, 227 ps
     - M8 flat timing
   * - ``core_clk`` insertion to each slice's registers and RAMs, least, mean and most
     - 311 to 316, 342 to 347, 353 to 358 ps
     - 183 to 187, 204 to 208, 211 to 215 ps
     - M8 flat timing
   * - ``core_clk`` mean insertion over every register and RAM clock pin of the block
     - 347 ps
     - 208 ps
     - M8 flat timing
   * - ``core_clk`` skew over every register and RAM clock pin of the block, through the
       hierarchy
     - 63 ps
     - 44 ps
     - M8 flat timing
   * - the same, the top's own pins alone and each slice alone
     - 46 ps, 42 ps
     - 37 ps, 28 ps
     - M8 flat timing
   * - ``ring_clk`` insertion, least, mean and most
     - 181, 182, 185 ps
     - 107, 109, 110 ps
     - release 1.0 (M5), not read again since
   * - ``ring_clk`` skew
     - 3 ps
     - 3 ps
     - M8 flat timing

The skew target is 100 ps through the hierarchy, and the flat timing check (``make
check-flat-timing``) times the top and the four slices together from their netlists and SPEF.
Its report gives the skew and each level's least, mean and most arrival. The earliest pin is a
tag RAM clock pin in a slice and the latest a gather register of the top. The top's tree is
balanced on wires priced as routed, the leaves on the signal layers and the trunks on M6 and M7
(run P18).

``ring_clk`` runs at 10 ns (100 MHz), asynchronous to ``core_clk``. It enters beside the core
clock and drives the ring node's 398 clock pins through a small tree of its own. All its
crossings to the core go through synchronizers or words held by a handshake, so the chip does
not balance it against ``core_clk``. In ``shift`` both clocks run at 10 ns on the same trees.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized inside the block, and
each must meet its minimum length, long enough for every clock, pipeline and handshake it must
clear. At power-up both resets are asserted together and may be released in either order. A
ring reset alone before the first core reset is also allowed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Minimum length low
     - Clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles and 4 ``ring_clk`` cycles
     - the core domain, counters included
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles and 64 ``core_clk`` cycles
     - the ring registers, shadows and the node's packets

The L2 must share ``core_rst_n`` with this block, and when the reset asserts it must drop all
requests of this block that it has taken and not yet answered. The block frees all its miss ids
at reset and allocates them again afterwards, so a beat returned for a request taken before the
reset would land in the wrong line. The block does accept, drop and count a beat whose id is not
outstanding, but an old beat whose id has already been allocated again cannot be told apart.
The 64 core cycles of the reset leave room for the L2 to clear its side.

The L2 must also keep the fill contract of *Copal-TXC interface*, section L2 requests and fills.
It sends two beats for each id, one of each beat number, and only after the request transfer.

Quads that the block has accepted when ``core_rst_n`` asserts are not answered. The texture
pipeline on the west edge is therefore reset with the block, or drops its record of those
quads. What each reset alone does, and when the ports open again, is in *Copal-TXC interface*,
section Resets.

Register ring
-------------

The ring carries valid and ready on both sides of each node. This block adds ``ring_in_ready``
(output to the previous node) and ``ring_out_ready`` (input from the next node) to the chip's
ring. A node may send only when the next node's ready is high, and this block's ready is low
while its node is in reset and for one cycle after. A neighbour without a ready port needs an
adapter that holds its packet, or a ring write sent just after a ring reset ends is lost.

``ring_node_id`` is a strap tied off in the chip netlist. It must be unique on the ring and
static while ``ring_rst_n`` is high. The node adds one ring cycle of latency, and a ring reset
discards the packets inside it.

Release 1.1
-----------

Release 1.1 adds the read-only ring register MISS_PEAK at offset 0x30 (*Copal-TXC interface*,
section Miss peak), which reads 0 in release 1.0. The driver can read it after a representative
workload with count_enable at 1 and set miss_limit from it. Nothing else at the ports changes.
It was made as an ECO on the routed top of release 1.0, so a chip floorplan built on release
1.0 takes release 1.1 without change, and it added 21 registers to the chains ``scan_out[34]``
and ``scan_out[36]``.

Release 2.0
-----------

Release 2.0 is release 1.1's function, closed at 869 ps (1.15 GHz), and the same part serves
both grades: its databases are signed off at 869 ps and at 943 ps. It replaces the 1.1 top in
the chip as it stands. The top's outline (296.136 x 246.780 um), every pin's edge, layer and
position (``doc/pins/txc_top.pins``, unchanged from release 1.1), the slices' outline and
their places in the top, the reserved tracks and the bump map are those of release 1.1. The
layout inside both levels is new, so the scan chains run through other flops in another
order and a scan pattern set of release 1.1 must be regenerated. The slice's pins also stand where release 1.1 has them
(``doc/pins/txc_slice.pins``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Budget
     - 1.06 GHz
     - 1.15 GHz
   * - ``core_clk`` period
     - 943 ps
     - 869 ps
   * - ``req_``, ``tex_`` and the other core ports, from the mean clock arrival
     - 377 ps
     - 347 ps
   * - ``l2_`` ports
     - 519 ps
     - 478 ps
   * - ``ring_`` ports and every port in ``shift``
     - 5 ns
     - 5 ns
   * - Reset pins, from the clock edge at the synchronizer
     - 943 ps
     - 869 ps

The chip's tree is balanced to the block as to a sink of 355 ps mean ``core_clk`` insertion at
SS and 212 ps at FF, the mean over the top's own registers and RAMs. Release 2.0 read 359.0 ps
and 212.9 ps over that set, and 348.0 ps and 207.5 ps over every register and RAM clock pin of
the block (run M7's databases, read again by the flat timing script of release 2.1). The hand-off
views of ``make views`` are written at the 1.15 GHz constraints. At the 1.06 GHz grade the chip uses the same views and
netlist with its own 943 ps constraints, which are ``constraints/txc_top.func.sdc`` and
``constraints/txc_top.shift.sdc``.

Release 2.1: spare cells
------------------------

Release 2.1 is release 2.0's function and floorplan with spare cells in the base layers of
both levels, so that a later change can be made in the metal layers alone. The outline, every
pin, the slices' places, the reserved tracks, the bump map and the clock balance point are
release 2.0's, so the 2.1 top replaces the 2.0 top in the chip as it stands. The layout inside
both levels is new, and a scan pattern set must be regenerated.

Each level carries groups of 13 LVT cells on a grid of at most 20 um, and every register lies
within 20 um of a group's centre. A group has 2 INVx2, 1 BUFx4, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1,
1 OAI22x1, 1 XOR2x1 and 2 SDFHx1, whose inputs all sit on the net ``spare_g<group>_tie`` from
the group's TIELOx1 (``spare_g<group>_tielo``), with every output open. The hand-off views
carry the list of each level, ``txc_slice.spares.tsv`` and ``txc_top.spares.tsv`` (group,
cell, master, place and orientation), and the groups with their reach,
``txc_slice.spare_groups.tsv`` and ``txc_top.spare_groups.tsv``.

A metal-only change uses them as follows.

- Take the group nearest the logic that changes. A gate's unused inputs stay on the tie net.
  A 2:1 select is an AOI22 or OAI22 with one inverter.
- Clear ``dont_touch`` on the group's tie net, move the used inputs from it to their new nets
  and connect the outputs. The tie net keeps whatever inputs are left.
- A spare flop's clock pin moves to the nearest leaf net of its clock, a gated leaf for a
  word that loads under an enable, as release 1.1's ECO clocked its new flops. That adds one
  sink to the leaf. Its SE goes to the ``scan_en`` tree and its SI and QN into a chain of its
  own clock, or stay tied low and off the chains, where the scan check lists it.
- Only the changed nets are routed again, and the change is signed off with ``[frozen]``
  holding ``base_layers``, ``pins``, ``pin_order`` and ``outline`` from release 2.1.
- The change lists the spares that it used, one row for each connected pin (group, cell,
  master, pin and net). The project's checks read that list, and the level's hand-off spare
  list then marks each cell ``used`` or ``free`` in a last column, ``used``.

A metal-only change cannot resize, swap Vt or add a buffer, and one LVT spare stage with its
detour to a group costs about 40 to 50 ps at SS. The group list therefore gives, for each
group, the worst setup slack at 869 ps (SS) among the registers within 20 um of it, and a
change is planned only where that slack covers about 50 ps for each added spare stage.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Groups
     - Cells
     - Worst slack
     - Under 50 ps
     - 50 to 100 ps
     - Over 100 ps
   * - ``txc_slice`` (each copy)
     - 31
     - 403
     - +59.4 ps
     - 0
     - 16
     - 15
   * - ``txc_top``
     - 45
     - 585
     - +23.6 ps
     - 22
     - 23
     - 0

The figures are run M8's. Every slice group reaches one spare stage. At the top, 22 groups
take no added stage: those at the spine's east end from x = 207 um (the miss table and the L2
ports), those at its west end and around x = 50 to 70 um (the gather and its order pointers)
and two at the middle (x = 148 um). A change there needs a new base.

Release 2.2: counter freeze
---------------------------

Release 2.2 adds CTRL[9] ``freeze`` (*Copal-TXC interface*, section Counter freeze) in the
metal layers alone. The slice is release 2.1's, and the top's cells, places, fill, pins, pin
order, outline, M8 and M9 are release 2.1's, so the 2.2 top replaces the 2.1 top with no change
to the chip's floorplan, bumps or power grid. Only the top's GDS and netlist change, in 26 nets
on M1 to M7 near the ring node, and the top's hand-off views are written again.

The change uses nine cells of spare group 26 (x = 227.1 um, y = 123.3 um), next to the ring
node. Its ``flop0`` is the freeze register, on the ``ring_clk`` leaf ``clknet_leaf_6_ring_clk``,
and joins the ring's chain (``scan_in[36]`` to ``scan_out[36]``) as its last flop, so that chain
is one flop longer and a scan pattern set for it must be regenerated. The group's ``flop1``,
``buf0`` and ``nand1`` stay free and tied, and every other group is whole. The views carry
``txc_top.spares_used.tsv``, the ECO's list of used spares (one row for each connected pin), and
``txc_top.spares.tsv`` marks those nine cells ``used``.

Every path that the change touches is in the ``ring_clk`` domain or starts at a ring port, so
the port budgets, the core timing and the clock balance point are release 2.1's. The freeze
register takes ``ring_in_data[9]``, whose minimum input delay is 0, and meets hold at FF with
the margin that the table of the ECO's record gives.

Release 2.3: invalidate done
----------------------------

Release 2.3 is release 2.2 with the ring node's repaired done rule (*Copal-TXC plan*, section
Ring node and handshakes), made in the metal layers alone on release 2.2's top. The ring
registers, the ports and the timing at the ports are unchanged. The slice and the top's cells, places, fill, pins,
pin order, outline, M8 and M9 are still release 2.1's, so the 2.3 top replaces the 2.2 top as
that one replaced 2.1's. Only the top's GDS and netlist change, in 37 nets on M1 to M7 near the
ring node, and the top's hand-off views are written again.

The change uses 12 more spare cells: ``flop1``, ``buf0`` and ``nand1`` of group 26, ``inv0``,
``inv1``, ``aoi0``, ``nand0``, ``nor0`` and ``nor1`` of group 41 (x = 227.2 um, y = 139.1 um), and
``aoi0``, ``nor0`` and ``nor1`` of group 11 (x = 227.2 um, y = 106.7 um). The new flop is on the
``ring_clk`` leaf ``clknet_leaf_6_ring_clk`` and joins the ring's chain behind the freeze flop,
so that chain is one more flop longer and a scan pattern set for it must be regenerated. Group
26 has no free cell left, and groups 41 and 11 keep the rest of their cells free and tied.
The views' ``txc_top.spares_used.tsv`` lists the cells of both ECOs.

Every path that the change makes or rewires is in the ``ring_clk`` domain or starts at a ring
port, but for the word's invalidate bit, which crosses into the core under the bound of one core
period with 524.5 ps of slack at 869 ps. The four held core nets that it routed again over used
spares' pins keep at least 187.2 ps of setup and 21.3 ps of hold slack at 869 ps (the ECO's
record gives each net at both grades).

Port budgets and timing views
-----------------------------

The block was closed against these port budgets, each counted from the mean clock arrival at
the block's registers. The chip must meet the rest of each period outside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Mode
   * - ``req_``, ``tex_``
     - 377 ps
     - ``func``, input and output delay on ``core_clk``
   * - ``l2_req_``, ``l2_fill_``
     - 519 ps
     - ``func``, on ``core_clk``
   * - ``ring_``, ``ring_node_id``, ring scan chain (``scan_in[36]``, ``scan_out[36]``)
     - 5 ns
     - ``func``, on ``ring_clk``
   * - core scan chains (bits 0 to 35), ``scan_en``, ``test_mode``
     - 377 ps
     - ``func``, on ``core_clk``
   * - every port
     - 5 ns
     - ``shift``, both clocks at 10 ns

``make views`` collects and builds each view from the routed databases into
``build/views/LEVEL/``. It never reruns the flow, and stops if a routed database no longer
matches its inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Levels
     - Use
   * - GDS
     - slice, top with the slices merged
     - merged into the chip layout at tape-out
   * - LEF abstract
     - slice, top
     - placement and routing of the next level up. The slice abstract leaves its reserved M6
       tracks open so the top routes over the slices on them. The top abstract leaves its
       reserved M7 tracks open for the cluster and shows its M9 straps as supply pins.
   * - Liberty
     - slice, top, one file per corner (SS, TT, FF)
     - timing of the block as a cell at the next level up, setup at SS and hold at FF
   * - Netlist
     - slice, top
     - chip netlist, equivalence and gate-level simulation
   * - SPEF
     - slice, top, one file, since the kit has one set of extraction rules for every corner
     - flat timing across the hierarchy, with each slice's SPEF read under its instance path
   * - SDC
     - slice, top, one file per mode (``func``, ``shift``) and timed corner (SS, FF), for
       example ``txc_top.func_slow.sdc``
     - the clocks, derates, case analysis, port budgets and exceptions that the Liberty views
       were built against
   * - Spare list
     - slice, top (``.spares.tsv``, ``.spare_groups.tsv``)
     - the spare cells for a metal-only change and each group's reach (section Release 2.1)

The handed-off SDCs are written by the timer from the project's constraints, so they hold plain
commands only. Each port budget is referred by ``-reference_pin`` to the register clock pin
nearest the mean arrival at that file's corner, which the project's constraints compute
through the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``). A file for both
corners would need one register near the mean at both, and on the release 2.1 top the nearest
such register is 1.6 ps off at SS, so each corner has its own file from release 2.1 on. The
chip times SS with the ``_slow`` files and FF with the ``_fast`` files. ``make views`` writes
each file with its corner alone, then reads it back alone on the handed-off netlist and SPEF
and requires every endpoint to time as under the project's constraints, within 1 ps. The chip
needs nothing outside the hand-off to read them.

The Liberty views are built from the same constraints as sign-off and come from routed and
extracted databases. The timing views of ``txc_top`` hold only the ports' arcs. The register
ring and the core cross inside the top, and the top's own sign-off times those crossings with
a bound of one core period (869 ps, or 943 ps at the 1.06 GHz grade,
``set_max_delay -ignore_clock_latency``) and no hold check.
No port arc of the views runs between ``core_clk`` and ``ring_clk``, so the views are the same
with or without these exceptions, and the writer's warning that it leaves them out changes
nothing at the ports. Logic outside the block that drives a ring port from ``core_clk``, or a
core port from ``ring_clk``, needs the same pair at the chip, ``set_max_delay
-ignore_clock_latency`` of one core period with ``set_false_path -hold``, from each clock to the other.

The constraints bound ``core_rst_n`` and ``ring_rst_n`` by ``set_max_delay`` (one core period and
10 ns) with no hold check, counted to the clock edge at each synchronizer, latency included.
The views give each pin a recovery arc to its clock that carries the same bound, so the chip
sets the same pair on the pins. The bound first ignored the clock latency, which no timing view
can carry, and the views then read the pins 263 ps and 122 ps optimistic at SS (layout P14).

The views' clock-to-output arcs are written without the 5% derates and their checks with them,
so the chip's ``set_timing_derate -cell_delay`` must reach the view instances, as a global
derate does. The top's views hold ``scan_en`` at 0, as functional mode does, and carry no arc
on it or on ``test_mode``. The slice's views are written with ``scan_en`` free, since the top
times its ``scan_en`` tree into the slices with them. The views time a gate's inputs that carry
one signal one by one, as sign-off's timer does. Timed as switching together, an AO32x1 with
two inputs on one ring input read 16 ps faster on the early side (M4).

The top's views agree with flat timing within 1.4 ps at every port (4,904 figures at each
corner, the reset pins included), and the slice's views within 0.5 ps (run M5).
The chip's sign-off can time across the block flat from the netlists and SPEF where it needs
paths inside the slices, which no view of the top carries.

Estimates
---------

The kit's SRAM views are typical only. The constraints therefore derate every SRAM's delays by
10% each way, as sign-off requires, and whatever rests on these views is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - How it rests on the SRAM views
   * - setup and hold of every path that starts or ends at one of the 30 SRAMs, at both levels
       and flat
     - the typical delays and checks with the 10% derate in place of SS and FF
   * - the RAM access budget (240 ps clock to output, 55 ps setup)
     - 218 ps and 50 ps of the typical view plus 10%
   * - the workload's power
     - the SRAMs' power is what their typical views state, 50.03 of the 56.04 mW of each slice,
       and the two top RAMs likewise
   * - the static IR drop at both levels
     - computed from that power

Open items
----------

Release 2.1 comes from run M8, ``make signoff`` from a clean checkout of commit 371efa1, which
built both levels at 869 ps with the spare cells and signed the same databases off at both
grades, with every script of the project's own run at 869 ps (``runs/m8_make_signoff.rst``).
Releases 1.0, 1.1 and 2.0 came from runs M5, M6 and M7. The items below are what we know to be
weak or narrower than it looks.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Item
     - Figure
     - Run
   * - Margins
     - setup at the top is +26.6 ps at 869 ps (+61.2 ps at 943 ps), flat timing +24 ps;
       hold is +9.0 ps in the slice and +10.1 ps at the top at FF, +9 ps flat
     - M8
   * - Spares' reach at the top
     - 22 of the 45 groups have less than 50 ps of setup slack within their 20 um and take no
       added stage (section Release 2.1)
     - M8
   * - Slices' clock pins
     - set from two estimates whose errors of 13 and 14 ps cancel on this layout; flat
       timing reads the slices' registers within 10 ps of the top's mean
     - M8
   * - Equivalence in CI
     - proves the placed slice with its registers free rather than paired one to one, and
       refuses registers that nothing reads but the spares. Sign-off's equiv and rtl checks
       pair them and pass at both levels.
     - CI

Some checks cover less than their names suggest. Sign-off's DRC ran on 150 of the top's 750
windows, and its LVS traces the GDS's metal and vias to the cells' pins, since the kit has no
LVS deck, and does not look inside the slices.
