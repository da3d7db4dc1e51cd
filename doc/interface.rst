Copal-TXC interface
===================

The texel cache takes quads of up to four line requests from the texture address unit and
returns the selected texels of each quad to the filter unit, in the order the quads were
accepted. Misses go to the L2 as line requests with a 6-bit id, and the L2 returns each line as
two 256-bit beats. Configuration and event counters sit on the chip's register ring, which runs
on a clock of its own. This document gives what is seen at the ports and registers, fully enough to
verify from. The structure behind it is in *Copal-TXC plan*.

Clocks and modes
----------------

``core_clk`` runs at 943 ps in ``func`` and at 10 ns in ``shift``. ``ring_clk`` runs at 10 ns
in both modes and is asynchronous to ``core_clk``. In ``func`` both ``scan_en`` and
``test_mode`` are 0, in ``shift`` both are 1. Everything below describes ``func``.

Top ports
---------

Quad requests, west edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a quad is offered
   * - ``req_ready``
     - out
     - 1
     - the block takes a quad at this edge, registered
   * - ``req_en``
     - in
     - 4
     - bit r is set when request r is present
   * - ``req_line``
     - in
     - 120
     - bits [30r+29:30r] are the line address of request r
   * - ``req_sel``
     - in
     - 64
     - bits [16r+4s+3:16r+4s] are texel select s (0 to 3) of request r
   * - ``req_sel_en``
     - in
     - 16
     - bit 4r+s enables texel select s of request r

Texels, west edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``tex_valid``
     - out
     - 1
     - the texels of one quad are offered, registered
   * - ``tex_ready``
     - in
     - 1
     - the filter unit takes them at this edge
   * - ``tex_data``
     - out
     - 512
     - 16 lanes of 32 bits, lane 4r+s at bits [32(4r+s)+31:32(4r+s)]
   * - ``tex_en``
     - out
     - 16
     - bit 4r+s is set when lane 4r+s carries a texel

L2 miss requests, east edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a line request is offered, registered
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 takes it at this edge
   * - ``l2_req_line``
     - out
     - 30
     - line address
   * - ``l2_req_id``
     - out
     - 6
     - id under which the L2 returns the line

L2 fill beats, east edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``l2_fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - the block takes it at this edge, registered
   * - ``l2_fill_id``
     - in
     - 6
     - id of the line request that the beat answers
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for texels 0 to 7 of the line, 1 for texels 8 to 15
   * - ``l2_fill_data``
     - in
     - 256
     - eight texels, texel t at bits [32(t mod 8)+31:32(t mod 8)]

Register ring, south edge, ``ring_clk``:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a packet is offered by the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - this node takes it at this edge, registered
   * - ``ring_in_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``ring_in_ack``
     - in
     - 1
     - set by the node that executed the packet
   * - ``ring_in_addr``
     - in
     - 16
     - [15:8] node id, [7:0] register offset
   * - ``ring_in_data``
     - in
     - 32
     - write data, or read data once executed
   * - ``ring_out_valid``
     - out
     - 1
     - a packet is offered to the next node, registered
   * - ``ring_out_ready``
     - in
     - 1
     - the next node takes it at this edge
   * - ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 16, 32
     - the packet, as for ``ring_in_``
   * - ``ring_node_id``
     - in
     - 8
     - strap, static while ``ring_rst_n`` is high

Clocks, resets and test, south edge:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, shared with the L2
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static per mode
     - test mode, read by no logic of the block (the clock gates open on ``scan_en``)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - ``core_clk``, bit 36 ``ring_clk``
     - bits [8k+7:8k] are the chains of slice k (0 to 3), bits 32 to 35 the top's core chains,
       bit 36 the ring chain

Transfer rules
--------------

- A transfer on ``req_``, ``tex_``, ``l2_req_`` and ``l2_fill_`` happens at a ``core_clk`` edge
  at which valid and ready are both high. A packet moves on the ring at a ``ring_clk`` edge at
  which valid and ready are both high.
- All outputs of the block are driven from a register, possibly ANDed with the port-enable
  flop or the ring's reset flop, so outputs change only at their clock's edges. No path runs
  from a top input to a top output within one cycle.
