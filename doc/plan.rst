Copal-TXC plan
==============

Copal-TXC is the texel cache of one texture processor. It takes a quad of up to four line
requests per cycle from the texture address unit, checks tags ahead of the data, sends misses
to the L2 at once and reads the data in request order from a deferred request FIFO, by which
time the fill has usually landed. Hits leave as 16 32-bit texels per cycle towards the filter
unit. The discrete GPU carries 128 texture processors, each with one of these caches.

The cache holds 512 lines of 64 bytes (32 KiB). Lines interleave across four slices by the low
two bits of the line address. Each slice is 4-way set associative with 32 sets. The slice is
one partition, hardened once and placed four times around a central spine. The top holds the
request crossbar, the miss table, the fill router, the in-order gather and the register ring
node. The target is ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with OCV, and hold also
at FF. Release 2.0 closes the same design at 869 ps (1.15 GHz) as a faster grade, and the
same databases are signed off at both grades (section Release 2.0).

What is seen at the ports and registers is specified in *Copal-TXC interface*. The protocol
models are described in *Protocol models* and the sustained workload in *Sustained workload*.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - What it is
   * - ``txc_slice``
     - level, one slice partition, instances ``u_slice0`` to ``u_slice3``
   * - ``txc_top``
     - level, the top, with the slices as hardened macros
   * - ``core_clk``
     - clock and port, 943 ps in ``func`` (869 ps at the 1.15 GHz grade) and 10 ns in ``shift``
   * - ``ring_clk``
     - clock and port, 10 ns in both modes, asynchronous to ``core_clk``, top only
   * - ``func``
     - mode with ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``shift``
     - mode with ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 10 ns

The SDC clock names equal the port names. All flops in both domains have a synchronous,
active-low reset, because the scan flops of the kit have no asynchronous reset. The only flops with
an asynchronous clear are the three-flop reset synchronizers, and they are the only flops off
the scan chains. Data synchronizers have two flops and no reset. Each slice has 8 scan chains.
The top has 4 core chains and 1 ring chain, and all 37 chains reach top ports. ``scan_en`` and
``test_mode`` are buffered trees that are not registered and lie on no chain.

Units and pipeline
------------------

Top units:

- ``txc_req_xbar`` holds the input register, a hold register behind it, four per-slice
  request queues of 8 entries that take up to four writes a cycle and are bypassed when empty,
  a per-slice output register at each slice's pins, and the write side of the quad-order FIFO.
- ``txc_miss_table`` holds per-slice miss queues of 4 entries, a round-robin arbiter, a free
  list of 64 ids (lowest free id first), the 64x64 RAM with the line and way of each id,
  flops for the valid and first-beat flags, and the ``l2_req_`` output register with one
  staging register behind it. It allocates one id a cycle when an id is free, fewer than
  miss_limit are outstanding and the output and staging registers are not both full.
- ``txc_fill_router`` holds the pin register with a skid register behind it, the lookup stage
  that reads the table by id and makes the drop check, and the broadcast register that drives
  the fill bus to all four slices with a per-slice valid.
- ``txc_gather`` holds the read side of the quad-order FIFO, per-slice buffers of 8 entries,
  the assembly of 16 texels and a ``tex_`` output stage of two entries, the output register
  with a skid register behind it. The assembly pops a quad whenever the skid register is
  empty, which is a registered condition. A quad assembled while the output register waits
  goes to the skid register and moves to the output register at the next transfer, so
  ``tex_ready`` reaches only the load enables and valid flops of the stage. While
  ``tex_ready`` is high the skid register stays empty and quads go straight to the output
  register.
- ``txc_ring_node`` holds the ring registers, the shadows and the ring side of the
  configuration, snapshot and invalidate handshakes. The core side (configuration registers,
  counters, invalidate control) is a separate core-clocked block next to it.
- ``txc_reset`` holds the reset synchronizers, the reset pipeline and the port enable.

Slice units:

- ``txc_req_buffer``, 6 entries ahead of tag check, bypassed when empty.
- ``txc_tag_check``, tag RAM read, four 23-bit compares, victim choice, reservation, the
  reservation bypass and the miss port's own output flops, loaded with the reservation
  registers but kept apart from them.
- ``txc_line_state``, valid, filled and an 8-bit pending-read counter for each of the 128
  lines, in flops.
- ``txc_defer_fifo``, the 128x64 RAM, its output stage and a flop head of two entries, 131
  entries in all. An entry goes straight to the flop head while the RAM and its output stage
  are empty.
- ``txc_read_head``, filled check, bank rows, texel select and the slice output register.
- ``txc_fill_stage``, the fill input register, a staging buffer of ``FILL_DEPTH`` beats in
  flops and the bank write scheduler. ``FILL_DEPTH`` is 8, with 2 to 8 accepted. It was planned
  at 4, but the first synthesis gave about 15,200 cells per slice at 4 against the estimate of
  26,000, so it is set to the top of its range, which comes nearest the estimate. The slice is
  still 36% below it at 8 (16,618 cells at RTL freeze, section Cells by unit), and we leave it
  there rather than add logic.
- ``txc_bank_array``, four bank wrappers and their port muxes.

Each functional slice port is registered inside the slice next to its pin, and each
functional spine net is registered on the top's side, so each crossing has a full cycle. No
combinational path runs from a top input to a top output. On the core-clock ports, valid and
payload inputs enter registers through at most a multiplexer. ``tex_ready`` reaches the load
enables and valid flops of the gather's output stage, and ``l2_req_ready`` the load enables of
the ``l2_req_`` output and staging registers, each through a few gates.

Hit path
~~~~~~~~

Edges are counted from edge 0, the edge that takes the quad into the crossbar input register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - crossbar output register at the slice pins (empty queue bypassed)
   * - 2
     - slice input register (empty request buffer bypassed)
   * - 3
     - tag RAM data out
   * - 4
     - compare result, victim and reservation registered
   * - 5
     - deferred FIFO flop head (straight from the result register when the FIFO is empty)
   * - 6
     - head reads the banks, bank data out
   * - 7
     - texel select into the slice output register
   * - 8
     - gather input register, which is the write port of the gather buffer
   * - 9
     - ``tex_`` output register

A lone hit loads the ``tex_`` register at edge 9. The gather waits for all requests of a quad,
so latency is counted to the last request of the quad. A crossbar queue sends one request per cycle
to its slice, so a quad of four requests to one slice loads ``tex_`` at edge 12, which is the
limit. No stage can be added, so the spine wires must fit in the cycles above.

Miss and fill path
~~~~~~~~~~~~~~~~~~

A miss leaves the slice behind its reservation. Edges continue from the hit path table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 4
     - reservation registered, and the slice miss output register beside it
   * - 5
     - spine register at the top
   * - 6
     - miss queue entry
   * - 7
     - id allocated, miss table RAM written, ``l2_req_`` output register loaded (the staging
       register when the output register holds a request)

A fill beat is counted from edge 0, the edge that takes it into the fill router's pin
register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 1
     - lookup stage (miss table RAM data out by id, valid check, first-beat flag, id freed by
       the second beat)
   * - 2
     - broadcast register with ``fill_last``, when the slice holds a fill credit
   * - 3
     - slice fill input register
   * - 4
     - staging entry
   * - 5
     - bank write of one row in all four banks, filled set by the last beat
   * - 6
     - head reads the now filled line, bank data out
   * - 7 to 9
     - slice output register, gather input register, ``tex_`` output register

The valid and first-beat flags are flops read in the cycle before edge 1, so a second beat of
the same id one cycle behind the first sees the flag that the first one set. A beat waits in the
skid register while the lookup stage is held, and then reads the flags one edge later.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Instance
     - Macro
     - Count
     - Contents
   * - slice tag
     - ``fakeregfile_32x46``
     - 2 per slice
     - one set per word, RAM A ways 0 and 1, RAM B ways 2 and 3, 23-bit tags
   * - slice deferred FIFO
     - ``fakeregfile_128x64``
     - 1 per slice
     - way, set, selects and select enables (27 of 64 bits)
   * - slice data banks
     - ``fakeram_256x64``
     - 4 per slice
     - two 64-bit rows of each line
   * - top miss table
     - ``fakeregfile_64x64``
     - 1
     - line and way of each outstanding miss (32 of 64 bits)
   * - top quad-order FIFO
     - ``fakeregfile_128x64``
     - 1
     - request enables and the slice of each request of a quad (12 of 64 bits)

