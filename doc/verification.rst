Verification
============

One self-checking testbench, ``txc_tb``, drives ``txc_top`` at its ports and judges every
transfer against *Copal-TXC interface*. Sign-off runs it at both levels from the run lists in
``designs/txc_top.json`` and ``designs/txc_slice.json``. At ``txc_top`` it judges the whole
design. At ``txc_slice`` the same bench judges the slice where it stands (instance
``dut.u_slice0``), so its coverage and mutants count the slice. Neither level has an extra
bench, and 12 runs are the most that sign-off allows, so both lists run the latency quads at
the end of ``+test=directed``, which *Copal-TXC interface* names as the run that prints the
figure. The two lists are the same. The bench runs in Verilator on
the RTL (sign-off's bench check), and sign-off's gatesim check repeats every run on the
synthesized and the final netlists, from three random start states and from all ones. The
three runs that start at the minimum reset lengths (``+test=reset``, ``+test=reset_misses`` and
``+test=reset_ring_first``) also pass ``+verilator+rand+reset+2``, so they start from a random
state on the RTL as well, where the bench check otherwise starts every flop at 0. Together the
runs take about 18 s on the RTL against the 40 s that sign-off allows.

Bench
-----

Each texel is a fixed hash of its line address and texel number, so a texel read from a wrong
line, row, bank or word half shows as a mismatch. The bench keeps its own random generator,
so ``+seed`` alone fixes the stimulus, and every input changes at the falling edge, so a path
from an input to an output shows between edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``txc_tb``
     - clocks (``core_clk`` from ``+period_ns``, ``ring_clk`` at 10 ns with a 3.217 ns offset),
       the resets, the watchdog, the run selected by ``+test``, and the line
       ``RESULT ... PASS`` and ``BENCH PASS`` or ``BENCH FAIL`` at the end
   * - ``txc_request_driver``
     - offers quads on ``req_`` and holds each until it is taken, with random payload while
       ``req_valid`` is low
   * - ``txc_scoreboard``
     - records every accepted quad, drives ``tex_ready``, checks each ``tex_`` transfer for
       order, data, enables and zero lanes, measures latency and counts the extra bank cycles
       that the selects need, and forgets the quads in flight from the fourth edge of a core
       reset. It judges nothing and holds ``tex_ready`` low until the first core reset
   * - ``txc_l2_model``
     - answers ``l2_req_`` with two beats after a programmable latency, beat gap and beat
       order, interleaved or in order, with random ready and valid. It drops every outstanding
       request when ``core_rst_n`` is low, injects beats for ids that are not outstanding (in
       ``+test=reset`` one from the first edge after each core reset, held at ``l2_fill_``
       until taken), and fails an id reused while outstanding, a line requested twice and more
       misses than the configured limit. Until the first core reset it holds ``l2_req_ready``
       and ``l2_fill_valid`` low
   * - ``txc_ring_master``
     - sends ring packets, checks that each one returns with its ack, data or pass-through,
       and judges every STATUS and CMD read against the windows of *Copal-TXC interface*,
       section Configuration and snapshot handshakes. STATUS.config_current is not judged in
       reads of the state before the first core reset
   * - ``txc_port_monitor``
     - fails a core handshake or payload output that changes between core edges and a ring
       output that changes between ring edges, a port open while its logic is in reset (from
       the fourth core edge that sees ``core_rst_n`` low through F15, and on the ring from H3
       through G4), and a valid withdrawn or a payload changed before ready. It counts whether
       the access waiting at ``req_``, ``l2_fill_`` or ``ring_in_`` is taken at the first edge
       that opens it. The core rules apply from the first core reset and the ring rules from
       the first ring reset, since a domain that has not been reset since power-up is held to
       none. The rule on changes between edges applies from time 0
   * - ``txc_tb_pkg``
     - quad and packet types, register offsets, the texel hash, the random generator, the
       expected data of a quad and its extra bank cycles

Runs
----

Cycle counts are those of sign-off's bench check on the current RTL (the frozen RTL with the
gather's changed output stage), which gives the same counts at both levels.

.. list-table::
   :header-rows: 1
   :widths: 16 42 32 10

   * - Run
     - Drives
     - Checks
     - Cycles
   * - ``+test=directed``
     - first and second touch of lines, secondary hits on a reservation, round robin in set 5
       of slice 2, four pending ways in one set with a fifth tag, bank conflicts, beat 1 before
       beat 0 into a used way, a victim next to a held way, interleaved beats of 16 and 24
       misses, beats for ids that are not outstanding, the protocol models' cases
       (*Protocol models*), and last lone hits to every slice, quads over four slices, quads of
       four requests to one slice and to one line, and one missing quad
     - lowest free id after reset, miss counts, in-order tag stall that holds no other slice,
       TAG_STALLS, BANK_CONFLICTS, DROPPED_BEATS, held lines unchanged, all counters, and a lone
       hit and a quad over four slices in at most 9 cycles. Prints ``FIGURE hit_latency_cycles``
       (12), which the top's goal holds at 12 at most
     - 24,574
   * - ``+test=limits``
     - miss table full at miss_limit 64, 5, 0 and 100, each deferred FIFO full, the quad-order
       FIFO full, ``tex_ready`` low for 500 cycles, 600 all-hit quads of four requests to one
       slice, and one slice's head busy while fills for two slices interleave
     - outstanding misses equal to the limit, at least 128 entries taken before each FIFO
       stops the port, ``req_ready`` low under backpressure, at least 15.0 texels a cycle on
       the one-slice stream (the reference model gives 15.71, measured 15.69), mean fill wait
       at most 3 cycles and 120 quads in at most 1,000 cycles (measured 0.27, 0.20 and 713)
     - 9,123
   * - ``+test=random +seed=1``
     - 6,000 random quads on a small pool of lines that moves over the sets, same-line
       requests, footprints, partial enables and empty quads; L2 beats in request order, beat 0
       first, latency 5 to 60; random ready on every port; random ring operations and stray
       beats alongside
     - every transfer, every ring packet, register values, all counters at the end
     - 27,066
   * - ``+test=random +seed=2``
     - as seed 1, with beats interleaved, either beat first, latency 1 to 150
     - as seed 1
     - 46,292
   * - ``+test=reset +verilator+rand+reset+2``
     - power-up from a random state with both resets from time 0 at exactly their minimum
       lengths (``core_rst_n`` 64 core cycles, ``ring_rst_n`` 8 ring cycles), then 20 resets in
       random traffic (7 core alone, 7 ring alone, 6 both), each in the cycle after a transfer
       on one of four ports, at five phases of a core cycle, each at its minimum length plus 0
       to 0.87 core cycle, with CTRL away from its default and, for ring resets, a CTRL write
       waiting at the closed ring port. After each core reset the L2 model holds a beat for an
       id that is not outstanding at ``l2_fill_`` from the first edge after the release
     - CTRL, STATUS and all counters after power-up, port windows, the first open cycle of
       ``req_``, ``l2_fill_`` and ``ring_in_`` (13 beats, each taken in the first cycle of
       ``l2_fill_ready``), CTRL and STATUS afterwards, all counters after each reset, the
       beat in DROPPED_BEATS
     - 29,007
   * - ``+test=reset_transfer``
     - measures a CTRL transfer from the ring to the core (105 core cycles), then resets
       at each offset into such a transfer: core alone at every core cycle from 0 to 114, ring
       alone and both at every ring cycle from 0 to 9
     - the quad waiting at ``req_`` taken in the first open cycle, CTRL after the reset (the
       new value after a core reset, the default after a ring reset), STATUS, counters
     - 100,237
   * - ``+test=reset_misses +verilator+rand+reset+2``
     - power-up from a random state with the core reset alone from time 0 for exactly 64 core
       cycles, the ring domain left as it powered up, then the ring reset alone for exactly 8
       ring cycles from the next ring edge. 72 misses with fills held, so 64 are outstanding,
       then each reset kind at its minimum length. The snapshot period measured by counter
       reads on every ring edge (6 to 7 ring cycles), then 114 resets while counters are read
       back to back, placed from a snapshot landing pinned to one ring edge: the core reset
       alone at each of 96 core cycles, the ring reset alone and both at each of 9 ring
       cycles, which is one snapshot period and two ring cycles more
     - CTRL, STATUS and all counters after power-up, nothing kept by the L2 and nothing
       resent after a core reset, every line misses again, the 8 waiting misses sent after a
       ring reset. Shadows keep their values through a core reset and read 0 ten ring cycles
       after it. After a ring reset alone they read 0 until the kept counts appear and the
       counts from then on, and after both they read 0. All counters after every reset
     - 87,384
   * - ``+test=reset_ring_first +verilator+rand+reset+2``
     - power-up from a random state with the ring reset alone from time 0 for exactly 8 ring
       cycles while ``core_rst_n`` stays high and the core runs as it powered up. A CTRL read
       waits at the closed ring port, and ID, CMD, STATUS, CTRL, a write for another node, 12
       STATUS reads and a counter read follow on consecutive edges. The core reset alone for
       exactly 64 core cycles starts 24 ring cycles after the ring release, after the default
       transfer has landed, with random quads offered from its tenth cycle and a beat for an
       id that is not outstanding held at ``l2_fill_`` from the release. Then random traffic
       with ring operations, at miss_limit 5 and at 64
     - before the core reset only the ring side: the waiting read taken at the first open
       edge (G6) with the CTRL default, then ID, CMD, STATUS.invalidate_done, CTRL and the
       write for another node. From the core reset on, the port windows, the ports open within
       8 ring cycles of ``core_rst_n`` rising (F18), the quad and the beat taken in the first
       open cycle, CTRL, STATUS and all counters after power-up, every transfer of the
       traffic and all counters after each round
     - 6,292
   * - ``+test=invalidate``
     - invalidates idle, with traffic in flight, with quads still offered, with quads queued in
       the crossbar and misses waiting for ``l2_req_ready``; a core reset during an invalidate,
       an invalidate right after a core reset, a core reset right after done, a ring reset
       during an invalidate
     - no quad taken while an invalidate is pending, every line misses afterwards, CMD and
       STATUS on reads at consecutive ring edges
     - 10,216
   * - ``+test=registers``
     - node id 0xA7, every register after reset, CTRL writes, writes to read-only and unlisted
       offsets, packets for other nodes, a burst of 16 packets, counting on and off, CMD
     - reset values, read-only registers unchanged, packets for other nodes unchanged, one
       packet a cycle through the node, exact counter values, count_enable, STATUS after CMD
     - 7,161
   * - ``+test=victims``
     - every set of every slice filled, hits back to back on one line, a hit then a miss in one
       set, every line replaced, 8 to 23 pending reads on every line, 100 reads held on one
       line, and round robin after eight core resets, round r in sets r + 3, r + 11, r + 19 and
       r + 27, each set taking 1 to 3 further misses before its reset
     - the victim chosen in each case by the miss counts that follow, no miss while every way
       of a set has a reader, and round robin from the reset value of every one of the 32 set
       pointers: the first line of a set, missing again with every count at zero, takes way 1
       and evicts the second line rather than way 0, the lowest free way
     - 27,448
   * - ``+test=workload``
     - the sustained workload of *Sustained workload*, 16,384 quads of bilinear footprints
       along a 256 x 256 raster
     - 262,144 texels, one miss per line (4,096), no bank conflict in the reference, all
       counters. Prints ``FIGURE texels_per_cycle`` (14.152), which the top's goal holds at 13
       at least
     - 18,932

The VCD of the workload for the flow's IR analysis comes from the same bench, run on the
finished netlists by ``make power-vcd-txc_slice`` and ``make power-vcd-txc_top``
(``tests/power``). It writes 2,048 cycles from the 4,096th quad and is not one of the 12 runs.

Release 1.1: MISS_PEAK
----------------------

Release 1.1 adds MISS_PEAK at ring offset 0x30 (*Copal-TXC interface*, section Miss peak). Its
bench cases were first a patch to the bench for the ECO of release 1.1, and from release 2.0 on
they are part of ``tb/``. The cases join existing runs, so no run is added.

Every read of MISS_PEAK is held to bounds that the bench takes from the ports:

- Bits 31 to 7 read 0.
- The value is at most the highest miss_limit in force while a miss waited at ``l2_req_`` since
  the last core reset. Until 10 ring cycles after a core reset ends, the bound from before the
  reset also holds.
- With no reset in its window and count_enable at 1 since the last core reset, the value is at
  least the most misses that the L2 model held at once 10 ring cycles before the read. The block
  counts a miss from its id, so it can hold two more than the L2 model (the request and staging
  registers), and this is only a lower bound.

Exact values come from cases with no traffic or with fills held.

.. list-table::
   :header-rows: 1
   :widths: 16 42 32 10

   * - Run
     - Drives
     - Checks
     - Cycles
   * - ``+test=limits``
     - MISS_PEAK read on every ring edge while the first 64 misses take ids, with
       ``l2_req_ready`` high in a fifth of the cycles (62 reads, 6 steps)
     - every read within the bounds, never falling and at most two above the L2 model's count,
       at least 4 steps, 64 with the table full and 64 at the end of the run
     - 9,410
   * - ``+test=random`` (both seeds)
     - 8% of the random ring operations read MISS_PEAK (16 reads in each run), and the unlisted
       offsets that they read start at 0x34
     - the bounds
     - 27,066 and 46,292
   * - ``+test=reset +verilator+rand+reset+2``
     - MISS_PEAK on consecutive ring edges through each of the 20 resets, from before the reset
       for the core reset alone. At each ring reset the read waits at the closed ring port ahead
       of the CTRL write. Then, with no traffic, 24 misses at once, a core reset alone,
       miss_limit 6 with 24 misses held, and a ring reset alone
     - 0 after power-up. Through a core reset alone the value never falls up to the first ring
       edge after the reset, which each of these resets reads. The read at the first open ring
       edge after a ring reset reads 0. After a ring reset alone the reads show 0 until the
       kept peak lands and never less than the L2 model's count at the reset. With no traffic
       the peak before the core reset (24) is read until 0 appears and 0 from 10 ring cycles
       after the reset, the peak is exactly 6 at miss_limit 6, and after the ring reset it
       reads 0 and then 6. 731 reads in all
     - 32,792
   * - ``+test=reset_misses +verilator+rand+reset+2``
     - MISS_PEAK as a seventh offset of the shadow reads through each reset of the snapshot
       sweep
     - 0 after power-up, and the counters' rules for each reset against the peak read before
       it (4 in each trial)
     - 101,244
   * - ``+test=reset_ring_first +verilator+rand+reset+2``
     - a MISS_PEAK read after power-up and after each traffic round, then the cases of
       ``+test=reset`` with no traffic, at miss_limit 5
     - the bounds, then as in ``+test=reset`` (28 before the core reset, exactly 5 at
       miss_limit 5)
     - 8,010
   * - ``+test=registers``
     - MISS_PEAK after reset and after writes of 0xFFFF_FFFF and 0x5A5A_000C, 32 misses held
       with count_enable at 0, then CTRL written with miss_limit 8 and count_enable 1 while the
       32 are outstanding, then the fills. Offset 0x38 replaces 0x30 in the unlisted offsets,
       and 0x31 to 0x33 are read with the peak at 32
     - 0 after reset and after the writes, the earlier peak (16) kept with counting off, 32 once
       count_enable is set with the lower limit and still 32 after the fills, 0 at the unlisted
       and unaligned offsets
     - 8,667
   * - ``+test=workload``
     - MISS_PEAK read after the run
     - 38, the reference model's figure for the sustained workload (the L2 model held at most 36
       at once)
     - 18,964