- The block's ready outputs do not depend on the valid input of the same cycle.
- The block holds ``tex_valid``, ``l2_req_valid`` and ``ring_out_valid`` high, with their
  payload unchanged, until the transfer. The only exception is a reset, under which the valid
  falls without a transfer (see Resets).
- The block takes whatever is on an input port at the transfer edge and does not rely on the
  sender holding valid. The senders in this system hold valid and payload until the transfer.

Texel and lane mapping
----------------------

A line address is 30 bits, bits [35:6] of the byte address. Bits [1:0] select the slice,
bits [6:2] the set and bits [29:7] are the 23-bit tag. A line holds a 4x4 tile of 32-bit texels.
Texel t (0 to 15) is the texel at x = t[1:0] and y = t[3:2] of the tile. A texel select is the
4-bit t.

- A quad whose ``req_en`` is 0 is accepted and produces nothing.
- Each other quad produces one ``tex_`` transfer, in the order in which the quads were
  accepted.
- Lane 4r+s of that transfer carries texel ``req_sel[16r+4s+3:16r+4s]`` of line
  ``req_line[30r+29:30r]``, and ``tex_en[4r+s]`` = ``req_en[r]`` and ``req_sel_en[4r+s]``.
- A lane whose enable is 0 carries 0.
- An enabled request whose four select enables are 0 still looks up its line, reserves a line
  on a miss and waits for its fill, and its lanes carry 0.
- The block does not write texels. A texel is the value that the L2 returned for its line in the
  fill that the request was served from. Each line is fetched again after an invalidate.

Fill beat 0 carries texels 0 to 7 of the line and beat 1 texels 8 to 15. Texel t lies at bits
[32(t mod 8)+31:32(t mod 8)] of its beat.

L2 requests and fills
---------------------

- Each miss sends one ``l2_req_`` transfer with the full line address and the lowest free id.
- Whether a beat's id is outstanding is decided when the fill router reads the miss table, at
  the edge after the one that takes the beat, or later while the router's lookup stage is
  held. It sees every allocation made before that edge, and a second beat frees its id at
  that edge. A beat taken after the second beat of its id and before the id is reused is
  dropped, and one on an id allocated by then counts as a beat of the new miss.
- At most ``miss_limit`` ids (CTRL) are outstanding, and no two outstanding ids carry the same
  line.
- The L2 returns exactly two beats for each id it has taken, one with ``l2_fill_beat`` = 0 and
  one with 1, in either order, possibly interleaved with beats of other ids, and only after the
  ``l2_req_`` transfer of that id.
- A beat whose id is outstanding is written into the line reserved for that id. A beat whose
  id is not outstanding is accepted, dropped and counted in DROPPED_BEATS, and no line changes.
- ``l2_fill_ready`` may be low for any number of cycles while a slice has no room for a beat.
  Beats are taken in order.
- The L2 shares ``core_rst_n`` with this block and drops all requests of this block that are
  outstanding when the reset asserts.

Slice ports
-----------

The slice ports are internal to the top. The testbench checks them where each slice stands.
All are on the slice's spine edge, clocked by ``core_clk`` and registered next to their pins,
except the clock, the reset and the test ports. ``core_rst_n`` of the slice is a synchronous
reset from the top's reset pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Name
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, registered once inside, held low for at least 64 cycles
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top, not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's 8 chains
   * - ``req_valid``
     - in
     - 1
     - one request
   * - ``req_set``, ``req_tag``
     - in
     - 5, 23
     - set and tag of the request's line
   * - ``req_sel``, ``req_sel_en``
     - in
     - 16, 4
     - four texel selects, select s at bits [4s+3:4s], and their enables
   * - ``req_credit``
     - out
     - 1
     - one request left the request buffer
   * - ``tex_valid``
     - out
     - 1
     - the texels of one request
   * - ``tex_data``, ``tex_en``
     - out
     - 128, 4
     - lane s at bits [32s+31:32s] is texel ``req_sel[4s+3:4s]``, ``tex_en[s]`` =
       ``req_sel_en[s]``, disabled lanes 0
   * - ``tex_credit``
     - in
     - 1
     - one gather entry was freed
   * - ``miss_valid``
     - out
     - 1
     - one miss
   * - ``miss_set``, ``miss_tag``, ``miss_way``
     - out
     - 5, 23, 2
     - the missing line and the reserved way
   * - ``miss_credit``
     - in
     - 1
     - one miss queue entry was freed
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for this slice
   * - ``fill_set``, ``fill_way``, ``fill_beat``
     - in
     - 5, 2, 1
     - the line and the beat number
   * - ``fill_last``
     - in
     - 1
     - the second beat of the line to arrive
   * - ``fill_data``
     - in
     - 256
     - the beat, mapped as on ``l2_fill_data``
   * - ``fill_credit``
     - out
     - 1
     - one beat left staging
   * - ``evt_hit``, ``evt_miss``
     - out
     - 1, 1
     - one request hit, one request missed
   * - ``evt_stall``
     - out
     - 1
     - the tag stage held a request in this cycle
   * - ``evt_conflict``
     - out
     - 1
     - the read head spent a second bank cycle on a request
   * - ``cfg_invalidate``
     - in
     - 1
     - clear valid and filled of all lines
   * - ``cfg_idle``
     - out
     - 1
     - registered, low in reset, high when the request port register, the request buffer, the
       tag stages, the deferred FIFO, the read head, the output register, the fill port register
       and staging are empty and all pending counts are zero