That is 30 macros. The kit's views are typical only, so their timing carries a 10% derate and
figures that rest on them are estimates. The register-file models of the kit have
the wrong ports and its RAM model ORs writes, so we write models for them. Each macro sits
behind a wrapper. A register-file read of the word written at the same edge returns the old
word.

Tag check
---------

The tag RAMs are read by set at edge 3 and the compare runs in the cycle up to edge 4. Tag
check, victim choice and reservation form a one-cycle loop, because the next request must see
the reservation. The loop runs from the result and reservation registers, the round-robin
pointers and the bypass selects through the compare and victim logic back into the same
registers.

- A hit is a valid line with an equal tag, including a reservation that is not filled yet. It
  increments the pending counter of the line and writes a FIFO entry.
- A miss takes a victim among the ways whose counter is zero at tag check, by round robin. Each
  set has a 2-bit pointer, and the victim is the first way from the pointer upwards (modulo 4)
  with a zero counter. The pointer then moves to the way after the victim. The reservation sets
  valid, clears filled, sets the counter to 1, writes the new tag and sends the miss.
- Victim choice reads the registered counters. The line state takes a result registered at
  edge 4 at edge 5, so in the cycle between, the compare also leaves out the way of the
  previous result when it is in the same set, hit or reservation.
- The tag stage stalls in order when no way has a zero counter, when no miss credit is left or
  when the deferred FIFO has no room. A stalled request keeps its place and later requests
  wait behind it.
- The FIFO has room while the entries in its RAM plus the push in flight (the result register)
  are fewer than 128. An entry that leaves the RAM in the same cycle gives no room.

The reservation register writes the new tag into the RAM at the next edge, masked to one way
of one RAM. A request that enters the compare at edge m was read at edge m, so its data lacks
the reservation registered at m, written at m+1, and the one registered at m-1, written at m,
because a read of the word written at the same edge returns the old word. The compare takes
the tag and way of exactly these two reservations over the RAM data, and the newer one wins.
Their way selects are registered a cycle ahead against the set being read. While the compare
stage holds a request, the RAM reads that request's set again at each edge, so its data stays
in step with the bypass.

A line with a zero counter is either invalid or filled, because a reservation holds its count
until its last read. A victim is therefore not a line that is still being filled, and a
request to a line being filled hits its reservation.

Line state and pending-read counters
------------------------------------

Each slice keeps valid, filled and an 8-bit counter for each line L = set x 4 + way, in flops.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Change
   * - reservation registered at edge 4
     - valid set, filled cleared and counter set to 1 at edge 5
   * - hit registered at edge 4
     - counter incremented at edge 5
   * - head reads the last bank cycle of a request
     - counter decremented one edge after that read
   * - last beat written into the banks
     - filled set at the edge of the write, not when staged
   * - ``cfg_invalidate`` registered at the slice
     - valid and filled of all 128 lines cleared in one cycle
   * - slice reset
     - all cleared

A hit and a decrement on one line in one cycle leave the counter unchanged. A counter counts
requests from their push into the deferred FIFO until one edge after their last bank cycle.
They sit in the 131 FIFO entries or have just been read, so a counter stays at 132 or below
and 8 bits do not wrap. A line that loses its last reader becomes a victim candidate one cycle
later than the read.

Bank layout and write scheduler
-------------------------------

Line L takes rows 2L and 2L+1 of all four banks. Texel t of the line goes to bank
{t[2], t[0]}, row 2L + t[3], word half t[1] (half 0 is bits 31:0). A bank row holds two texels
and each bank holds four texels of a line. Any 2x2 footprint inside a tile covers both parities
of x and of y, so it falls in four different banks and reads in one cycle. Only enabled
selects count. In its first cycle a request reads, in each bank that an enabled select needs,
row 2L if a select needs it and row 2L+1 otherwise. A second cycle reads row 2L+1 only in the
banks that need both rows, so a request takes at most two cycles. One row read once serves all
selects in it. The texel credit is taken in the first cycle, ``evt_conflict`` marks the second,
the data of the first cycle is held and the slice output register is loaded after the last
cycle. A request with no enabled select still takes one head cycle and a texel credit.

A fill beat b of line L writes row 2L + b of all four banks in one cycle. Each bank gets the 64
bits of its two texels of that beat. The banks are single-port, so in each cycle they serve
either the head or the write scheduler.

- The scheduler writes the oldest staged beat in each cycle in which the head does not read.
  Staging drains in arrival order.
- When staging holds more than ``FILL_DEPTH`` - 2 beats, the scheduler takes the banks from the
  head for one cycle. The count leaves out the beat in the fill port register. At the
  ``FILL_DEPTH`` of 8 that is at 7 or 8 staged beats, and at 2 the fills always win.
- The head reads only a line whose filled bit is set, and that bit is set by the write of
  the last beat of the line. Each of the two flop head entries of the deferred FIFO carries
  the filled bit of its line as the line state shows it after that edge, a last-beat write at
  the same edge included, so the head decides from flops. A head that waits on its line leaves
  the banks free, so that fill lands without delay.

Credits across the spine
------------------------

Flow control between the top and the slices is by credits, with the pulses of
*Copal-TXC interface*, section Slice ports. A pulse is registered at the receiver on the edge
that frees the entry and is registered again on the other side of the spine. The sender may
spend a credit in the cycle in which the pulse stands in that register, and adds it to its
count at the next edge. A loop is counted from the edge that uses a credit to the first edge
that can use it again.

.. list-table::
   :header-rows: 1
   :widths: 14 28 10 8 40

   * - Credit
     - Edges of the loop
     - Loop
     - Depth
     - Entries beyond the loop
   * - ``req_credit``
     - sent at 1, leaves into tag check at 3 (pulse), top register at 4, sent again at 5
     - 4
     - 6
     - 2, so one request a cycle flows with entries to spare
   * - ``tex_credit``
     - head reads at 6, entry popped at 9 at the earliest (pulse), slice register at 10, read
       at 11
     - 5
     - 8
     - 3, the cycles that the first request of a four-request quad to one slice waits for the
       last
   * - ``miss_credit``
     - reserved at 4, popped at 7 at the earliest (pulse), slice register at 8, reserved at 9
     - 5
     - 4
     - none needed, one slice can send 0.8 misses a cycle while allocation serves the whole
       block at two ids in three cycles and the workload needs at most 0.25
   * - ``fill_credit``
     - broadcast at 2, written at 5 at the earliest (pulse), top register at 6, broadcast at 7
     - 5
     - ``FILL_DEPTH``
     - see below

The gather and request depths are parameters. The reference model counts credits the same way,
and with it the workload reaches 14.15 texels per cycle at every ``FILL_DEPTH``, which confirms
the depths (*Sustained workload*, section Results). At the ``FILL_DEPTH`` of 8 a slice with idle
banks takes a beat in every cycle. A slice whose head reads in each cycle keeps 6 beats waiting
and returns the other 2 credits once per loop, so it still takes 0.4 beats a cycle against
0.125 per slice on the workload, and it does not hold the shared fill bus for long. The fill
router stalls in order while the target slice has no credit.

Four pulses can become due in one cycle when the gather pops a quad of four requests to one
slice, and the gather sends them one per cycle. The 8 entries cover that: the reference model
gives 14.15 texels per cycle on a stream of such quads (the tile order of *Sustained
workload*), the same as on the workload, with at most 7 entries held. A sender that spent only
its registered count would make every loop one cycle longer and give 13.45 on that stream.

Because each slice answers in request order and the gather pops quads in order, the oldest
quad's entries are ahead of all later ones in each buffer, so a full buffer cannot block the
quad that would drain it.

Crossbar queues and ``req_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head quad of the crossbar is the one in the hold register, or the one in the input
register when the hold register is empty. It moves into the queues at an edge when, for every
slice, the queue's occupancy plus the quad's requests to that slice is at most 8 plus the
request that the queue sends in that cycle, and the quad-order FIFO has room. A quad with no
enabled request needs no FIFO room. A quad in the input register that cannot move goes into
the hold register, and while the hold register's quad waits the input register keeps its own.