Two runs change beyond their new reads. In ``+test=reset`` the packet that waits at the closed
ring port through each ring reset is now the MISS_PEAK read, and the CTRL write behind it is
taken at the next edge. In ``+test=reset_misses`` the read after power-up moves the later traffic
against the ring clock, so the snapshot period is measured as 6 to 8 ring cycles and the sweep
grows to 127 resets (107 core and 10 ring offsets). The other runs keep their cycle counts, so
the 12 runs take 21,188 cycles more than with the bench of release 1.0 (5.4%), about 7 s in all
on the RTL in sign-off's bench check.

We saw each new check fail once on a hand-made copy of the patched RTL in the build folder, run
through the 12 runs in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Copy of the RTL
     - Runs that fail
     - First error
   * - ``miss_peak_q`` not cleared by a core reset
     - ``+test=reset``, ``+test=reset_misses``, ``+test=reset_ring_first``
     - MISS_PEAK reads 123 after power-up (the random start), above 0
   * - ``shadow_peak_q`` not cleared by a ring reset
     - ``+test=reset``, ``+test=reset_misses``, ``+test=reset_ring_first``
     - MISS_PEAK reads 32 at the first open ring edge after a ring reset alone
   * - the peak bits of the snapshot word clocked in every core cycle
     - ``+test=reset``, ``+test=reset_misses``
     - MISS_PEAK falls from 3 to 0 during a core reset alone (4 of the 7 in traffic and the one
       with no traffic in ``+test=reset``, 20 core reset offsets of the sweep)
   * - the peak updated with count_enable at 0
     - ``+test=registers``
     - MISS_PEAK reads 32 with counting off, expected 16
   * - bit 7 of the read value set
     - every run that reads MISS_PEAK
     - bits 31 to 7 set