Slice rules:

- Credits are one-cycle pulses, at most one a cycle. Each sender's count starts at 0. After
  its reset the slice sends 6 ``req_credit`` pulses and ``FILL_DEPTH`` ``fill_credit`` pulses,
  and the top sends 8 ``tex_credit`` and 4 ``miss_credit`` pulses, one per cycle, and then one
  pulse for each entry freed. Pulses that fall due together follow one a cycle. A sender
  sends only with a credit in its count or a pulse in its registered credit input, and may
  spend that pulse in the cycle it stands there.
- The slice answers its requests in the order it received them, one ``tex_`` entry each.
- Each miss sends one ``miss_`` entry and is counted by one ``evt_miss``. Each hit is counted by
  one ``evt_hit``. Events are registered one-cycle pulses, at most one of each per cycle.
- ``fill_last`` is set on the second beat of a line to reach the top, whichever its number.
- ``cfg_invalidate`` is a one-cycle pulse that the top sends at the end of the drain in
  *Copal-TXC plan*, section Invalidate, only after every slice's ``cfg_idle`` has been high for
  4 cycles, and the next ``req_valid`` follows at least 5 cycles after the pulse.
- Payload outputs (``tex_data``, ``miss_set``, ``miss_tag``, ``miss_way``) have no reset and are
  unknown after a reset until their first load.
- A hit that meets no stall, conflict or fill write shows ``tex_valid`` 6 cycles after the cycle
  in which its ``req_valid`` was high. A request waiting at the head on its line shows
  ``tex_valid`` 5 cycles after the cycle in which the last beat's ``fill_valid`` was high.

Ring packets
------------

A packet is {write, ack, addr[15:0], data[31:0]}. The node puts each packet it takes on
``ring_out_``, in the order taken, at the earliest from the cycle after the edge that takes it. The node holds
up to two packets.

- A packet with ``addr[15:8]`` equal to ``ring_node_id`` is executed at the edge that takes it,
  whatever its ack bit. A write updates the register at ``addr[7:0]`` and leaves with its data
  unchanged. A read leaves with the data replaced by the register's value before that edge. Both
  leave with ack set to 1.
- Other packets leave unchanged.
- Offsets that the table below does not list, unaligned ones included, read 0, ignore writes
  and are still acknowledged. Bits that a register does not list read 0 and ignore writes.

