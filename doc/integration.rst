Integration notes
=================

Copal-TXC is delivered as one hard block, ``txc_top``, which contains four copies of the
hardened slice. Each of the GPU's 128 texture processors places one copy. The block abuts the
texture pipeline on its west edge, faces the L2 across the cluster on its east edge and joins
the register ring on its south edge. Its ports, registers and timing rules are in
*Copal-TXC interface*, and its floorplan, clocks and power grid in *Copal-TXC plan*. These notes
list what the chip must provide and how the hand-off views are meant to be used.

Resets
------

The L2 must share ``core_rst_n`` with this block, and when the reset asserts it must drop all
requests of this block that it has taken and not yet answered. The block frees all its miss ids
at reset and allocates them again afterwards, so a beat returned for a request taken before the
reset would land in the wrong line. The block does accept, drop and count a beat whose id is not
outstanding, but an old beat whose id has already been allocated again cannot be told apart.

The L2 must also keep the fill contract of *Copal-TXC interface*, section L2 requests and fills.
It sends two beats for each id, one of each beat number, and only after the request transfer.

Quads that the block has accepted when ``core_rst_n`` asserts are not answered. The texture
pipeline on the west edge is therefore reset with the block, or drops its record of those
quads. Both reset pins are asynchronous and active low and must meet the minimum lengths in
*Copal-TXC interface*, section Resets. At power-up both are asserted together.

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

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Edge
     - Interfaces
     - Order
   * - west
     - ``req_``, ``tex_``
     - the texture pipeline's pin order, around the spine
   * - east
     - ``l2_req_``, ``l2_fill_``
     - grouped by interface, facing the L2 route across the cluster
   * - south
     - ``ring_``, clocks, resets, ``scan_en``, ``test_mode``, scan chains
     - around the centre, with ``core_clk`` and ``ring_clk`` at the centre

The west order is the texture pipeline's pin order, written in ``flow/txc_top/west_pins.txt``
from the north, each bus from bit 0, so the abutting units connect without crossing. The
floorplan places the pins from that file, and the hand-off checks the finished top against it.
``make views`` writes the pin order of each level (``txc_slice.pins``, ``txc_top.pins``), one
line per pin with its edge, layer and position along the edge. No port is on a
divided clock. Each port except the clocks and the two asynchronous resets belongs to
``core_clk`` or ``ring_clk``, as the interface tables give.

Power and bumps
---------------

The top's grid is fed from the chip's micro-bumps, and its IR budget rests on one assumption
about them. Each rail's pads are 16 um micro-bump pads on a 50 um grid, the two rails offset by
25 um in x and y, with a feed at every M9 strap point under a pad. The chip must place its
bumps and their connection to the block's M9 straps to match. The block's static drop budget
is 0.8% in each slice and 2.2% in the top, 3% in all, counted from the bumps. The drop above
the bumps is the chip's. M8 and M9 carry power over the whole block.

Routing over the block
----------------------

The block routes signals on M1 to M7 and leaves one M7 track in four (index 3 mod 4, counted
from x = 0.016 um in the block's frame) free of all wiring for the graphics cluster's routes.
The top abstract shows those tracks open. M8 and M9 over the block carry its power grid.

Hand-off views
--------------

``make views`` collects and builds each view from the routed databases into
``build/views/LEVEL/``. It never reruns the flow, and stops if a routed database no longer
matches its inputs. The SDCs source the sign-off command's helper (``/opt/signoff/sdc.tcl``)
for the port budgets at the mean clock arrival, so the integrator needs that file or the
arrival it computes.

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
     - top, one file per mode (``func``, ``shift``)
     - the clocks and port budgets that the Liberty views were built against

The Liberty views are built from the same SDC as sign-off and come from routed and extracted
databases. Figures that rest on the kit's typical-only SRAM views carry a 10% derate and are
estimates. The chip's sign-off should time across the block flat from the netlists and SPEF,
because the Liberty view of the top leaves out paths inside the slices.