On the ECO configuration sign-off's mutants caught 29 of 30, and the survivor is mutant 10, the
lost reset of ``inv_req_q`` in the core control unit (line 108 of the patched file), which
section Mutant survivors finds equivalent at the ports. None of
the 30 mutants fell in the MISS_PEAK logic, so the copies above are what shows that its checks
bite. Coverage stays at 100% of lines and branches. A torn snapshot word cannot appear in
zero-delay simulation, where the whole word loads in one edge. The copy whose peak bits load in
every cycle is caught only where a snapshot lands during a core reset, which the sweep of
``+test=reset_misses`` does at every offset. Under random traffic the lower bound is loose by up
to two, and exact values are checked only with no traffic or with fills held.

Release 2.0: two periods
------------------------

The bench of release 2.0 is release 1.1's, unchanged, and it takes its period from the design
description that sign-off hands it (``+period_ns``). The same twelve runs pass at 943 ps
(``txc_slice``, ``txc_top``) and at 869 ps (``txc_slice_1150``, ``txc_top_1150``), with the same
figures: 14.152 texels per cycle, a hit latency of 12 cycles and MISS_PEAK 38 on the
workload. Every figure of the bench is counted in cycles, so none moves with the period. Each
run's log names the period it applied (``SIGNOFF clock core_clk 0.869000``).

The bench places the ring-side resets of ``+test=reset_transfer`` at 3 + 10.6 j core cycles
after the ring takes the CTRL write, a constant written for a ring cycle of 10.6 core cycles at
943 ps. At 869 ps a ring cycle is 11.5 core cycles, so the ten offsets of the default run reach
ring cycles 0 to 8 of the transfer, two of them in cycle 2, and cycle 9 is never hit. The
1.15 GHz descriptions pass ``+ring_offsets=11``, and the eleventh offset (109 core cycles) falls
in ring cycle 9. The bench prints no ring cycle for an offset, so these cycles come from its
offsets and the two periods, not from its log. The constant stays as locked, and this is a
weakness of the bench: at 869 ps the ring-side resets are spaced unevenly and cycle 2 is hit
twice.

Release 2.2: counter freeze
---------------------------

Release 2.2 adds CTRL[9] freeze (*Copal-TXC interface*, section Counter freeze). It is an ECO,
so ``tb/`` stays release 2.1's and the freeze cases are a patch to the bench in the ECO's
folder, which make applies to a copy together with the RTL patch. The cases join existing runs,
so no run is added.

A held value, and a read after the clear, is judged against the counts that the ports have
shown, which the bench samples in every core cycle:

- Every counter is at most what the ports had shown by the edge: REQUESTS, and HITS plus
  MISSES, the enabled requests taken, FILL_BEATS the beats and DROPPED_BEATS the stray beats
  that the L2 model saw taken, BANK_CONFLICTS the extra bank cycles that the scoreboard counts,
  TEX_TRANSFERS the transfers.
- MISSES is at least the L2 requests and TEX_TRANSFERS at least the transfers seen 11 ring cycles
  before the edge, the bound's 10 and one for the counting, while count_enable has been 1 since
  the last core reset.
- MISS_PEAK keeps the bounds of section Release 1.1.
- A held set comes from one core cycle, so HITS plus MISSES is at most REQUESTS and FILL_BEATS at
  most twice MISSES.

The ports give no lower bound for a count whose event can wait in the block for any time, so
under traffic REQUESTS, HITS, FILL_BEATS, DROPPED_BEATS and BANK_CONFLICTS are held from above
only, and TAG_STALLS, which the bench does not count, only to never falling. Exact values come
from cases with the block quiet, where the bench's counts are the core's.

.. list-table::
   :header-rows: 1
   :widths: 16 42 32 10

   * - Run
     - Drives
     - Checks
     - Cycles (869 ps)
   * - ``+test=random`` (both seeds)
     - every tenth random ring operation is a freeze under traffic: the write, all nine shadows,
       CTRL, 10 to 30 ring cycles, all nine again, the clear and 27 reads behind it (10 and 14
       freezes at 869 ps, 9 and 15 at 943 ps)
     - both reads of a shadow equal, the bounds at the freeze edge, the held set, CTRL bit 9,
       reads after the clear never below the held value and within the bounds of any read from
       the 11th edge on. Every freeze moved on after its clear
     - 32,018 and 43,444
   * - ``+test=registers``
     - CTRL written with freeze alone (set and cleared), with 0xFFFF_FFFF, 0xFFFF_FDFF and
       0x215. Then, from the block quiet, freeze through counting off, 16 misses at miss_limit 8,
       44 at once at 64 with a fifth line stalled in one set, a bank conflict and a stray beat,
       and the clear with 27 reads on consecutive ring edges
     - STATUS.config_current 0 at the edge after a write of freeze alone and 1 within 10 edges,
       CTRL 0x340, 0x37F, 0x17F and 0x215, exactly 8 misses outstanding at the limit and 44
       after it, all nine shadows held exactly, and after the clear the held or the new value
       up to the 10th edge and the exact new value from the 11th (REQUESTS 24 to 71, MISS_PEAK
       32 to 44, TAG_STALLS moved)
     - 15,470
   * - ``+test=invalidate``
     - freeze, traffic with misses in flight and an invalidate, then a second invalidate started
       under freeze with fills held, and freeze cleared while it waits
     - STATUS on consecutive edges until done with its windows, CMD 0 and STATUS 7 after each,
       every line missing after the first, the shadows held exactly through both, the counters
       exact after the clear
     - 14,653
   * - ``+test=reset +verilator+rand+reset+2``
     - with no traffic: a core reset under freeze, a freeze written at the first ring edge that
       sees ``core_rst_n`` high after a core reset alone (3.6 ns after the pin at 869 ps, 8.9 ns
       at 943 ps), a ring reset under freeze with a CTRL read waiting at the closed port and no
       write after it, and a freeze written in the first open cycle after a ring reset alone
       and after both, each followed by traffic under freeze and the clear
     - The values from before a core reset are held through it and after it, with CTRL bit 9
       still 1 and core_ready 1. After a ring reset CTRL reads 0x140 at the first open edge and
       the shadows 0 or the core's kept counts, those counts from 14 ring cycles on. A freeze in
       the first open cycle holds 0 in all 27 reads behind it and after the traffic, with
       core_ready 1. Every clear gives the exact counts from the 11th edge on
     - 42,996
   * - ``+test=reset_transfer +ring_offsets=11``
     - the CTRL write of every trial (147 at 869 ps, 137 at 943 ps) also sets freeze
     - CTRL read exactly after each reset, bit 9 kept by a core reset alone and cleared by a
       ring reset
     - 115,217
   * - ``+test=reset_misses +verilator+rand+reset+2``
     - freeze at a landing: hits every 15 core cycles, TEX_TRANSFERS read on every ring edge,
       the period measured, then 32 trials that aim the write at a pinned landing plus the
       shortest period (24) or one edge less (8)
     - the snapshot that landed at the write's edge held in each of the 24 trials, the value
       before it in the 8, the held value on every edge for 10 edges, the bounds after the clear
     - 107,023