Ring registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5458_43nn
     - [31:8] constant 0x545843, [7:0] ``ring_node_id``
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0140
     - [6:0] miss_limit, the misses allowed to be outstanding, 0 or more than 64 act as 64.
       [8] count_enable. [9] freeze, which holds the counter and peak shadows (section Counter
       freeze). Present from release 2.2. Up to release 2.1 bit 9 reads 0 and ignores writes.
   * - 0x08
     - CMD
     - RW
     - 0x0000_0000
     - [0] invalidate. Writing 1 requests an invalidate, writing 0 has no effect on the bit.
       Reads 1 from a write of 1 until the invalidate is done.
   * - 0x0C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] invalidate_done, set when an invalidate is done, cleared by any write to CMD.
       [1] core_ready, the port enable as last copied. [2] config_current, set when the core
       holds the values that CTRL and CMD hold now.
   * - 0x10
     - REQUESTS
     - RO
     - 0
     - enabled requests of accepted quads, counted when the quad moves from the crossbar's
       input stage into the slice queues
   * - 0x14
     - HITS
     - RO
     - 0
     - requests that found their line valid at tag check, reservations included
   * - 0x18
     - MISSES
     - RO
     - 0
     - requests that reserved a line
   * - 0x1C
     - FILL_BEATS
     - RO
     - 0
     - beats accepted for outstanding ids
   * - 0x20
     - DROPPED_BEATS
     - RO
     - 0
     - beats accepted for ids that were not outstanding
   * - 0x24
     - TAG_STALLS
     - RO
     - 0
     - slice cycles in which a tag stage held a request
   * - 0x28
     - BANK_CONFLICTS
     - RO
     - 0
     - slice cycles that a read head spent on a second bank cycle
   * - 0x2C
     - TEX_TRANSFERS
     - RO
     - 0
     - ``tex_`` transfers
   * - 0x30
     - MISS_PEAK
     - RO
     - 0
     - [6:0] the most misses outstanding at the end of a core cycle with count_enable at 1,
       since the last core reset. Present from release 1.1; in release 1.0 the offset reads 0.

``nn`` in the ID reset value is ``ring_node_id``. The counters at 0x10 to 0x2C are 32 bits, wrap,
live in the core domain, are cleared by a core reset and count only while count_enable is 1.
Reads return ring-side shadows, which a ring reset clears. A request counts one bank conflict
when two of its enabled selects t and u lie in one bank at different rows, that is t[2] = u[2],
t[0] = u[0] and t[3] differs. After the block has gone idle with
count_enable at 1 since the last core reset, REQUESTS equals HITS plus MISSES and FILL_BEATS
equals twice MISSES.

Miss peak
---------

MISS_PEAK lets the driver choose miss_limit from a real workload. A miss is outstanding from
the cycle in which the miss table gives it an id until the fill router frees its id (section L2
requests and fills). In every core cycle in which the core holds count_enable at 1, the peak
takes the number outstanding at the end of that cycle if it is larger. A core reset clears the
peak, and it lives in the core domain like the counters, so a read returns the ring-side shadow
under the counters' rules below.

- The peak never exceeds 64, nor the largest miss_limit under which a miss has been allocated
  since the last core reset.
- A lower miss_limit stops allocation but leaves the misses already outstanding. A write that
  sets count_enable to 1 together with a miss_limit below the outstanding count therefore
  records that count, and the peak then reads above the limit in force.
- With count_enable at 0 the peak keeps its value.
- On the sustained workload the reference model gives a peak of 38 (see the workload notes,
  section Buffer depths), and the block must read the same after the run.

Configuration and snapshot handshakes
-------------------------------------

CTRL and the invalidate request reach the core by a four-phase handshake. The ring node starts a
transfer after a write to CTRL or CMD, after a ring reset and when the core asks for a reload
after a core reset. Requests that arrive during a transfer are merged into one transfer that
follows it. Counters, core_ready and the invalidate done flag reach the ring node by a second
four-phase handshake, which the node repeats as soon as the previous one has finished. A reset
of either domain during a transfer leaves the other side with the whole old word or none of it.

While the core is out of reset, these bounds hold:

- The core uses a written CTRL or CMD value from at most 8 ring cycles after the edge that
  takes the write, or 9 when another transfer is in flight at that edge, because the write then
  waits for that transfer to finish. A transfer is in flight from the edge that loads it until
  the node sees its acknowledge low again. STATUS.config_current reads 0 from the write's edge
  until the core holds the value.
- The node clears CMD.invalidate itself at the edge that sets invalidate_done, and that change
  reaches the core by a transfer of its own, which follows any transfer in flight at that edge.
  STATUS.config_current therefore also reads 0 from that edge, with no write from the ring. A
  CMD write of 1 taken after that edge and before that transfer has started waits for it
  (section Invalidate) and reaches the core within 15 ring cycles.
- Counted in ring edges, a read taken at the first edge after the write (or after the edge
  that sets invalidate_done) reads 0. A read taken at the 11th edge or later reads 1, or from
  the 12th when another transfer was in flight at the write or at the edge that set
  invalidate_done, and from the 18th after a CMD write of 1 that waits as above. How long a
  transfer takes within that window is free.