``req_ready`` is a register gated by the port enable. It is set at an edge when the hold
register will be empty after that edge and no invalidate holds quads off. A quad taken then
always has the hold register to go to, so the queues keep no entries free for it. A stream
that gives each slice one request per quad keeps ``req_ready`` high. Quads of four requests to
one slice fill that queue and then turn ``req_ready`` off until it has room.

FIFO depths
~~~~~~~~~~~

The quad-order FIFO holds 128 quads and each deferred FIFO 131 requests. At one quad a cycle
and one request per slice a cycle, together they let a miss be seen about 120 requests per
slice ahead of the read head, which hides the L2 round trip behind hits. The reference model
holds the workload target up to an L2 latency of about 100 cycles (*Sustained workload*,
section Results). A longer round trip stalls quads in order until the line arrives, with no
loss. The L2 latency of the chip is not known to us, so this is an estimate.

Resets
------

Synchronizers and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` enters a three-flop synchronizer in ``core_clk`` with asynchronous assertion.
Its output falls asynchronously, so two more ``core_clk`` flops without reset follow it on the
assertion side before any logic samples it. Their output, ``core_reset_hard_n``, drives the
port-enable flop and the reset pipeline. Pipeline stages 1 and 2 are flops in ``txc_reset``.
Stage 2 drives the ``core_rst_n`` pin of all four slices and five stage-3 registers at the top,
one per top unit. Each slice registers its pin in ten stage-3 copies, one per unit and four for
the line state, all loaded at the same edge, so no one flop drives the reset of a whole slice.
All units at the top and in the slices therefore see reset on the same edge.

``ring_rst_n`` enters a three-flop synchronizer in ``ring_clk`` and then one pipeline flop,
which is the synchronous reset of the ring domain. One flop suffices on the ring side because it is
the only flop that samples the synchronizer output and it has a 10 ns cycle to settle, more than
the two 943 ps stages on the core side. ``ring_in_ready`` and ``ring_out_valid`` are each the
registered signal ANDed with that flop, so both fall on the edge at which the ring logic's
reset asserts and stay low until one cycle after it ends.

Port enable
~~~~~~~~~~~

The port-enable flop gates ``req_ready``, ``tex_valid``, ``l2_req_valid`` and ``l2_fill_ready``
through an AND gate after each registered signal, so these outputs change only at core edges.
Let E1 be the first core edge after ``core_rst_n`` falls, and F1 the first core edge that
samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - E2
     - ``core_reset_hard_n`` low
   * - E3
     - port enable cleared, stage 1 low
   * - E4
     - stage 2 low (slice pins)
   * - E5
     - stage-3 registers low
   * - E6
     - unit flops take their reset values
   * - F3, F5
     - synchronizer output high, ``core_reset_hard_n`` high
   * - F6 to F8
     - stages 1, 2 and 3 high, so the units run from F9
   * - F17
     - port enable set, or at the edge after the configuration reload lands if that is later

The E edges move one later when the first flop after the synchronizer settles late. The port
enable therefore closes two edges before any unit enters reset. It is set only when stage 3
has been released for 8 cycles, which covers the 8 credit pulses of the deepest receiver, and
the first configuration transfer from the ring after this core reset has landed. What this
means at the ports is given in *Copal-TXC interface*, section Resets.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears tags (valid bits), line state, counters, FIFOs, queues, staging, the
gather, the miss table and the core side of the handshakes. It sets the reload request of the core,
and the core takes its configuration again from the ring registers, which keep their values.
The L2 shares ``core_rst_n`` with this block and drops every request of this block that is
outstanding when the reset asserts. This is an integration requirement, and the L2 model of the
testbench keeps it. A fill beat whose id is not outstanding is accepted, dropped and counted.

A ring reset alone returns the ring registers and shadows to their defaults, empties the ring
node and starts a configuration transfer of the defaults. The core takes the defaults through
the normal handshake without stopping traffic, and its counters keep counting.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must outlast the assertion path in its domain and let the synchronizers of the other
domain see each handshake level that it changes.

- Core reset, core domain. From the pin to the unit flops takes at most 7 core edges (up to 3
  for the assertion flops to settle and pass the level, then stages 1 to 3 and the edge at which
  the units sample reset).
- Ring reset, ring domain. From the pin to the ring flops takes at most 3 ring edges.
- Other domain. A level that a reset changes crosses two synchronizer flops, up to one cycle
  of phase and one response register, so each reset lasts at least 4 cycles of the other
  clock.

The stated minimums are 64 core cycles and 4 ring cycles for ``core_rst_n``, and 8 ring cycles
and 64 core cycles for ``ring_rst_n``. They cover these counts with margin, and 64 core cycles
also leaves room for the L2, which shares the core reset pin.

Invalidate
----------

Invalidate is a ring command. Writing 1 to CMD.invalidate makes the ring node send a
configuration transfer whose invalidate request is 1. When the core holds an invalidate
request and its done flag is clear, it does the following:

#. It lowers ``req_ready`` from the next core edge on. Quads accepted before that are served
   first.
#. It waits until every slice's ``cfg_idle``, registered again at the top, and the idle
   signals of the top's units are all high in 4 consecutive cycles. The top units are idle when
   the crossbar registers and queues, the miss queues, the ``l2_req_`` registers, the fill
   router stages, the gather buffers, the quad-order FIFO and the ``tex_`` register are empty
   and no miss is outstanding. A cycle that is not idle starts the count again.
#. It sends a one-cycle ``cfg_invalidate`` pulse to all slices, which clear all valid and
   filled bits in one cycle, and waits 2 more cycles.
#. It sets its done flag if the request is still present and accepts quads again. The first new
   request reaches tag check at least four cycles after the valid bits are cleared.

The ring node sees done in a snapshot, clears CMD.invalidate, sets STATUS.invalidate_done and
sends a configuration transfer whose invalidate request is 0. The core clears its done flag
when it takes that transfer. The node sends it before any transfer that requests the next
invalidate, so a CMD write of 1 that comes after done waits for it and goes out in the transfer
after.

- A core reset during an invalidate completes it. After reset the core reloads its
  configuration with the invalidate request still 1, performs the invalidate on the already
  empty cache, or, when the request reaches it after the ports open, on the traffic accepted
  since, and reports done.
- A ring reset during an invalidate returns the request to 0 in the default transfer. The core
  finishes the invalidate it has started and holds quads off until it ends. It sets no done
  flag when the default transfer has landed by then, and the ring node ignores a done flag that
  it no longer expects. The core then accepts quads again on the defaults.

Ring node and handshakes
------------------------

The ring is a daisy chain with valid and ready on both sides. The node takes a packet when
``ring_in_valid`` and ``ring_in_ready`` are both high at a ring edge and puts each packet it
takes on ``ring_out_``. A packet addressed to this node is executed on the edge that takes it.
The ring ports have 5 ns outside on each side of a 10 ns cycle, which leaves no time for a
combinational path from ``ring_out_ready`` to ``ring_in_ready``. The node therefore has a
two-entry output queue, and ``ring_in_ready`` comes from a register that is high when the
queue will hold at most one packet after the edge, gated by the ring reset as described under
Resets. At one packet per cycle the queue holds one entry and ``ring_in_ready`` stays high.

Clock crossings between the ring node and the core use three handshakes, each with two-flop
synchronizers on the levels.

- Configuration, ring to core, four-phase. The ring node loads the data word and raises
  ``cfg_req`` one ring cycle later. The core copies the word at the first core edge at which
  its synchronized request is high and its acknowledge low, and raises ``cfg_ack`` at that
  edge. The ring lowers the request when it sees the acknowledge, and the core then lowers the
  acknowledge. The word carries miss_limit, count_enable and the invalidate request. A transfer
  starts only with the synchronized acknowledge low. The ring starts one after a write to CTRL
  or CMD, after a ring reset, and when the core's reload request ``cfg_pull`` rises. That level
  is set at the edge at which the core units enter reset, stays 1 through the reset and is
  cleared by the first transfer that lands. Requests that arrive during a transfer are merged
  into one transfer that follows it.
- Snapshot, core to ring, four-phase and started by the ring node whenever the previous one has
  finished, about every 6 ring cycles. The core copies its eight counters, the port enable and
  its invalidate done flag into a snapshot register and raises the acknowledge. The ring node
  copies that register into the shadows.
- Invalidate, carried inside the other two as a request level in the configuration word and a
  done flag in the snapshot.

The configuration data word at the ring side and the snapshot register at the core side have no
reset and are loaded only when a transfer starts. A reset of either domain therefore does not
change a word that the other side may be copying, and the other side sees either the whole old
word or none of it.

The core clears its done flag only when it copies a word whose invalidate request is 0, so
only such a word can leave a stale done flag behind. After every done, and after a ring reset,
the ring node therefore owes the core one such word (``clear_owed_q``):

- The first load while the word is owed carries invalidate request 0 whatever CMD.invalidate
  holds. If CMD.invalidate is 1 at that load, the transfer stays pending, and the request goes
  out in the next one.
- The node takes the done flag only while no such word is owed, and only from a snapshot that
  was requested while no such word was in flight (the node idle, or bit 8 of the word in flight
  set). Loading such a word voids the snapshots in flight.
- Other transfers, writes to CTRL among them, leave the snapshots alone, so done reaches STATUS
  within the snapshot bound whatever is written to CTRL meanwhile.
- A CMD write of 1 at the edge that sets done is merged into the invalidate just done, as
  *Copal-TXC interface*, section Invalidate, states. The node then owes no word, and takes the
  done flag again from the same snapshot.

A done flag from before a request can then never be taken for it. The edge that sets done can
fall while a CTRL transfer is in flight, and the word with request 0 then follows that transfer.
The bounds on transfer and snapshot times are in *Copal-TXC interface*, section Configuration
and snapshot handshakes.

Sustained workload
------------------

The workload is bilinear sampling of a 256 x 256 texture stored in 4x4 tiles, along a screen
raster, with four requests a cycle from the texture address unit. Footprints are aligned to
even texels, so each 2x2 footprint lies inside one tile, one line and four different banks.
Each texel is used at least four times per fill. The definition, the ceilings derived before the
RTL and the measurement are in *Sustained workload*. The run prints
``FIGURE texels_per_cycle`` and gives the activity for power and, as VCD, for IR analysis.

Throughput and hit latency
--------------------------

With four texels per request and at least four uses of each texel per fill, each fill serves at
least 16 requests.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Resource
     - Use per request on the workload
     - Ceiling
   * - request port
     - four requests a cycle of four texels
     - 16 texels per cycle
   * - banks, per slice
     - one read cycle, plus 2 write cycles per 16 requests
     - 16 / 1.125 = 14.2 texels per cycle
   * - fill bus
     - 2 beats per 16 requests, 0.5 beats a cycle in all
     - 1 beat per cycle
   * - miss allocation
     - 0.25 misses a cycle in all
     - 1 miss per cycle

The target is 13 texels per cycle at the planned ``FILL_DEPTH`` of 4, and the model gives the
same figure at 8, where the RTL now stands. The bank ceiling sits 9% above it,
and the cycle-level reference model reaches 14.15 with a 40-cycle L2, bound by the banks
(*Sustained workload*, section Results). The testbench's workload run gives 14.152 on the RTL.

Hit latency is 9 cycles for a lone request and 12 for a quad of four requests to one slice,
with the limit at 12. The directed run prints ``FIGURE hit_latency_cycles`` over the worst
uncontended quads. The workload does not print it.

Floorplan
---------

Slice
~~~~~

The slice is a 3:2 rectangle at 52% starting utilization, counted as synthesized standard
cells (scan flops included) plus macros over the core. The die and the core are the same
rectangle. The estimate is 26,000 cells at about 0.13 um2 each (3,380 um2) plus 3,294 um2 of
macros (four banks of 16.72 x 42.0 um, two tag RAMs of 6.08 x 16.8 um and the FIFO RAM of
8.36 x 33.6 um), 6,674 um2 in all, which needs a core of 12,835 um2.

The width snaps to 1.728 um, a multiple of the site width and of all vertical track pitches,
and the height to the 0.27 um row. The outline is 138.240 x 92.070 um (80 snaps by 341 rows),
a ratio of 1.5015 and 12,728 um2. The estimate fills 52.4% of it. The flow sizes the outline
by the same rules from the synthesized cells, which come to far fewer than the estimate. At a
``FILL_DEPTH`` of 4 the outline was 127.872 x 85.320 um at 52.0% (run P2), and at 8, with 16,587
cells, it is 133.056 x 88.830 um at 52.5% (run P4).

Each copy is placed so that its M6 tracks fall on the top's M6 tracks. The tracks lie at
0.016 um plus a multiple of 0.064 um in both frames. An R0 copy therefore needs its origin y on
a multiple of 0.064 um, and an MX copy needs origin y plus slice height equal to 0.032 um
modulo 0.064 um. The rule script computes the reserved tracks of each copy in the frame of the top, and
the CI floorplan check holds both conditions.

The pin edge is the south edge in the slice frame, with the clock pin near its centre
(x = 66.828 um in run P4). Pins are grouped by interface under their units: ``req_`` and ``tex_``
in the west half, ``miss_`` and ``fill_`` in the east half, ``evt_``, ``cfg_``, reset and scan
beside the clock pin. The pins are on M5 tracks at a 0.144 um pitch. M6 runs along the edge, so
an M6 pin can only be reached along the edge track, and run P1 failed on it. The copies' x
origins are on 0.192 um, so the pins fall on the top's M5 tracks. The 509 signal pins take
about 73 um of the 133 um edge.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 30

   * - Macro
     - Orientation
     - Origin (um, slice frame)
     - Pin edge faces
   * - bank 0
     - MY
     - 0.000, 46.800
     - east, channel 1
   * - bank 1
     - R0
     - 27.520, 46.800
     - west, channel 1
   * - bank 2
     - MY
     - 88.816, 46.800
     - east, channel 2
   * - bank 3
     - R0
     - 116.336, 46.800
     - west, channel 2
   * - tag RAM B
     - MY
     - 57.726, 6.000
     - east, tag compare
   * - tag RAM A
     - R0
     - 69.228, 6.000
     - west, tag compare
   * - FIFO RAM
     - R0
     - 47.196, 6.000
     - west, read head

The origins are those of run P4, which the floorplan script computes from the outline. The four
banks stand along the north edge as two mirrored pairs, flush with the west and east edges,
whose pin edges face a 10.8 um channel holding the port muxes of that pair. The 44.6 um between
the pairs holds the read head and texel select. The staging buffer and write scheduler sit
between the banks and the pin edge under the east pair, next to the fill pins. The tag RAMs face a 5.4 um channel for the compare at the
middle of the pin edge, the FIFO RAM stands west of them, and the port registers run along the
pin edge. The floorplan script finds the macros by master name, puts bank origins on 0.048 um
in y so the RAM pins land on M4 tracks, and puts the small RAMs on the 0.054 um site in x.
Padding on cells with five or more signal pins costs sites around the bank pins, so placement
density is capped at 50% in the bank channels.

Top
~~~

The top is a 6:5 rectangle with the slices in a 2x2 around a horizontal spine that runs from
the west edge (address and texel ports) to the east edge (L2 ports). North slices are placed R0
and south slices MX, so all pin edges face the spine. The plain channels between slices and
between slices and the die edge are about 10 um. On the estimated slice outline, with the width
snapped to 1.728 um and the height to the row, the die came to 307.584 x 256.230 um. The flow
builds the outline from the hardened slice, with the slices' x origins on 0.192 um, the width
on 0.216 um and the height on the row. On the slice of run P4 the die is 296.136 x 246.780 um
(ratio 1.2000, run P5).

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 25 25

   * - Instance
     - Place
     - Orientation
     - Origin (um)
     - Alignment
   * - ``u_slice0``
     - north-west
     - R0
     - 9.984, 147.904
     - y = 2311 x 0.064
   * - ``u_slice1``
     - north-east
     - R0
     - 153.024, 147.904
     - y = 2311 x 0.064
   * - ``u_slice2``
     - south-west
     - MX
     - 9.984, 10.018
     - y + height = 98.848 = 1544.5 x 0.064
   * - ``u_slice3``
     - south-east
     - MX
     - 153.024, 10.018
     - y + height = 98.848 = 1544.5 x 0.064

The origins are those of run P5. The west and central channels are 9.984 um wide, the east
channel 10.056 um, the south channel 10.018 um and the north channel 10.046 um. The spine runs
from y = 98.848 to 147.904 um, 49.056 um high. The slice clock pins sit at x = 76.812 and
219.852 um, whose midpoint is 0.26 um east of the die centre at x = 148.068 um, and on the
spine's two edges, symmetric about its centre line at y = 123.376 um.

The logic of the top was estimated at about 14,000 cells (1,820 um2) plus 515 um2 of macros,
about 15% of the spine, so that each unit stays near its pins. Synthesis at RTL freeze gives
34,355 cells, 2.5 times the estimate and half of them in the gather (section Cells by unit),
and the spine is about 65% full after repair. Rows exist only in the spine, so the channels
hold no cells (run P6).

- The crossbar, the gather assembly and the ``tex_`` register sit at the west end.
- Both top RAMs sit at the east end, pins facing west: the miss table RAM and, beside it on the
  same x phase, the quad-order FIFO RAM. At the west end the FIFO RAM blocked M1 to M4 over most
  of the spine height where the west pins enter, and global routing overflowed there (run P6).
  Its ports are registered, so the longer wire to the gather costs no cycle.
- The miss table, the fill router and the ``l2_`` registers sit at the east end.
- The per-slice crossbar output registers, gather buffers and credit registers sit at each
  slice's ``req_`` and ``tex_`` pin group, and the miss queue entries at its ``miss_`` group.
- The ring node, the core-side control and the reset unit sit at the spine centre above the
  central channel that brings the ring, clock, reset and scan pins in.

The longest spine routes run about 190 um, from the west end to the east slices' ``req_`` and
``tex_`` pins and from the east end to the west slices' ``fill_`` pins. They are repeated
wires on M6 and M7 inside one cycle. If the fill broadcast misses its share at the first placed
timing, its register is duplicated for the west pair at the spine centre.

The 736 west pins lie inside the spine band in the texture pipeline's order from the north
(``req_`` then ``tex_``, bits from 0), on M4 and M6 every second track, which gives 830 places
(run P6). The 303 east pins lie on M4 from y = 96.0 to 137.5 um, and the 192 south pins on M5
under the central channel and the inner halves of the south slices. The nets of the south pins
rise to the spine in the central channel and on the top's M7 tracks over the south slices. The
core clock pin is on M7 at x = 148.304 um at the south centre, with ``ring_clk`` four tracks
east. The pin order files are not written yet.

Clocks
------

The core clock enters at the south centre and runs up the central channel on M7 to the spine
centre. There it branches as an H-tree, about 71.5 um west and east on M6 and then 24.5 um
north and south on M7 to the four slice clock pins of the run P5 floorplan. The leaf clusters
of the spine hang off the M6 branches. The leaves of the top are balanced to the insertion
delay of the slices, which comes from their timing views. Trunk nets get double width and
spacing and use only free tracks. The flow builds the trunk by hand, a root buffer at the spine
centre and branch buffers at the slice clock-pin columns, and leaves the tree builder below it,
which balances the gated branches; given every gated net as a tree of its own, it left gated
branches up to 190 ps late (run P7). The first routed top had 71 ps of skew against its 40 ps
budget. With the tree builder's skew bound of 30 ps the top's registers spread over 34 ps, and
the skew through the hierarchy was 82 ps at SS and 55 ps at FF (run M3). Once the trunks were
routed first on M6 and M7 it rose to 101 ps (M4), because the tree was balanced on leaves
priced on the trunk layers while they route as signals on M2 to M7, 22 ps slower than
estimated, so the slices ran early of the top. The clock stage now prices clock nets on the
signal layers while it builds and repairs the tree. The top's registers then arrive at 331 to
377 ps at SS and the slices' at 294 to 356 ps, and the skew through the hierarchy is 83 ps at SS
and 54 ps at FF (run M5). Of the plan's split, the top's own 46 ps and each slice's 55 ps are
over their 40 ps shares, and the offset between the levels is under its 20 ps, so the total
holds.

Inside the slice the clock enters at the centre of the pin edge, runs north on M5 to the slice
centre and branches on M6 and M5 to four quadrant taps that feed the leaf clusters and the RAM
clock pins. The RAM clock pins count in the skew like any flop.

The ring clock enters at the south centre beside the core clock and drives the
several hundred flops of the ring node through a separate small tree. Its crossings to the core go through
synchronizers, so it is not balanced against the core clock. In ``shift`` both clocks run at
10 ns on the same trees. Clock gates are ``txc_clock_gate`` wrappers at the leaf level, whose
test enable is ``scan_en``, so they open in shift.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 12 30

   * - Level
     - Signal layers
     - Reserved
     - Clock trunks
     - Power
   * - slice
     - M1 to M6
     - M6 tracks with index 2 mod 3
     - M5, M6
     - M1 and M2 rails, M5 straps, M6 straps between reserved tracks, supply pins on M6
   * - top
     - M1 to M7
     - M7 tracks with index 3 mod 4
     - M6, M7
     - the slice pattern in the spine, M7 stacks only, M8 and M9 mesh

In the slice the M5 straps are 0.12 um wide, a pair every 5.4 um over the logic and a pair every
1.2 um over each SRAM, with one pair across the SRAM's centre line. On M6 only minimum-width
wires fit between reserved tracks, because a wider strap needs 72 nm to its neighbours and would
close the reserved track beside it. VDD and VSS are therefore one track wide each, on tracks 0
and 1 of every group of 12 (0.768 um), which leaves six of every eight free tracks for signals.
These wires are the supply pins of the slice. The first grid, with the M5 pairs at 5.4 um
everywhere and an M6 pair every 84 tracks, dropped 6.5%: each tag RAM draws about 10.5 mA and
was fed by one M5 strap and about three vias. The grid above drops 0.61% (run S2).

=============================================== ==========
Slice grid                                       IR drop
=============================================== ==========
First grid                                       6.54%
M6 pair every 12 tracks only                     2.67%
M5 pairs every 1.2 um over each SRAM only        1.25%
Both (the grid of run S2)                        0.61%
=============================================== ==========

The table's intermediate rows come from the sign-off command's own IR analysis run on the earlier
routed slice with each grid; the last row is the sign-off run S2.

At the top, the M6 wires of the slices' pins take their current from M7 straps, each one
track wide on the middle free track of a group between reserved tracks, VSS and VDD four tracks
apart and the pair repeated every 2.56 um. Only minimum-width wires fit between two reserved M7
tracks, so M7 carries current only the short way down from an M8 strap. M8 and M9 carry no
signals, and the kit allows them 2.0 um wide at 1.0 um spacing. M9 pairs of 2.0 um straps
repeat every 6 um, as close as the kit allows, which puts two straps of each rail under every
bump. M8 pairs of 1.7 um straps repeat every 5.4 um and cross the slices' M6 pairs everywhere.
With M8 pairs every 21.6 um the slices' current ran up to 11 um along M7 and the slice pins
dropped 7.3% (sign-off run T1). In the spine the top uses 0.288 um M6 straps, since no M6 tracks
are reserved there, and each of the top's two RAMs gets M5 pairs every 1.2 um with one pair
astride its centre line, as in the slice. The slice's abstract writes each M6 supply strap as
shapes centred on its V5 cuts, where the slice draws its current, because a drop analysis
takes a block pin shape's current at its middle (``runs/g1_top_ir_split.rst``).

The grid is fed from the chip's bumps. We assume 16 um micro-bump pads, each rail's pads on a
50 um grid, the VSS grid half a pitch from the VDD grid in x and y and the two together centred
on the die. That gives 6 by 5 pads for each rail, with the first VDD pad at (10.568, 10.890) um.
Each pad feeds every M9 strap of its rail that lies whole under it, along the pad's length. The
assumption is stated in *Integration notes*, and ``flow/power/bump_map.py`` writes these feeds
from the grid into the top's sign-off configuration, which the CI floorplan check holds to the
grid.

The static drop is 0.8% in the slice and 2.2% in the top, 3% in all, because the top's grid
carries the current of all four slices and their drops add. The plan first set 1.0% and 2.0%,
an estimate from about 110 to 130 mW on the die (1.4 to 1.6 W/mm2, with 4 mW per data bank and
1.5 mW per other macro), to be checked against the power of the workload at the first full
pass. That pass measured 256.4 mW (run T3), 3.5 W/mm2: each slice draws 56.0 mW, 50.0 mW of it
in its SRAMs, and the top's own logic 32.3 mW. The slice dropped 0.61% (S4), 77% of its new
share. With the grid above, the top drops 1.31% on VDD and 1.41% on VSS (run M1, 257.5 mW), 64%
of its share, and the worst rail sums to 2.02%. The project's IR sum script
(``make check-ir-sum``) takes the two shares from the locked limits and prints this comparison.

Reserved tracks, padding and trunks
-----------------------------------

- Slice M6 tracks with index 2 mod 3, counted from the first track at y = 0.016 um, carry no
  slice wiring of any kind, power and clock included. In the frame of the top they are the M6 tracks
  with index 1 mod 3 over the north slices and 2 mod 3 over the south slices. The slice
  abstract leaves them open so the top can route over the slices on them and on M7. Over the
  slice pin row it opens M6 only above each pin, as wide as a V5 pad and its spacing, and the
  slice keeps all its own M6 above the row. With the whole row open, the top's router ran M6
  wires along it on the slice's other tracks (run P9); with the openings it runs none (P10).
- Top M7 tracks with index 3 mod 4, counted from x = 0.016 um, carry no top wiring. They are
  kept for the graphics cluster.
- Cells with five or more signal pins get one site of padding on each side. In the kit that is
  91 of 212 masters per threshold voltage, all scan flops among them. At an assumed 40% of the
  cells, padding takes about 300 um2 of a slice, 2.4 points of density (estimate). The padding
  is applied before each legalization.
- Clock nets above the leaf level run on M5 and M6 in the slices and on M6 and M7 at the top.
  Leaf nets use the signal layers. A net into a slice's clock pin is above the top's leaf
  level. The router takes a layer range as a preference, so the top routes its trunks in detail
  before any signal net, routes out each jog below M6, and keeps the trunks' wires out of the
  router's reach while the signal nets and the ECO's nets route around them (run P17).

The rule script derives the padded masters, the reserved tracks and the trunk layers from the
installed kit at build time. Its report on the final routed databases must show zero signal
segments on reserved tracks, padding intact and all trunk wiring on the named layers.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Budget
   * - Core setup
     - 943 ps less 28 ps uncertainty and 5% OCV on cells and nets, 871 ps of logic and wire
   * - RAM access
     - 218 ps clock to output and 50 ps setup, plus 10% for typical-only views, 240 ps and
       55 ps (estimate)
   * - Top to slice
     - 60% outside (566 ps) and 40% inside (377 ps), registered at both ends, slice port
       delays set to 566 ps
   * - Port delays
     - 377 ps on ``req_`` and ``tex_``, 519 ps on ``l2_``, 5 ns on ``ring_``, 5 ns on all ports
       in ``shift``, 377 ps on the other ports in ``func``
   * - Hit latency
     - 9 cycles for a lone request, 12 for a quad of four requests to one slice, 12 at most
   * - Skew
     - 100 ps over all ``core_clk`` flops and RAM clock pins, flat, split 40 ps in the slice,
       40 ps in the top and 20 ps between them
   * - Static IR drop
     - 0.8% in the slice and 2.2% in the top, 3% in all
   * - Macro power
     - 4 mW per data bank, 1.5 mW per other macro (estimates)
   * - Vt
     - SLVT at most 32% of cells at each level, LVT for flops, clock buffers and the rest
   * - Cells
     - slice 16,618 and top 34,355, 100,827 in all, from synthesis at RTL freeze with
       ``FILL_DEPTH`` at 8. The estimates were 26,000, 14,000 and 118,000. The gather and
       crossbar buffers alone are about 5,800 flops at the top, so the first synthesis decided
       the planned sizes. The sign-off configuration plans 52,000 and 28,000 cells and fails a
       synthesis above 1.5 times those.
   * - Throughput
     - 13 texels per cycle on the sustained workload

Sizes and margins
-----------------

- The line address is 30 bits of a 36-bit byte address, 2 for the slice, 5 for the set and 23
  for the tag. 32 sets of 4 ways give 128 lines per slice and 256 bank rows.
- The 64 miss ids need 6 bits. The pending counter stays within 8 bits.
- Per slice the flops are about 1,280 for line state, 288 for the request buffer and 265 per
  staged beat. At the top the gather buffers take 4,224 flops and the crossbar queues 1,536.
- A stage that starts at a RAM output has about 620 ps of logic and wire after the derated
  access time, uncertainty, OCV and the flop setup. A stage that ends at a RAM input has about
  800 ps. Both rest on typical-only views and are estimates. The tag-check loop is the
  critical path of the slice.
- The slice outline holds the estimate at 52.4% and the synthesized slice at 52.5% (run P4).
  Padding adds about 2.4 points.
- The spine was planned about 15% full and is full at 34,246 cells (run P5).
- The bank ceiling is 14.2 texels per cycle against the target of 13.

Cells by unit
-------------

The planned sizes were estimates, and synthesis replaces them. The slice has 16,618 cells
against the estimate of 26,000, 36% below it even with ``FILL_DEPTH`` at 8, the top of its
range. The top has 34,355 against 14,000, 2.5 times the estimate, mostly in the gather's
per-slice buffers and its choice of four lanes from any buffer entry, and in the crossbar's
queues. We neither pad nor cut function to meet the estimates.

The figures come from the synthesized netlists ``build/synth/txc_slice/synth.v`` and
``build/synth/txc_top/synth.v`` of the RTL at freeze (commit 3e75859, whose files match the
checksums that synthesis recorded for its inputs). Macros and the slice copies are not counted.
The netlists are flat. Registers and clock gates keep their unit in the instance name, and the
other cells have generated names, so each of those is counted with the unit whose registers,
macros or pins its fan-out reaches. A cell whose fan-out reaches only pins is counted with the
unit of the registers that drive it, and a cell whose fan-out reaches several units stands in
its own row.

.. list-table:: ``txc_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Registers and clock gates
     - Other cells
     - Total
   * - ``txc_req_buffer``
     - 307
     - 104
     - 411
   * - ``txc_tag_check``
     - 241
     - 614
     - 855
   * - ``txc_line_state``
     - 1,408
     - 7,769
     - 9,177
   * - ``txc_defer_fifo``
     - 81
     - 489
     - 570
   * - ``txc_read_head``
     - 169
     - 754
     - 923
   * - ``txc_fill_stage``
     - 2,143
     - 318
     - 2,461
   * - ``txc_bank_array``
     - 0
     - 1,051
     - 1,051
   * - pin registers and stage-3 reset copies
     - 329
     - 49
     - 378
   * - ties and buffers at the output pins
     - 0
     - 8
     - 8
   * - logic reaching several units
     - 0
     - 784
     - 784
   * - all
     - 4,678
     - 11,940
     - 16,618

.. list-table:: ``txc_top``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Registers and clock gates
     - Other cells
     - Total
   * - ``txc_req_xbar``
     - 2,240
     - 5,871
     - 8,111
   * - ``txc_miss_table``
     - 863
     - 1,982
     - 2,845
   * - ``txc_fill_router``
     - 1,084
     - 1,373
     - 2,457
   * - ``txc_gather``
     - 5,447
     - 11,551
     - 16,998
   * - ``txc_ring_node``
     - 398
     - 1,317
     - 1,715
   * - ``txc_core_ctrl``
     - 560
     - 1,246
     - 1,806
   * - ``txc_reset``
     - 18
     - 21
     - 39
   * - ties and buffers at the output pins
     - 0
     - 6
     - 6
   * - logic reaching several units
     - 0
     - 378
     - 378
   * - all
     - 10,610
     - 23,745
     - 34,355

Registers include 14 clock gates in the slice and 84 at the top. The slice's other cells sit
mostly in the line state, where the update logic of the 128 pending-read counters takes
7,769 cells. The bank array's cells are the port multiplexers in front of the
bank pins.

Release 1.1: the miss peak ECO
------------------------------

Release 1.1 added the ring register MISS_PEAK (offset 0x30, see *Copal-TXC interface*, section
Miss peak). It was made as an ECO on the finished top of release 1.0, so the slice and the
top's floorplan, placement, pins and clock tree stayed as they were signed off. The change is
21 registers at the top (7 peak bits, 7 snapshot bits behind the snapshot clock gate, 7 shadow
bits) and their cones. Its patches, the ECO stage and its sign-off configuration lived in
``eco/miss_peak`` and are kept in the release's commit (see the README's table of releases).
From release 2.0 on, the change is part of ``rtl/``, ``tb/`` and the reference model, and the
ECO's folder is gone.

Release 2.0: the 1.15 GHz grade
-------------------------------

Release 2.0 closes the same design at 869 ps (1.151 GHz) for the product's faster bin, as a
drop-in for the 1.06 GHz part. The function is release 1.1's, cycle for cycle: hit latency
stays at 12 cycles (9 for a lone request), the workload at 14.152 texels per cycle and
MISS_PEAK at 38. No stage is added on the hit path, and no queue, credit or arbitration
changes its cycle behaviour.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Name
     - What it is
   * - ``txc_slice_1150``, ``txc_top_1150``
     - sign-off configurations of the 1.15 GHz grade, built from the modules ``txc_slice`` and
       ``txc_top``, each with its own locked limits
   * - ``txc_slice``, ``txc_top``
     - the 1.06 GHz grade, the same databases signed off again against the limits of
       release 1
   * - ``core_clk``
     - 869 ps in ``func`` and 10 ns in ``shift``

The corner, OCV, uncertainty, skew, Vt cap, IR budgets, layers, reserved tracks and outlines
are those of release 1. The port budgets keep their share of the period:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.06 GHz
     - 1.15 GHz
   * - Core period
     - 943 ps
     - 869 ps
   * - ``req_``, ``tex_`` and other core ports (40%)
     - 377 ps
     - 347 ps
   * - ``l2_`` ports (55%)
     - 519 ps
     - 478 ps
   * - Top to slice, outside and inside (60% and 40%)
     - 566 and 377 ps
     - 521 and 348 ps
   * - Reset pins and crossings, one core period
     - 943 ps
     - 869 ps
   * - Data bank, other macro
     - 4 and 1.5 mW
     - 4.34 and 1.63 mW
   * - Registers at ports from the mean clock arrival (5% of the period)
     - 47 ps
     - 43 ps

Each grade has its own design descriptions (``designs/txc_slice_1150.json`` and
``designs/txc_top_1150.json``, from which the bench takes its period), its own constraints by
level and mode (``constraints/*_1150.*.sdc``) and its own sign-off folders. The shared parts of
each level's configuration stand in ``signoff/txc_slice.common.toml`` and
``signoff/txc_top.common.toml``. The Makefile names the grade that the flow builds (``GRADE``,
1150) and each grade's period, and the synthesis, the flow, the workload VCD and our own
scripts take them from there. The layout is built once, at 869 ps, and both grades sign off
the same databases. Each top configuration names its own grade's slice run as the slice's
report, so that power and IR never take the other grade's slice run from the same GDS.

The slice's shift constraints have no figure that depends on the core period, so
``constraints/txc_slice_1150.shift.sdc`` equals ``constraints/txc_slice.shift.sdc``.

The bench places the ring-side resets of ``reset_transfer`` 10.6 core cycles apart, the ring
cycle at 943 ps. At 869 ps a ring cycle is 11.5 core cycles, so the 1.15 GHz descriptions run
``reset_transfer`` with ``+ring_offsets=11``, which reaches ring cycle 9 of the transfer.

Drop-in
~~~~~~~

The top's outline, port positions and pin order (``doc/pins/txc_top.pins``), the slices'
outline (133.056 x 88.830 um) and their placement in the top are those of release 1.1, so the
2.0 top replaces the 1.1 top in the chip. The slice's outline is now written in its floorplan
script, since the 869 ps synthesis has 0.6% more cell area and the 52% rule would have grown
the outline by one width step (to 134.784 x 89.910 um, run B1). The synthesized slice starts at
52.6% of the fixed outline.

The chip's tree is balanced to the block as to a sink of 355 ps mean ``core_clk`` insertion at
SS and 212 ps at FF. This balance point is the mean arrival over the top's own registers and
RAMs (the slices' cells left out) in release 1.1, and sign-off's port budgets count from it. It
stays within 10 ps of those figures. A lower insertion would make every input path in the chip
late by the difference and gains nothing in sign-off. Over the whole block, the slices' cells
included, release 1.1 reads 349.3 ps and 207.1 ps, since the slices' own means are lower than
the top's, and that mean also stays within 10 ps of release 1.1's. The flat timing script
judges both sets and prints both.

Closing the grade
~~~~~~~~~~~~~~~~~

The first step is a trial: the 1.1 RTL synthesized at 869 ps and placed at both levels on the
1.1 floorplans, with the worst paths at SS listed by class. Each class that misses gets its fix
at its cause, cheapest first: SLVT where a path needs it (hold at FF read after every swap),
placement and floorplan, skew inside the levels within the 100 ps budget and the mean insertion
above, and last RTL restructured without changing cycle behaviour. The runs and their figures
are in ``runs/``.

Release 2.1: spare cells
------------------------

Release 2.1 puts spare cells into the base layers of both levels, so that a later functional
change can be made in the metal layers alone. Function, grades, chip floorplan and clock
balance are release 2.0's: the bench is unchanged, both grades sign off again on the 2.1
databases, and the outlines, the top's pins and pin order, the slices' places and the balance
point hold.

A spare group is one cluster of LVT cells whose inputs are all tied low through the group's
own TIELOx1, with every output open. No spare is on a clock tree, a scan chain or a repair
list.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Cells of a group
     - For
   * - 2 INVx2, 1 BUFx4
     - polarity, a long or heavily loaded ECO net, hold delay
   * - 2 NAND2x1, 2 NOR2x1
     - gating and decode
   * - 1 AOI22x1, 1 OAI22x1
     - a 2:1 select with one inverter, an and-or term
   * - 1 XOR2x1
     - compare and count
   * - 2 SDFHx1
     - state, scan-capable, with D, SI, SE and CLK tied low until a change uses them
   * - 1 TIELOx1
     - the group's tie-low net

The library has no MUX2 and no gate-array filler, so a select is built from the AOI22 or OAI22
and an inverter, and every spare is a whole cell of the base. The cells of a group are
``spare_g<group>_<cell>`` (``flop0``, ``flop1``, ``tielo``, ``inv0``, ``inv1``, ``buf0``,
``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi0``, ``oai0``, ``xor0``) and its net
``spare_g<group>_tie``. A group stands in three rows, about 2.7 um wide, with two sites between
cells, so each cell of five or more signal pins keeps its site of padding.

Groups stand on a regular grid over each level's rows, at a pitch of at most 20 um in x and y.
The place stage derives the grid from the rows, macros, halos, taps and blockages that it
finds in the database, moves a point that falls on one of them to the nearest free spot within
half a pitch or drops it, and adds groups until every point of every row lies within 19 um
(Manhattan) of a group's centre, so every register is within 20 um. The groups are created
after the scan chains are stitched and before timing-driven placement, which places the logic
around them, and they are fixed. The tie nets carry ``dont_touch`` so that no repair buffers
them. The spare flops carry none, since the tree builder stops on a flop that has one.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Grid
     - Groups and cells
     - Farthest register
   * - ``txc_slice``
     - 7 x 5 at 19.01 x 17.77 um
     - 31 and 403 (2.4% of the slice's cells), in each copy
     - 18.39 um
   * - ``txc_top``
     - 15 x 3 at 19.74 x 16.20 um over the spine
     - 45 and 585 (1.6%)
     - 18.17 um

The floorplan's starting utilization is counted on the synthesized netlist as before, and the
spares' share of the core stands beside it. The spares are counted apart in each level's cell
figures and in the Vt mix.

Every project script that finds registers by name or by ``all_registers`` leaves out the cells
named ``spare_g*`` whose pins are all on their group's tie net, prints how many it left out,
and still fails on any other cell: the stage's constraint check, the stitcher, the CI chain
check, the views' constraints check, flat timing's unclocked count, the scan shift check and
the CI equivalence proof. The spare report stands in for the cells left out.

A spare report of each level's finished layout (``make flow-spares-txc_slice``,
``make flow-spares-txc_top``, run by ``make signoff``) lists every group and cell with its
master and place and fails on a missing, moved or connected spare. It also gives, for each
group, the worst setup slack at 869 ps (SS) among the registers within 20 um of it. One LVT
spare stage with its detour to a group costs about 40 to 50 ps at SS, and a metal-only change
cannot resize, swap Vt or add a buffer, so the reach of the spares is stated by that slack as
well as by distance.

The clock balance holds as in release 2.0. The tree builder balances the slices' clock pins by
their views' insertion anywhere within its skew bound, and with the spares in it brought the
clock to them 24 ps early, so the slices' registers ran 31 ps ahead of the top's. After the tree,
the top's clock stage puts buffers beside each slice pin until the slices' registers, at the
mean insertion that the slice writes with its slow view, reach the top's own registers' mean at
SS. The flat timing script judges the top's own mean against the balance point and the whole
block's against release 1.1's.


Release 2.2: the counter freeze
-------------------------------

Release 2.2 adds CTRL[9] ``freeze``, which holds the ring-side shadows of REQUESTS to
TEX_TRANSFERS and of MISS_PEAK while the driver reads them, so that one read pass returns
values that the core held in one cycle (*Copal-TXC interface*, section Counter freeze). The core keeps
counting, snapshots keep landing, and STATUS keeps following the core. Only the ring node
changes.

The change is the first one made in the metal layers alone. It is an ECO on the finished top of
release 2.1 that rewires nine cells of one spare group and adds, removes, moves and resizes no
cell, so the base layers (cells, places and fill), the pins, the pin order and the outline stay
release 2.1's. The slice is not touched. Main's ``rtl/``, ``tb/``, model and flow stay release
2.1's, so ``make`` rebuilds the 2.1 databases exactly. The RTL, bench and model changes are
patches in ``eco/counter_freeze``, applied to a copy under ``build/``, and the ECO is a scripted
stage on the 2.1 finish database (``eco/counter_freeze/eco.tcl``).

In the ring node's netlist every shadow takes its snapshot bit through an AO32 whose A2 is the
load and whose B2 is the hold (ring reset released and no snapshot landing). Both come from one
hold net through a tree of buffers and inverters, which also feeds the ready and done shadows.
The ECO finds that tree, count_enable's next-state gate (for the CTRL write decode) and the
gate of the taken data bit 9 by their structure, and fails if any of them differs from what it
expects.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Spare
     - Function
     - Connection
   * - ``flop0`` (SDFHx1)
     - freeze
     - nearest ``ring_clk`` leaf, the scan enable of the flop there, last in the ring chain
   * - ``aoi0``, ``nor0``
     - next state: reset released and (CTRL write ? ``ring_in_data[9]`` : freeze)
     - count_enable's hold and write terms, the ring reset
   * - ``inv0``
     - freeze from the flop's QN
     -
   * - ``inv1``, ``oai0``
     - gated hold = hold or (reset released and freeze)
     - the hold tree's root moves to the gated hold; the ready and done shadows stay on the
       hold and its inverse
   * - ``nand0``, ``nor1``, ``xor0``
     - read-back: the inverse of taken data bit 9 flipped for a read of offset 0x04 under freeze
     - the read decode and the offset decode of the ring node

The read-back uses the XOR because the old decode gives 0 in bit 9 of a CTRL read, so flipping
the inverted bit there gives freeze and leaves every other read as it was. The group's
``buf0`` stays tied: the freeze flop's data path from ``ring_in_data[9]``, whose minimum input
delay is 0, meets hold at FF by 66 ps on the placement's estimate, above the flow's 10 ps
margin, so no delay cell is needed.

Only the nets that the change makes or rewires are routed, with every other net held as the
finish stage holds the trunks, and so are the held nets whose wires on M1 and M2 cover a used
spare's pins, which were open when 2.1 was routed. The ECO report lists the used spares, the
added clock sink and every new, changed and released net, and the ECO writes the list of used
spares that our own scripts read. Every touched path is in the ``ring_clk`` domain or on the
ring ports, and the ECO's net timing gives each listed net's worst setup and hold slack at both
grades.

Release 2.2 is signed off by ``txc_top_1150_freeze`` (869 ps) and ``txc_top_freeze`` (943 ps),
each with its grade's locked limits and a ``[frozen]`` table that keeps the ports, pins, pin
order, outline, base layers, clock tree (with the freeze flop as the one added sink) and the
M8 and M9 wiring of the 2.1 top. Their goals allow no cell added, removed, resized or moved,
and bound the rerouted nets by the ECO report's count.

Release 2.3: invalidate done
----------------------------

Release 2.3 is release 2.2 with the ring node's done rule of section Ring node and handshakes,
under which writes to CTRL no longer hold off invalidate_done. It adds no feature and changes no
other unit.

The change is a second ECO in the metal layers alone, made on release 2.2's finished top as
release 2.2 was made on 2.1's. It wires one spare flop and eleven spare gates and adds, removes,
moves and resizes no cell, so the base layers, pins, pin order and outline are still release
2.1's. Its patches and stage are in ``eco/invalidate_done``, applied after those of the
counter freeze, and ``make`` builds the two ECOs in turn. The ECO finds CMD.invalidate's and
invalidate_done's next-state gates, the completion's OR5, the gate of the word's invalidate
bit, the load's OR3, snap_clean's OA332 with the load-or-reset OR2 that it shares with
snap_fresh, and cfg_pending's OA331, by their structure, and fails if any of them differs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Spare
     - Function
     - Connection
   * - ``g26_flop1`` (SDFHx1)
     - ``clear_owed_q``, set by the ring reset and by a done without a CMD write of 1, cleared
       by a load
     - nearest ``ring_clk`` leaf, the scan enable of the flop there, last in the ring chain
       behind the freeze flop
   * - ``g26_buf0``
     - the flop's QN, buffered
     - the loads in groups 41 and 11 and the ring chain's port, which the x1 output alone
       drove with slews over the limit at SS
   * - ``g41_inv0``, ``g41_inv1``
     - owed from the flop's QN, the completion from its inverse
     -
   * - ``g26_nand1``, ``g41_aoi0``, ``g41_nand0``
     - next state: ring reset or (completion and no request written) or (owed and no load)
     - ``ring_in_data[0]`` and the CMD write, the load's inverse, the released reset
   * - ``g41_nor0``
     - the word's invalidate bit, request and not owed
     - B1 of the bit's AO32, in place of the request
   * - ``g41_nor1``
     - a load of a word with request 0
     - the OR2 that clears snap_clean and snap_fresh, in place of the load
   * - ``g11_aoi0``
     - a snapshot request is clean: (idle or bit 8 of the word) and the reset released
     - A2 and A3 of snap_clean's OA332; its B2 and B3 take the load's inverse and the word's
       new bit
   * - ``g11_nor0``, ``g11_nor1``
     - a load that ends the pending transfer: load and not (owed and request)
     - A2 and A3 of cfg_pending's OA331
   * -
     - done waits only while the word is owed
     - A and B of the completion's OR5 take owed in place of the transfer state and the pending
       transfer

The groups are taken in order of their distance from those gates, after the free cells of group
26. Every path that the change makes or rewires is in the ``ring_clk`` domain or on the ring
ports, but for the word's invalidate bit (``cfg_data_q[8]``), whose QN gains a load and crosses
into the core under the bound of one core period. The new flop's data path from
``ring_in_data[0]``, whose minimum input delay is 0, is timed for hold at FF on the placement's
estimate before routing. Routing is as release 2.2's: the changed nets, and the held nets whose
wires on M1 and M2 cover a used spare's pins, with every other net held. Those held nets are
core nets, and the ECO's net timing gives their slack at both grades.

Release 2.3 is signed off by ``txc_top_1150_inv_done`` (869 ps) and ``txc_top_inv_done`` (943
ps), each with its grade's locked limits and a ``[frozen]`` table that keeps the ports, pins, pin
order, outline, base layers, clock tree (with the new flop as the one added sink) and the M8
and M9 wiring of the 2.2 top. Their goals allow no cell added, removed, resized or moved, and
bound the rerouted nets by the ECO report's count. The stage's list of used spares holds release
2.2's rows and then its own, and our own scripts read it as they read release 2.2's.