The CTRL reads of the random ring operations and of every reset in ``+test=reset`` include
bit 9. The freeze at a landing measures a period of 6 ring cycles at both grades, and each write
aimed 6 edges after a pinned landing L met the next snapshot. Nothing can land between L and the write's edge, so a held value other
than L's is the snapshot that landed at that edge. The 12 runs take 459,539 cycles at 869 ps,
8.6% more than release 2.1's bench, and 7.2 s on the RTL in sign-off's bench check (8.3 s at
943 ps).

We saw each check fail once on a hand-made copy of the patched ring node in the build folder,
run through the 12 runs in Verilator. Every copy fails at least one run.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Copy of the ring node
     - Runs that fail
     - First error
   * - freeze gates nothing
     - both random runs, ``+test=reset``, ``+test=reset_misses``, ``+test=invalidate``,
       ``+test=registers``
     - FILL_BEATS held above the beats taken by the freeze edge
   * - freeze takes effect one edge early, so a snapshot that lands with the write is lost
     - ``+test=reset_misses``
     - no trial held the snapshot that landed at the write's edge
   * - freeze takes effect one edge late
     - ``+test=reset_misses``
     - TEX_TRANSFERS changes at the second edge of the freeze
   * - the clear skips the next landing
     - both random runs, ``+test=reset``, ``+test=reset_misses``
     - a read 11 or 12 edges after the clear still at the held value
   * - freeze not cleared by a ring reset
     - ``+test=reset``, ``+test=reset_transfer``
     - CTRL reads 0x340 at the first open edge after a ring reset
   * - the ready and done shadows gated with the counters
     - ``+test=reset``, ``+test=invalidate``
     - core_ready 0 under freeze after a ring reset, and the invalidate under freeze never done
   * - the ready shadow alone gated
     - ``+test=reset``
     - core_ready 0 under freeze after a ring reset
   * - MISS_PEAK not held
     - both random runs, ``+test=reset``, ``+test=invalidate``, ``+test=registers``
     - MISS_PEAK read twice under freeze differs
   * - the counters not held, MISS_PEAK held
     - as freeze gates nothing
     - as freeze gates nothing
   * - TAG_STALLS alone not held
     - both random runs, ``+test=reset``, ``+test=invalidate``, ``+test=registers``
     - TAG_STALLS read twice under freeze differs
   * - bit 9 reads 0
     - both random runs, ``+test=reset``, ``+test=reset_transfer``, ``+test=registers``
     - CTRL reads without bit 9 under freeze
   * - freeze set only with count_enable
     - ``+test=registers``
     - CTRL reads 0x015 after a write of 0x215
   * - no transfer for a write that changes freeze alone
     - ``+test=registers``, ``+test=invalidate``
     - STATUS.config_current reads 1 at the edge after the write

Sign-off's mutants check on the ECO's configurations gives 29 of 30 and 20 of 20 at both
grades, and the survivor is mutant 10 of section Mutant survivors, equivalent at the ports. None
of the 50 mutants falls in the freeze logic, and neither do those of three review draws
(``--seed`` 1 to 3), so the copies above are what shows that the freeze checks bite. Coverage
stays at 100% of lines (887) and branches (349).

What the cases leave out:

- A held value under traffic is bounded from below only for MISSES, TEX_TRANSFERS and MISS_PEAK,
  and a lower bound looks one ring cycle further back than the interface's 10. Exact holds come
  from the quiet cases only.
- The freeze at a landing relies on the shortest period seen in the same run. The interface gives
  no minimum period, so if a snapshot could land one edge sooner, a trial counted as a landing
  at the write's edge could have had it one edge earlier.
- The freeze at the first ring edge after a core reset is taken at one phase of the pin against
  the ring clock at each grade.
- No freeze meets traffic with count_enable at 0 or a core reset with traffic.
- The period measure of ``+test=reset_misses`` that release 2.1's bench prints reads 3 to 6
  ring cycles at 869 ps. The 3 is the first change against the bench's own count, not a period,
  and the freeze cases take their period from their own reads on every edge.

Reset tests
-----------

The specification asks for four kinds of reset test. The table gives the runs that cover each
and what they leave out.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Test
     - Covered by
     - Left out
   * - Each reset alone in mid-traffic
     - ``+test=reset`` (7 core and 7 ring resets in random traffic, each in the cycle after a
       quad taken, ``tex_valid``, ``l2_req_valid`` or a fill beat taken, at five phases),
       ``+test=reset_misses`` (each reset with 64 misses outstanding), ``+test=invalidate``
       (each reset during an invalidate), ``+test=reset_transfer`` (115 core and 10 ring
       resets with traffic)
     - nothing
   * - An access in the first cycle after each reset ends
     - ``+test=reset`` and ``+test=reset_transfer``. A quad waits at ``req_`` through every core
       reset and must be taken at the first edge with ``req_ready`` high, which came at F18 in
       each of the 122 core resets alone. A CTRL write waits at ``ring_in_`` through every ring
       reset and must be taken at the first edge with ``ring_in_ready`` high, then reads back.
       The first quad runs on a CTRL that differs from the default, which the L2 model's
       limit check holds. In ``+test=reset`` the L2 model also offers a beat for an id that is
       not outstanding from the first edge after each of the 13 core releases and holds it at
       ``l2_fill_``. It must be taken at the first edge with ``l2_fill_ready`` high and counted
       in DROPPED_BEATS, which held in all 13. ``+test=reset_ring_first`` does the same at
       power-up: a CTRL read waits at ``ring_in_`` through the ring reset, and a quad at
       ``req_`` and a beat at ``l2_fill_`` wait through the first core reset, each taken at
       the first open edge
     - nothing
   * - The resets at their minimum length, alone and together, from a random start state
     - every reset of the bench is 64 core cycles (60.352 ns) or 8 ring cycles (80 ns) long,
       plus up to 0.87 core cycle in ``+test=reset``. Both together assert in one cycle and
       each rises at its own minimum. Three runs start from power-up at exactly these lengths:
       ``+test=reset`` with both resets from time 0, ``+test=reset_misses`` with the core reset
       alone from time 0 while the ring domain runs as it powered up, then the ring reset
       alone, and ``+test=reset_ring_first`` with the ring reset alone from time 0 while the
       core runs as it powered up, then the core reset alone 24 ring cycles after the ring
       release. Each checks CTRL, STATUS and every counter after power-up and runs its traffic
       after it. They start from a random state on the RTL (``+verilator+rand+reset+2``) and,
       in gatesim, on both netlists from three random states and from all ones. On the final
       netlist of run T3 ``+test=reset`` and ``+test=reset_misses`` passed from gatesim's three
       random starts and from all ones. The later resets start from the states that random
       traffic leaves. The four-state check holds both resets together at their minimum from
       an all-unknown start, for the control outputs only
     - ``+test=reset_ring_first`` has not been through gatesim yet. Before its first core
       reset it judges only the ring side, because the core's ports, STATUS.core_ready,
       STATUS.config_current and the shadows are undefined then (*Copal-TXC interface*,
       section Resets). It places the core reset at one spacing from the ring reset. On the
       RTL from sign-off's seed, and from 40 seeds we tried, the random start leaves a 0 in
       the core's reset synchronizer or pipeline, so the core clears itself in its first
       cycles and its counters read 0 before the core reset. A core that runs with no reset
       at all comes from the all-ones start, which gatesim gives on both netlists. On the RTL
       with ``+verilator+rand+reset+1`` the run passed with REQUESTS reading 10 from that core
       before its reset
   * - The resets in each cycle of a transfer between the clocks
     - ``+test=reset_transfer`` for the configuration transfer from the ring to the core: core
       reset alone in each core cycle from 0 to 114 (the transfer measured 105), ring alone and
       both in each ring cycle from 0 to 9. ``+test=reset_misses`` for the snapshot transfer
       from the core to the ring: the snapshot lands every 6 to 7 ring cycles, and from a
       landing pinned to one ring edge by reads on every edge the core reset alone is placed in
       each of 96 core cycles, the ring reset alone and both in each of 9 ring cycles, which
       covers one whole snapshot period and two ring cycles more. Counters are read back to
       back through each reset (546 reads in core resets alone and 709 after them, 110 after
       ring resets alone and 110 after both)
     - nothing