- While ``core_rst_n`` is low, and for 12 ring cycles after it rises, config_current may read
  either value. A write whose 8 ring cycles have not passed when ``core_rst_n`` falls, or that
  is taken while it is low, can reach the core after the ports open, within 9 ring cycles after
  ``core_rst_n`` rises.
- A read of a counter, of MISS_PEAK, of core_ready or of invalidate_done returns a value that
  the core held at most 10 ring cycles before the edge that takes the read. The counters,
  core_ready, invalidate_done and, from release 1.1, MISS_PEAK travel in one snapshot word.
  After a core reset the bound counts from the ring edge that sees ``core_rst_n`` high again.

When synchronizer flops settle late, a write with a transfer in flight is used within 11 ring
cycles, a CMD write of 1 that waits within 19, and a write around a core reset within 11 after
``core_rst_n`` rises. config_current then reads 1 from the 15th edge where the list gives the
12th and from the 23rd where it gives the 18th, and may read either value for 15 ring cycles
after ``core_rst_n`` rises. A read returns a value that the core held at most 13 ring cycles
before the edge that takes it. The other bounds hold as stated.

Which quads see a new CTRL value, and which events are counted around a change of count_enable,
is free within these bounds. During a core reset the shadows keep their last values and the
transfers wait.

Counter freeze
--------------

A read returns one shadow, and a snapshot can replace the shadows between two reads, so REQUESTS,
HITS and MISSES read in turn can come from different core cycles. CTRL.freeze holds the shadows of
the counters at 0x10 to 0x2C and of MISS_PEAK while the driver reads them, and the core keeps
counting meanwhile.

- A write that sets freeze takes effect at the ring edge that takes the write. The shadows then
  keep the values that they hold after that edge, which are those of the last snapshot that landed
  at or before it. A snapshot that lands at that very edge is held. While the core is out of
  reset, the held values are therefore all from one core cycle, at most 10 ring cycles before
  that edge, or 13 when synchronizer flops settle late. A write that sets freeze at the 1st to
  10th ring edge after the write that cleared it, or to the 13th when synchronizer flops settle
  late, can hold the values of the earlier freeze.
- While freeze is 1, snapshots go on landing. STATUS.core_ready and STATUS.invalidate_done keep
  following the core, so an invalidate started or finished under freeze completes as it would
  without it. The counters in the core keep counting under count_enable.
- A write that clears freeze lets the shadows follow the core again. A read taken at the 11th ring
  edge after that write or later, or the 14th when synchronizer flops settle late, is held to
  the bound of section Configuration and snapshot handshakes. A read taken at an earlier edge
  may return the held value or a newer one.
- Freeze never reaches the core. A write to CTRL starts a configuration transfer as before, also
  when it changes freeze alone, and STATUS.config_current keeps its meaning for the fields that
  the core holds.
- A ring reset clears freeze with the shadows. A core reset leaves freeze and the held shadows as
  they are, and once freeze is cleared the shadows take the core's counts since that reset.

The held values follow the exceptions of a read:

- After a ring reset the shadows read 0 until the first snapshot lands. That snapshot lands two
  ring edges after the first edge that can take a packet at the earliest, so a freeze written in
  the first cycle that can take a packet holds zeros.
- During a core reset the snapshots wait and the shadows keep their last values. A freeze set
  then holds the values from before the reset, and a freeze cleared then leaves the shadows at
  those values until the snapshots resume. A snapshot of the core after its reset needs both
  crossings, so a freeze written at the first ring edge that sees ``core_rst_n`` high also holds
  the values from before the reset.

The driver uses the bit as follows:

#. Once after reset, it writes CTRL with bit 9 set and miss_limit and count_enable unchanged,
   reads CTRL back and writes it again with bit 9 clear. Bit 9 reads back 1 from release 2.2 on.
#. It sets freeze once STATUS.core_ready reads 1, which needs a snapshot since the last ring reset
   with the core out of reset, so the held values are not the zeros of a ring reset.
#. It reads the counters and MISS_PEAK it needs, and then clears freeze with the other fields
   unchanged.

The cycle-level reference model counts in the core and has no ring registers or shadows, so
freeze does not enter it. The protocol models (*Protocol models*) stay as they are, because
freeze gates only the ring node's shadow loads and neither handshake.