The port monitor checks the closed windows on every reset of every run. After a core reset
alone the ports opened 18 edges after ``core_rst_n`` rose in all 122 resets of
``+test=reset`` and ``+test=reset_transfer``, within the interface's bound of 8 ring cycles.
The bench prints the worst reopening (86 cycles in ``+test=reset``, after both resets) but does
not judge it. ``+test=reset_ring_first`` judges the bound after its one core reset, where the
ports opened at F18 as well.

We saw each new check fail once on a hand-made copy of the RTL in the build folder, run through
the 12 runs in Verilator. A fill router that loses the beat taken in the first cycle of
``l2_fill_ready`` after a reset fails ``+test=reset`` (DROPPED_BEATS reads 0, expected 1) and
no other run. A ring node whose reset leaves the counter shadows fails ``+test=reset_misses``
(27 shadow reads after both resets, 3 in each of the 9 ring offsets) and no other run. A ring
node whose CTRL resets to 0x141 fails ``+test=reset_ring_first`` before the first core reset
(the waiting read and the later CTRL read) and after it. A ring node that starts the reload 12
ring cycles late fails ``+test=reset_ring_first`` on the bound (the ports opened 115.6 ns after
``core_rst_n`` rose), and also ``+test=reset_transfer``, ``+test=invalidate`` and
``+test=victims``, while ``+test=reset`` passes.

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Id
     - Case
     - Covered by
   * - R1
     - texel and request credit loops against their buffers
     - ``+test=workload`` (``FIGURE texels_per_cycle``), ``+test=limits`` (one-slice quads at
       15.0 texels a cycle or more, from the reference model's 15.71, and the busy-head stream)
   * - R2
     - beat 1 first, filled set before the last write
     - ``+test=directed`` (beat 1 first into a used way and a fresh line, interleaved beats,
       both beats back to back with the head waiting, a request that meets the last beat),
       ``+test=random +seed=2``, the Murphi models (*Protocol models*)
   * - R3
     - old beats after a core reset with 64 misses outstanding
     - ``+test=reset_misses`` (core reset with 64 outstanding, nothing resent, every line
       missed again), ``+test=directed`` (beats for ids 0, 1, 2, 50, 61 and 63 that are not
       outstanding, DROPPED_BEATS, held lines read back), stray beats in both random runs
   * - R4
     - handshake outputs moved by the asynchronous reset
     - ``+test=reset`` at five phases of a cycle and ``+test=reset_transfer``, with the port
       monitor's edge and window checks in every run
   * - R5
     - ports reopened before the pipeline and the reload
     - ``+test=reset`` and ``+test=reset_transfer``, first open cycle with CTRL away from its
       default
   * - R6
     - slice M6 tracks off the top's grid
     - the floorplan check (``slice_track_alignment``) and the rule report on the routed top
   * - R7
     - static IR drop of the top
     - sign-off's ir check at both levels on the workload's activity and the IR sum script
   * - R8
     - ``scan_en`` registered at the slice port
     - the scan shift simulation through all 37 chains
   * - R9
     - latency of four requests to one slice
     - ``+test=directed`` (``FIGURE hit_latency_cycles``)
   * - R10
     - fill credits of a slice whose head reads every cycle
     - ``+test=limits``, busy head with fills for two slices interleaved, against fixed bounds
       (mean fill wait at most 3 cycles, 120 quads in at most 1,000 cycles) rather than a
       figure of the reference model

Own scripts
-----------

These cover what the sign-off command does not measure. Each fails when it cannot run, when a
report section is missing or when a line does not parse.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Script
     - Entry
     - Checks
   * - Scan shift
     - ``tools/scan_shift.sh``, ``tests/scan``; ``make check-scan-slice``,
       ``make check-scan-top``
     - traces every chain from ``scan_out`` back to ``scan_in`` through the netlist, with only
       the reset synchronizers and the spare flops off the chains (8 chains in the slice, 37 at
       the top with the slice netlist in its four places), then shifts a 16-bit LFSR stream with runs of 0 and 1
       up to 16 long through all chains for twice the longest chain. Each output must stay
       unknown until its own length has flushed it and match the stream at every edge after
   * - Four-state reset
     - ``tools/four_state.sh``, ``tests/reset``; ``make check-four-state-slice``,
       ``make check-four-state-top``
     - RTL and netlists from an all-unknown start in four states, both resets together at
       their minimum lengths. 10 control outputs of the slice and 9 of the top must be known
       from the edge at which their reset has acted (at the top E3 or E6, H1 or H2) for 400
       cycles
   * - Flat timing
     - ``checks/flat_timing.tcl``; ``make check-flat-timing``
     - the top and slice netlists with each slice's SPEF under its instance path, ``func`` and
       ``shift`` at SS and FF: every instance linked, at least 99.9% of drivers annotated,
       setup and hold slack at least 0, no unclocked register but the spare flops, and core
       skew at most 100 ps over every ``core_clk`` register and SRAM clock pin. In ``func`` the
       mean arrival over the top's own registers and RAMs must stay within 10 ps of the balance
       point that the chip balances its tree to (355 ps at SS, 212 ps at FF), and the mean over
       every pin of the block within 10 ps of release 1.1's (349.3 ps and 207.1 ps)
   * - Vt mix
     - ``checks/vt_mix.py``; ``make check-vt-mix``
     - SLVT at most 32% of the kit's logic cells of each final netlist and of the whole (four
       slices and the top), tap, fill and decap cells counted apart
   * - IR sum
     - ``checks/ir_sum.py``; ``make check-ir-sum``
     - per rail, the slice's and the top's drops from the two sign-off reports add to at most
       3%, each level stays within its share (``ir_drop_pct`` of its locked limits), each report
       was judged against that share, and both reports rest on the same slice GDS and power
   * - Rule report
     - ``flow/rules``; ``make flow-rules-report-txc_slice``, ``make flow-rules-report-txc_top``
     - on the finished databases, with the rules derived from the kit at build time: zero
       signal segments on reserved tracks, padding intact, all trunk wiring on its named
       layers, and the top's nets over the slices on the slices' reserved tracks
   * - Spare report
     - ``flow/lib/spare_report.tcl``; ``make flow-spares-txc_slice``,
       ``make flow-spares-txc_top``
     - on the finished databases: every spare cell at the place and orientation that the place
       stage fixed, each group whole, every spare input on its group's tie net, which reaches
       nothing else, no spare output on a net, every register within 20 um of a group's centre,
       and each group's worst setup slack at SS among the registers in that reach
   * - Floorplan check
     - ``flow/check``; ``make flow-check`` in CI
     - slice utilization, 3:2 outline and snaps, bank pairs on the north edge, RAMs at the
       middle of the pin edge, macro orientation and halos, bank channel density, pins on the
       south edge on M5 tracks clear of straps, the clock pin at the centre, routing layers,
       reserved tracks closed, 8 balanced chains on ``scan_en``; top 6:5 outline, slice
       orientation, spine, plain channels of at most 12 um, west pin order, track alignment of
       the four copies, pin sides, reserved M7 tracks and routing layers

Release 2.1: spare cells
------------------------

The spare flops have every input tied low, so they are unclocked registers that nothing reads
and that no chain reaches. Each script that finds registers by name or by ``all_registers``
leaves out a cell only when it is named ``spare_g<group>_<cell>`` and every pin that it has
connected is on its group's net ``spare_g<group>_tie``. It prints how many it left out, and it
still fails on any other cell, a functional flop renamed into the pattern included. Each was
seen failing once on a scratch input built from the finished slice (the flop
``cfg_idle$_DFF_P_`` left unclocked, renamed ``spare_g99_flop0``, or an added flop on no
chain).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Script
     - Left out (slice, top)
     - Seen failing on
   * - stage constraint check
     - 62 and 90 clock pins
     - the unclocked flop (its clock pin and the endpoints behind it are listed)
   * - stitcher
     - 62 and 90 flops
     - the renamed flop (its clock is on ``core_clk``, not its tie net)
   * - CI chain check
     - 62 flops, 31 groups
     - the renamed flop, an added flop on no chain, an SE pin off ``scan_en``
   * - views' constraints check
     - 62 and 90 clock pins
     - the unclocked flop, the renamed flop
   * - flat timing's unclocked count
     - 338 clock pins (the top and four slices)
     - a top flop with its clock tied low
   * - scan shift check
     - 62 and 338 flops
     - the added flop, the renamed flop
   * - CI equivalence proof
     - 403 cells, 62 flops, 31 tie nets removed
     - the added flop (read by nothing), the renamed flop
   * - Vt mix
     - 403 and 585 cells counted apart
     - the renamed flop
   * - four-state reset
     - none; the spare flops stay unknown and are noted
     - the unclocked flop, whose output turns unknown

The equivalence proof in CI frees the registers of the placed slice rather than pairing them.
With the spares in, it passed an added functional flop that nothing read, so it now refuses any
register whose outputs nothing reads, spares aside. The spare report stands in for the cells
that the scripts leave out. It was seen failing on a scratch copy of the finished slice with
one spare moved by four sites, one spare output connected to a net and one spare removed (five
faults, run C3).

Release 2.2: used spares
------------------------

The counter freeze of release 2.2 is made on the 2.1 top from spare cells near the ring node.
Its stage lists the spares that it used in
``build/eco/counter_freeze/flow/txc_top/spares_used.tsv``, tab-separated with the header
``group cell master pin net`` and one row for each connected pin of a used cell
(``11 spare_g11_inv0 INVx2_ASAP7_75t_L A _21524_``). Every own script that
leaves spares out reads that list from the environment variable ``SPARES_USED``. Make gives it
``SPARES_USED_txc_top`` for the top and ``SPARES_USED_txc_slice`` for the slice, both empty
unless set, and only the ECO's top has a list. Each script judges every cell named
``spare_g<group>_<cell>`` in what it reads:

- a listed cell must have exactly the nets of its rows, and is then counted, traced and timed as
  any other cell;
- a cell that the list leaves out, with every connected pin on its group's tie net, is left out
  and counted as in release 2.1;
- a cell off its tie net that the list leaves out fails, and so do a listed cell that is still
  tied, a listed cell that is not there and a row whose pin is open or on another net.

Without a list no spare counts as used, so a 2.1 build gives the counts, reports and verdicts it
gave before, and an ECO'd top checked without its list fails. With a list, the spare report
gives each used cell's nets and writes a last column ``used`` (``used`` or ``free``) into the
level's spare list, which the views hand off.

We checked every script on scratch copies of the 2.1 top, built in the build folder with the
router's Tcl from the finished database, since the ECO's database does not exist yet:

- copy A: ``spare_g11_flop0`` takes every connection of the ring shadow flop
  ``u_ring_node.shadow_counter_q[114]``, which leaves the copy, so it is clocked from the
  ``ring_clk`` leaf ``clknet_leaf_8_ring_clk``, its SE is on the ``scan_en`` tree and its SI
  and QN are in chain 36 (``scan_in[36]`` to ``scan_out[36]``). ``spare_g11_inv0`` and
  ``spare_g11_inv1`` in series drive its D. The list has 9 rows;
- copy B: ``spare_g11_inv0`` and ``spare_g11_inv1`` alone, in series on the D of that shadow
  flop, which stays (4 rows);
- copy C: copy B with ``spare_g11_nor0``, its B still on the tie net, in place of
  ``spare_g11_inv0``;
- bad lists of copy A: ``spare_g11_nor0`` listed while tied, ``spare_g11_inv1/Y`` listed on
  another net, and a ``spare_g99_inv0`` that the layout lacks.

The copies keep the 2.1 wiring and parasitics, so the two new nets are unannotated and the
rewired pins have stale wires.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Script
     - Input
     - Result
   * - spare report
     - A with its list
     - PASS, 3 cells used with their nets, 45 groups of 585 cells whole, the used flop among
       11,076 registers
   * -
     - A without a list
     - FAIL, 9 faults (``spare_g11_flop0/CLK is not on spare_g11_tie`` and the like)
   * -
     - A with each bad list
     - FAIL, 1 fault each (``spare_g11_nor0 is listed as used and every pin of it is still on
       spare_g11_tie``)
   * -
     - 2.1 top, no list
     - PASS, report and both lists the same as release 2.1's
   * - chain tracer and scan shift
     - A with its list
     - PASS, 37 chains, ``spare_g11_flop0`` on chain 36, 337 spare flops, 3 used cells
   * -
     - A without a list
     - FAIL, 3 false spares (``spare_g11_flop0 is off its tie net spare_g11_tie ... and is not
       listed as used``)
   * -
     - 2.1 top, no list
     - PASS, 37 chains, 338 spare flops
   * - Vt mix
     - A with its list
     - PASS, top 57,488 cells with 3 used spares, 582 spares apart
   * -
     - A without a list
     - FAIL, the same 3 cells
   * -
     - 2.1 top, no list
     - PASS, 57,486 cells, 585 spares, report as before
   * - flat timing's unclocked count
     - A with its list, ``func`` and ``shift`` at SS and FF
     - PASS, 3 used and 2,194 tied spare cells, 337 clock pins left out, no unclocked register
       (``func`` SS setup +24 ps)
   * -
     - A without a list
     - FAIL, ``spare_faults 3 cells``
   * -
     - 2.1 top, no list
     - PASS, 338 clock pins left out, summary as before line for line
   * - views' constraint check
     - A with its list, ``func`` at the slow corner
     - PASS, 89 clock pins left out under both constraints, 3 used cells under both
   * -
     - A without a list
     - FAIL, 3 spare faults
   * -
     - 2.1 top, no list
     - PASS, 90 clock pins left out, times file and report as before
   * - CI equivalence proof
     - B with its list
     - PASS in 16 s, 583 spares removed, 2 used cells kept
   * -
     - C with its list
     - PASS, group 11's tie cell and tie net kept for ``spare_g11_nor0/B``
   * -
     - B without a list
     - refused, 2 cells off their tie net
   * -
     - A with its list
     - no answer (exit 2) after 8 minutes, ``spare_g11_flop0`` without a partner
   * -
     - 2.1 top and 2.1 placed slice, no list
     - PASS, 585 and 403 spares removed as before

The spare report, flat timing, the Vt mix and the scan check also ran through their make
targets with ``SPARES_USED_txc_top`` set and unset. The views' constraint check and the
equivalence proof ran as scripts with the variables that make gives them, on the scratch
netlists. The scratch runs of the views' check timed ``func`` at the slow corner only, and flat
timing took the top's parasitics from the flow, since this build has no sign-off run of the top.