Invalidate
----------

#. Software writes 1 to CMD.invalidate. CMD.invalidate reads 1.
#. Once the core holds the request, ``req_ready`` is low from its next edge on. Quads accepted
   before that are served, with the line contents from before the invalidate or their fills.
#. When all accepted quads have left on ``tex_``, no miss is outstanding and the fill router
   has been empty for 4 cycles, all lines become invalid in one cycle and ``req_ready`` may
   rise again. Beats for ids that are not outstanding therefore hold it off while they keep
   arriving.
#. CMD.invalidate reads 0 and STATUS.invalidate_done reads 1.

A request of a quad accepted after the invalidate misses unless an earlier request after the
invalidate has fetched its line. The drain needs ``tex_ready`` from the filter unit and beats
from the L2, so its length is not bounded by the block. A write of 1 while CMD.invalidate reads 1
has no further effect. A write of 1 at the edge that sets invalidate_done counts as one of
these. It clears invalidate_done, which is set again later without a second invalidate. A write
of 1 after done, before the node has cleared the request in the core, is held and starts the
next invalidate once that is done, and CMD.invalidate reads 1 from the write.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Minimum length low
     - 64 ``core_clk`` cycles and 4 ``ring_clk`` cycles
     - 8 ``ring_clk`` cycles and 64 ``core_clk`` cycles
   * - Cleared
     - tags, line state, queues, FIFOs, staging, gather, miss table, counters, the miss
       peak, the core's copy of CTRL and the invalidate state
     - ring registers, shadows, the node's packets, the ring side of the handshakes
   * - Kept
     - ring registers and shadows
     - everything in the core domain, counters included
   * - Afterwards
     - the core reloads CTRL and the invalidate request from the ring registers
     - the core takes the defaults by a configuration transfer without stopping traffic

Core ports. Let E1 be the first ``core_clk`` edge after ``core_rst_n`` falls, and F1 the first
that samples it high again.

- ``req_ready``, ``tex_valid``, ``l2_req_valid`` and ``l2_fill_ready`` fall after E3, or after
  E4 when the first flop after the synchronizer settles late. Transfers on ``req_``, ``tex_``,
  ``l2_req_`` and ``l2_fill_`` may complete up to E4, and from E5 until the ports open again
  none completes. ``tex_valid`` and ``l2_req_valid`` fall without a transfer.
- Quads accepted and not yet delivered, misses not yet sent, and beats accepted are lost. The
  L2 drops its outstanding requests of this block.
- The ports open after F17, or after the edge that follows the core's reload from the ring if
  that is later, so the first transfer can complete at F18 at the earliest. With
  ``ring_rst_n`` high, the ports open no later than 8 ring cycles after ``core_rst_n`` rises.
- ``tex_data`` has no reset and is unknown after a core reset until the first ``tex_valid``.

Ring ports. Let H1 be the first ``ring_clk`` edge after ``ring_rst_n`` falls, and G1 the first
after it rises.

- ``ring_in_ready`` and ``ring_out_valid`` fall after H1, or after H2 when the first flop
  settles late. From H3 on no packet moves on either side until the node is released.
  Packets still in the node, those taken at H1 or H2 included, are lost.
- ``ring_in_ready`` stays low through G5 and rises after G5 or G6, so the first packet after the
  reset is taken at G6 at the earliest and is executed.
- STATUS.config_current reads 0 and the shadows read 0 until the default transfer and the first
  snapshot after the reset have landed. With the core out of reset, the first snapshot lands at
  G8 and config_current reads 1 from G10, each one edge later for every synchronizer flop that
  settles late.

Both resets together clear both domains. A packet sent in the first cycle after a reset ends is
held by ``ring_in_ready`` and is not lost. A quad offered in the first cycle after the core
reset ends waits for ``req_ready``.

At power-up each domain is undefined until its own reset has been asserted once. Both resets are
asserted together and may be released in either order. Until the first core reset the core's
port outputs, STATUS.core_ready, STATUS.config_current and the shadows may take any value, and no
transfer on ``req_``, ``tex_``, ``l2_req_`` or ``l2_fill_`` is defined, so the units around the
block neither send nor take on them. A ring reset alone before that is allowed. The ring
registers then take their defaults and packets are executed as after any ring reset, and the
defaults reach the core through the reload after the first core reset. From the end of that
reset the rules above hold, the bound of 8 ring cycles on the ports opening included.