The equivalence checker pairs free registers by name, and a used spare flop keeps its spare
name. On copy A it found no partner for ``spare_g11_flop0`` and the reference's shadow register,
and the same copy with the flop renamed after that register was proved in 12 s. A renamed flop
with a reset (``ready_q``) also found none. The proof of the ECO'd top will therefore not pass
until the flop that stands for the freeze register can be paired with it, for example by the
ECO giving that register's name for the proof. The script prints the used spare flops that keep
their names. The stitcher and the stage's constraint check read no list, since they run only on
the base flow. The four-state check reads the list for its note alone, which counts the used
spare flops apart from the unclocked ones (151 and 1 on the ECO'd top, run E1).

Release 2.3: invalidate done
----------------------------

The ring node of release 2.3 sends a word with invalidate 0 after every done, ahead of any word
that requests the next invalidate, and takes done only from a snapshot requested after that word
landed, so other transfers do not hold it off. The bench cases are a patch to the bench in the
ECO's folder (``eco/invalidate_done/tb.patch``), applied after the counter freeze's, and they
join ``+test=invalidate``.

The bench takes the core's done flag from ``req_ready``, because the core sets the flag one
core edge before ``req_ready`` rises again. A read of CMD or STATUS taken more than 10 ring
cycles after that edge must show the invalidate done (CMD.invalidate 0, invalidate_done 1), and
no read may show it before that edge. Every case reads on each ring edge that its writes leave
free, and a stream whose packets are not taken on consecutive edges fails.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Drives
     - Checks
   * - lone invalidates
     - 48 invalidates on the idle block, each 0 to 69 core cycles after the last, with CMD and
       STATUS read in turn on every edge
     - the bound on every read, and the worst delay from ``req_ready`` rising to the first
       read of done
   * - after a CTRL write
     - 20 invalidates on the idle block, each written 1 to 5 ring edges after a write of CTRL
       with its own value, with CMD or STATUS read on the edges between and after
     - the bound on every read, and the fall of ``req_ready`` for a write that meets a
       transfer in flight
   * - under CTRL writes
     - CTRL written with its own value every P ring edges, for P of 3, 4, 5, 6, 8, 10, 12, 16
       and 20, with CMD or STATUS read on the other edges, four invalidates for each P. The
       writes stop once done has been read, or 40 ring cycles after the done flag
     - the bound on every read, and the worst delay for each P
   * - write of 1 around the done edge
     - a second write of 1 placed near the done edge that earlier trials found, with STATUS
       read on every edge before it and STATUS, or STATUS and CMD in turn, after it. A quad of
       four fresh lines is offered once ``req_ready`` has fallen, so it is taken between the
       two invalidates. Run without other writes and with CTRL written 2 to 5 edges before
       the done edge is due, until every placement below has been seen or 60 trials have run
     - with the write pinned k = 2 or more edges after the done edge, ``req_ready`` falls
       again, CMD.invalidate and invalidate_done follow the bound of the second done flag from
       the write on, and the four lines miss afterwards. A merged write invalidates nothing.
       The case fails unless k = 2, 3 and 4, an unpinned write that starts a second invalidate
       and a merged write have all been seen, with config_current 0 at the done edge in the
       run with CTRL

A read at the edge after the done edge pins it when the read before shows 0. A write of 1 at the
done edge or at the edge after it takes the place of that read, so the ring cannot tell the two
apart. The bench accepts either a second invalidate or a merge for such a write and judges each
by its effects. The merge at the done edge (*Copal-TXC interface*, section Invalidate) is
therefore not checked on its own, and a ring node that started a second invalidate for a write
at that edge would pass.

Configuration windows
~~~~~~~~~~~~~~~~~~~~~

The ring master holds STATUS.config_current to the windows of *Copal-TXC interface*, section
Configuration and snapshot handshakes, in every run. Each write of CTRL or CMD and each done edge
opens a window, counted in ring edges from the edge that takes the write or sets done. The read
at the first edge after a write must show 0, and a read of 0 is allowed up to the last edge of
some open window:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Event
     - Reads of 0 allowed to
     - Reads 1 from
   * - write or done edge alone
     - 10th edge
     - 11th edge
   * - write or done edge with a transfer in flight
     - 11th edge
     - 12th edge
   * - CMD write of 1 that may wait for the clearing transfer
     - 17th edge
     - 18th edge

The ring cannot see a transfer, so the bench takes one to be in flight at an event that falls
inside the window of an earlier write or done edge. This is wider than the interface's rule,
since a transfer that has already landed still counts. A write taken while an invalidate is open
whose done edge the reads have not ruled out before the write is also taken to meet a transfer,
because the edge after a done edge may hold the write and no read then shows done. The clearing
transfer starts at most 7 edges after the done edge, and the ring cannot see it start either.
Every CMD write of 1 taken 1 to 7 edges after a done edge, as far as the reads bound that edge,
is therefore given the window of a write that waits, and so is a write of 1 taken near the done
edge of an open invalidate as above.

The fall of ``req_ready`` shows when the core holds the request (section Invalidate). For each
write of 1 taken with ``req_ready`` high in ``+test=invalidate`` (the lone invalidates, those
after a CTRL write and under CTRL writes, and both writes of each trial around the done edge,
the second one where it starts an invalidate), the core edge that launched the fall must come
within 8, 9 or 15 ring cycles of the ring edge that took the write, by the class that the ring
master gives the write, and one core cycle more. A merged write has no fall and is not judged.
The test fails when a class has no judged write. The case after a CTRL write is there for the
class with a transfer in flight, which got 3 writes without it at 943 ps, the latest at 6.36 ring
cycles.

Latest reads of config_current 0 and latest falls of ``req_ready``, at 943 and 869 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bound
     - Release 2.2
     - Release 2.3
   * - config_current 0, edges after a write or done edge alone
     - 10
     - 5 and 5
     - 5 and 5
   * - the same with a transfer in flight
     - 11
     - 11 and 11
     - 11 and 11
   * - the same after a CMD write of 1 that may wait
     - 17
     - 11 and 10
     - 17 and 17
   * - ``req_ready`` fall, ring cycles after a write of 1 alone
     - 8 and a core cycle
     - 2.38 and 2.35
     - 2.38 and 2.35
   * - the same with a transfer in flight
     - 9 and a core cycle
     - 8.34 and 8.32
     - 8.35 and 8.33
   * - the same after a write of 1 that may wait
     - 15 and a core cycle
     - 8.35 and 8.32
     - 14.37 and 14.33

On the 2.3 ring node the bench gave 97 and 92 writes and 109 and 96 done edges a transfer in
flight, and 44 and 27 writes of 1 the window of a write that waits. It judged the fall of
``req_ready`` after 130, 22 and 34 writes of the three classes at 943 ps and after 113, 22 and 25
at 869 ps, and no write of 1 in these cases was taken with ``req_ready`` low. The reads after a
write that may wait reach the last allowed edge at both periods, and the falls of ``req_ready``
come within 0.8 ring cycles of their bounds with a transfer in flight and after a write that may
wait. A window of 11 edges for such writes fails 17 reads at each
period, at the 12th to 17th edge after the write. On the 2.2 ring node done waits for every
transfer, so no write of 1 waits for a clearing transfer, and those classed as such show the
figures of a transfer in flight.

Each limit was seen to fail at 943 ps in ``+test=invalidate`` on a scratch copy of the 2.3 ring
node that holds every configuration load back by a number of ring edges. Held back by one edge,
config_current read 0 at the 12th edge after a write with a transfer in flight and at the 18th
after a write of 1 that may wait, and ``req_ready`` fell 9.29 to 9.34 ring cycles after four
writes of 1 with a transfer in flight and 15.32 after one that may wait. Held back by six edges,
config_current read 0 at the 11th edge after a write or done edge alone, and ``req_ready`` fell
8.36 ring cycles after a lone write of 1. A copy of the bench without the case after a CTRL
write and without the trials around the done edge judged no write of the other two classes and
failed for both.

Results of the done bound, in ring cycles from ``req_ready`` rising to the first read of done,
at 943 and 869 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.3
   * - lone invalidates, CMD.invalidate 0
     - 12.93 and 13.03
     - 9.95 and 10.04
   * - lone invalidates, invalidate_done 1
     - 12.94 and 13.04
     - 9.93 and 10.04
   * - after a CTRL write
     - 12.94 and 13.01
     - 9.96 and 9.99
   * - under CTRL writes, P from 3 to 12
     - no done while the writes went on, and 48.9 to 60.9 and 48.0 to 60.0 once they had
       stopped
     - at most 9.94 and 10.04
   * - under CTRL writes, P of 16
     - 11.92 and 13.96
     - 9.93 and 9.00
   * - under CTRL writes, P of 20
     - 11.91 and 8.02
     - 6.88 and 10.03
   * - latest done edge after the write, under CTRL writes
     - 63 and 62 edges
     - 12 and 12 edges
   * - write around the done edge, pinned at k = 2 to 7
     - 1, 1, 2, 0, 1, 0 and 6, 2, 8, 1, 4, 4
     - 3, 3, 1, 6, 2, 1 and 5, 1, 1, 2, 0, 1
   * - the same with CTRL, config_current 0 at the done edge
     - none in 60 trials at either period
     - 1, 5, 1, 1, 2, 0 and 1, 3, 2, 2, 0, 0

On the 2.2 ring node ``+test=invalidate`` fails with 109 errors at 943 ps and 97 at 869 ps, all
at the done bound except one at each period for the placements that the run with CTRL did not
reach. The first of each kind at 943 ps are::

  lone invalidate 0: CMD.invalidate reads 1 at ring edge 13033.217 ns, 10.04 ring cycles after the core set its done flag (9.95 after req_ready rose)
  lone invalidate 1: STATUS.invalidate_done reads 0 at ring edge 13393.217 ns, 10.96 ring cycles after the core set its done flag (10.87 after req_ready rose)
  invalidate under CTRL writes every 3 edges, 0: CMD.invalidate reads 1 at ring edge 37683.217 ns, 10.99 ring cycles after the core set its done flag (10.89 after req_ready rose)

With CTRL, done there waits for the transfer, so config_current read 1 at every done edge that the
reads pinned, and the case fails for the placements it did not reach. A copy of the 2.3 ring node
that puts the request in the word after done as it stands (``cfg_invalidate`` equal to
``cmd_invalidate_q``) fails that case 3 times at 943 ps and 4 at 869 ps, first with ``the write of
1 taken 3 edges after the done edge started no invalidate``, and passes the others.

On the 2.3 ring node the 12 runs pass at both periods, and the 11 other than ``+test=invalidate``
keep their cycle counts. The new cases add 61,978 cycles to ``+test=invalidate`` at 943 ps (75,661
in all) and 57,616 at 869 ps (71,854). That run takes 1 to 2 s, and the 12 runs take 8 to 11 s
on the RTL at either period.

Sign-off's mutant draw on the 2.3 top lands three mutants in the ring node, none of them in the
lines that the repair changes, and all are caught. Seven faulty copies of the repaired ring node,
each with one of its new terms broken, stand in. We ran the 12 runs on each at 943 ps:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Fault
     - Result
   * - every load voids the snapshots (``clear_load`` equal to ``cfg_load``)
     - caught: done late under CTRL writes every 3 edges
   * - every snapshot request is clean
     - caught: invalidate_done read 1 before the core set its done flag
   * - done taken while the clearing word is owed
     - caught: a write of 1 3 edges after the done edge started no invalidate
   * - no pending transfer kept for a request behind the clearing word
     - caught: no done in 300 ring edges after the second write of 1
   * - the word's request bit blind to the clearing word
     - caught: a write of 1 3 edges after the done edge started no invalidate
   * - ``clear_owed_q`` reset to 0
     - passes. The word loaded after a ring reset carries request 0 with either value, because
       it loads before the first edge that can take a packet (G6), and after power-up the core
       reset clears the core's done flag. No case within the interface tells the two apart.
   * - a write of 1 at the done edge owes the clearing word too, so it starts a second
       invalidate instead of merging
     - passes. A write of 1 at the done edge takes the read slot that would show the done edge,
       and the merged done reads as it would after a write one edge earlier, which has no
       further effect. The ring cannot tell such a write from one at the edge after, which
       starts a second invalidate in both nodes. We list this as a weakness of the bench.

Mutant survivors
----------------

Sign-off's mutants check passes at both levels, so it asks for no ``mutants.keep`` entry. Such
an entry would take a whole module out of the draw, which neither survivor warrants. With the
current bench, ``+test=reset_ring_first`` in the top's list, the top's mutants check gives the
same result as in T3, and its coverage stays at 100% of lines and branches.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 30

   * - Level
     - Result
     - Survivor
     - Verdict
   * - ``txc_slice`` (S4)
     - 30 of 30, control 19 of 20
     - 94: ``rtl/slice/txc_tag_check.sv:277``, ``reset_tag_n`` stuck at 0 in the reset of
       ``u_tag_check.victim_pointer``
     - not equivalent, caught by ``+test=victims`` since its eight rounds (on the hand-made
       copy below, not yet in a sign-off mutants run of the slice)
   * - ``txc_top`` (T3, current bench)
     - 29 of 30, control 20 of 20
     - 10: ``rtl/top/txc_core_ctrl.sv:106``, the reset of ``u_core_ctrl.inv_req_q`` lost
     - equivalent at the ports

We checked each with a hand-made copy of the frozen RTL that carries the change, run through
the 12 runs in Verilator, and compared the cycle count and result of every run with those of
the unchanged RTL.

Victim pointers. The reset value of the pointers cannot be seen at a port. At every reset all
128 lines of a slice are invalid with zero counts, so a start pointer of k in a set gives the
same port events with the ways of that set renamed by k. A way is visible only inside the slice
(tag RAM half, bank rows), because ``l2_req_`` carries the line and an id and ``tex_`` carries
texels by line. The copy with every pointer reset to 2 gave the same cycle count and result in
all 12 runs. Survivor 94 is not that change, however. Yosys, which reads the RTL for the
mutants check, expands the reset of the 32 pointers into one enable each, and the mutant holds
the enable of set 18 active, so that pointer returns to way 0 in every cycle without a
reservation in set 18. Victims in set 18 are then the lowest way with a zero count instead of
the next one in turn. With two rounds of round robin after a core reset, in sets 3, 12, 19 and
28, the copy that does this passed all 12 runs. ``+test=victims`` now checks round robin after
a core reset in all 32 sets (eight rounds, round r over sets r + 3, r + 11, r + 19 and r + 27
modulo 32), and in each set the first line, missing again with every count at zero, must evict
the second line and not the fifth. The copy fails it in round 7 (sets 10, 18, 26 and 2) with 2
errors and passes the other 11 runs, whose random runs take 26,260 and 45,263 cycles instead
of 27,066 and 46,292. The eight rounds add 4,571 cycles to the run.

Invalidate request. ``inv_req_q`` reaches a port only through the hold of ``req_ready`` and the
invalidate sequence, and the ports stay closed until the core's reload from the ring has landed
and 8 cycles have passed. The reload writes ``inv_req_q`` before the ports open, and without its
reset the register also follows each copy during the reset itself. A stale 1 can start an
invalidate in the first cycles after the release, on a cache that the reset has already
emptied, and the done flag it sets is the reloaded request. The copy without the reset gave the
same cycle count and result in all 12 runs, including the core reset during an invalidate in
``+test=invalidate``, where the register holds 1 at the reset.