Latency and throughput
----------------------

Hit latency is counted from the edge that takes a quad to the edge that loads ``tex_valid``
for it. A quad is uncontended when all its requests hit filled lines, each request's selects
need one bank cycle, no fill write takes the banks, the queues, buffers and FIFOs it passes are
empty, the credits are available and ``tex_ready`` is high. An uncontended quad whose requests go
to different slices takes 9 cycles, and each further request to the same slice adds one cycle,
up to 12 for four requests to one slice. The directed run prints
``FIGURE hit_latency_cycles``, the worst over uncontended quads, and it must be at most 12.

The sustained workload of *Sustained workload* runs at the slice's ``FILL_DEPTH`` of 8 and prints
``FIGURE texels_per_cycle``, which must be at least 13.

Ordering outcomes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Requests to one line in one quad
     - They reach their slice in request order. The first misses and reserves, or hits. The
       later ones hit it. One miss at most is sent, and all lanes get the data of the line.
   * - Requests to one line in consecutive quads, line not yet filled
     - All hit the reservation, wait for the fill and are delivered in quad order.
   * - Back-to-back requests to one set, different tags
     - Each sees all earlier reservations. No way is reserved twice. The victim is the first
       way from the set's round-robin pointer upwards (modulo 4) whose pending count is zero at
       tag check, and the pointer moves to the way after it. A core reset sets every pointer to
       way 0, and an invalidate leaves them.
   * - A request to a line that an earlier request evicted
     - It misses and fetches the line again.
   * - All four ways of a set have requests pending
     - The tag stage holds the request, and later requests to that slice wait, until a
       count reaches zero. Counted in TAG_STALLS.
   * - A miss to a line being filled
     - Cannot happen, the request hits the reservation. Another line of the same set does not
       take that way while its fill or reads are pending.
   * - Fill writes against head reads
     - The head has the banks unless staging holds more than ``FILL_DEPTH`` - 2 beats. A line
       is read only after its last beat is written, so a request cannot see the evicted line's
       texels.
   * - Two beats of one miss in either order, interleaved with other ids
     - Each beat lands in its half of the line. The line counts as filled when the second to
       arrive is written. Delivery order of quads is unchanged.
   * - Back-to-back beats of one id
     - The second is marked last and frees the id.
   * - A beat for an id that is not outstanding
     - Accepted, dropped and counted in DROPPED_BEATS. No line, id or other counter changes.
   * - Two beats with one beat number for one outstanding id, or a beat before its request
     - Outside the L2's contract. The block does not detect them and the outcome is not
       defined.
   * - Invalidate against traffic
     - Quads accepted before ``req_ready`` falls see the old contents, quads accepted after
       done see an empty cache. No quad sees a mix.
   * - CTRL write against traffic
     - A lowered miss_limit stops allocation until the outstanding count is below it, and no
       miss is lost. Which quads see the change is free within the handshake bound.
   * - Ring reads against counters
     - The read returns the shadow. Its order against increments is free within the snapshot
       bound.
   * - A CTRL write that sets freeze at the edge where a snapshot lands
     - The shadows hold that snapshot.
   * - Write then read of one register, or two packets to this node back to back
     - Executed in ring order. The read returns the written value.
   * - ``tex_ready`` held low
     - Quads back up to ``req_ready``, nothing is lost, and fills still land.
   * - A quad with no enabled request
     - Accepted, produces no ``tex_`` transfer and counts nothing.
   * - Core reset against a transfer in flight
     - The port enable falls before the logic behind the port enters reset, so a transfer either
       completed before or did not happen. What the block had accepted is lost, and the L2
       drops its outstanding requests.
   * - Ring reset against a packet in flight
     - The packet was taken before the node's reset or is held off by ``ring_in_ready``.
       Packets inside the node are lost.
   * - Either reset during a configuration or snapshot transfer
     - The receiving side copies the whole old word or nothing. A core reset is followed by a
       reload and a ring reset by a default transfer, so the core ends with the current values.
   * - Core reset during an invalidate
     - The invalidate completes after the reload and done is reported.
   * - Ring reset during an invalidate
     - The core finishes the invalidate, its done is discarded and it accepts quads again on the
       defaults.
