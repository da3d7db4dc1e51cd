Q1: configuration and done bounds of the repaired ring node
===========================================================

We measured the interface bounds of *Copal-TXC interface*, sections Configuration and snapshot
handshakes, Invalidate and Resets, on the release 2.2 sources with the invalidate done patch of
the ring node applied. A probe bench drives the ring one packet an edge with ``ring_out_ready``
held high, so every edge that takes no write takes a read of STATUS (or of CMD for the done
bound). It logs the node's state before every ring edge, each core copy of a configuration word
with the edge that loaded it, and the edges of ``req_ready``, the port enable and both reset
pins. A script then derives the figures from the logs. The core clock ran at 943 ps and 869 ps
against a 10 ns ring clock, with a random start offset on a half-picosecond grid, so no core edge
meets a ring edge or a reset pin change. The phase then drifts by 570 ps (943) or 440 ps (869)
every ring cycle, and the core phase at the write edges came out flat over tenths of the period
(3,600 to 3,900 writes in every tenth for every run).

Each figure was measured on three builds: the design as it is, every ``txc_sync`` one flop longer
(late sync), and in addition both reset synchronizers one flop longer (late all). The late builds
model a first synchronizer flop that settles late at every crossing at once. Items 1, 2 and 5 do
not depend on the reset synchronizers and give the same figures on both late builds.

Runs
----

Per build and period we ran four seeds of each probe test, and two more seeds of idle invalidates
without CTRL writes (about 190,000 ring edges per build and period in the simulator, and every run
completed):

- lone writes from a quiet node (300 a seed, a quarter of them CMD writes of 1),
- a CTRL write followed by a CMD 1 or a CTRL write 1 to 16 edges later (320),
- an invalidate with a CTRL write 1 to 14 edges after it and, in three quarters of the trials, a
  CMD 1 or CTRL write 0 to 8 edges after the done edge (400),
- idle invalidates, CMD read at every free edge, CTRL written every P edges for P = 3 to 20 or
  not at all (380, and 400 more without CTRL),
- core resets of 64 core cycles plus up to 80 ns, falling 0 to 10 ring cycles after a write
  (sometimes after a second write) or with one or two writes while low (300),
- ring resets alone of 80 to 120 ns (150),
- 30,000 edges of random CTRL (12 %) and CMD 1 (4 %) writes.

A write latency is taken from its ring edge to the core edge that copies the first word loaded
after it (for CMD 1, the first such word with the request set). config_current windows count
reads from the write or from the done edge (edge 0). The last row of item 2 checks every 0 read
against the most recent write or done edge before it.

Figures
-------

Latencies are in ring cycles, read positions in ring edges. The late columns are the late all
build. Where late sync alone differs, its figure is in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Figure
     - Bound
     - 943
     - 869
     - 943 late
     - 869 late
   * - 1a lone write to core
     - 8
     - 2.19 to 2.28
     - 2.17 to 2.26
     - 2.28 to 2.38
     - 2.26 to 2.35
   * - 1b write in flight, worst (write at the load edge of an earlier word)
     - 8
     - 8.28
     - 8.26
     - 10.38
     - 10.35
   * - 1b CMD 1 while the clearing word is owed
     - 8
     - 14.28
     - 14.26
     - 18.38
     - 18.35
   * - 2 lone write, first 1 / last 0
     - 11th / 10th
     - 6 / 5
     - 6 / 5
     - 7 / 6
     - 7 / 6
   * - 2 write in flight, first 1 / last 0
     - 11th / 10th
     - 12 / 11
     - 12 / 11
     - 15 / 14
     - 15 / 14
   * - 2 CMD 1 while the clearing word is owed, first 1 / last 0
     - 11th / 10th
     - 18 / 17
     - 18 / 17
     - 23 / 22
     - 23 / 22
   * - 2 done, no transfer in flight, first 1 / last 0
     - 11th / 10th
     - 6 / 5
     - 6 / 5
     - 7 / 6
     - 7 / 6
   * - 2 done, CTRL in flight, first 1 / last 0
     - 11th / 10th
     - 12 / 11
     - 12 / 11
     - 15 / 14
     - 15 / 14
   * - 2 done with a CMD 1 at the done edge, last 0
     - 10th
     - 12
     - 12
     - 15
     - 15
   * - 2 any 0 read, edges after the last write or done edge
     - 10
     - 17
     - 17
     - 22
     - 22
   * - 3 value in the core after ``core_rst_n`` rises
     - 9
     - 8.07
     - 7.98
     - 10.28 (10.17)
     - 10.17 (10.08)
   * - 3 ports open after ``core_rst_n`` rises
     - 8
     - 1.60
     - 1.48
     - 1.70 (1.60)
     - 1.56 (1.48)
   * - 4 first packet taken
     - G6 or G7
     - G6
     - G6
     - G7 (G6)
     - G7 (G6)
   * - 4 first snapshot lands
     - G8, late G9
     - G8
     - G8
     - G10 (G9)
     - G10 (G9)
   * - 4 config_current reads 1 from
     - G10, late G11
     - G10
     - G10
     - G12 (G11)
     - G12 (G11)
   * - 5 ``req_ready`` rise to first CMD read of 0, no CTRL
     - none stated
     - 9.96 (10th edge)
     - 10.04 (11th)
     - 12.87 (13th)
     - 12.96 (13th)
   * - 5 the same with CTRL every P edges, P = 3 to 20
     - none stated
     - 10.95 (11th)
     - 11.04 (12th)
     - 13.86 (14th)
     - 13.96 (14th)

Item 4 showed no spread: every ring reset gave the same edges. The reads of item 5 with CTRL
writes lose one edge whenever the done edge's read slot carries a write. The done edge itself
comes no later than without CTRL (10th, 11th and 13th edge after the rise for done + 1), so CTRL
writes no longer delay done. From the core's done flag to the first 0 read took at most 10.06
(943) and 10.13 (869) ring cycles without CTRL, and 12.96 and 13.04 late.

Worst cases
-----------

The worst in-flight write is taken at the edge at which the node loads the word of an earlier
write (a CTRL write, then a CMD or CTRL write one edge later). It misses that word and waits for
the whole four-phase cycle, 7 ring edges from load to load, before its own word loads (943 ps).
In the late builds that cycle takes 9 edges:

.. code-block:: text

   W-1  write CTRL                     node idle, acknowledge low
   W    write CTRL (or CMD 1)          node loads the word of W-1, pending stays set
   W+1  read STATUS 0x3                setup, core copies the W-1 word 0.26 cycles later
   W+4  read STATUS 0x3                acknowledge seen, node idle, request falls
   W+7  read STATUS 0x3                acknowledge seen low, word of W loads
   W+8  read STATUS 0x3                core copies it 8.24 cycles after W
   W+11 read STATUS 0x3                last 0
   W+12 read STATUS 0x7                first 1

The worst done edge falls on a CTRL load. The word loaded at that edge takes CMD.invalidate from
before the edge and so carries the request again, and the clearing word follows a whole cycle
later:

.. code-block:: text

   D    read STATUS 0x2                done edge and CTRL load, word carries invalidate 1
   D+1  read STATUS 0x3                done, core copies the word (invalidate 1)
   D+7  read STATUS 0x3                clearing word loads
   D+8  read STATUS 0x3                core copies it
   D+11 read STATUS 0x3                last 0
   D+12 read STATUS 0x7                first 1

A CMD write of 1 one edge after such a done edge is held behind both words and reaches the core
14.28 ring cycles after its edge. config_current reads 0 up to W+17:

.. code-block:: text

   W-1  read STATUS 0x2                done edge and CTRL load (invalidate 1)
   W    write CMD 1                    clearing word owed, request held
   W+6  read STATUS 0x2                clearing word loads
   W+13 read STATUS 0x2                request word loads
   W+14 read STATUS 0x2                core copies it 14.28 cycles after W, invalidate runs
   W+17 read STATUS 0x2                last 0
   W+18 read STATUS 0x6                first 1

The worst idle invalidate of item 5 (943 ps, no CTRL) has the core's done just after a snapshot
copy, so done waits for the next snapshot:

.. code-block:: text

   W    write CMD 1
   W+2  read CMD 1                     core copies the request, done 0.75 cycles later
   W+3  read CMD 1                     req_ready rises 0.04 cycles after this edge
   W+4  read CMD 1                     first edge after the rise
   W+11 read CMD 1                     snapshot with done lands
   W+12 read CMD 1                     done edge
   W+13 read CMD 0                     10th edge after the rise, 9.96 cycles after it

Findings
--------

- The 8-cycle bound on a written value fails by 0.26 to 0.28 ring cycles in the nominal build
  for every write taken at the load edge of an earlier word (3,327 such writes at 943 ps, all
  between 8.19 and 8.28). The
  config_current window fails with it: the read at the 11th edge returns 0.
- A CMD write of 1 after done, while the clearing word is owed, reaches the core up to 14.3 ring
  cycles after its edge. *Copal-TXC interface*, section Invalidate, allows the request to be held,
  but section Configuration and snapshot handshakes gives the 8-cycle bound with no exception.
- A word loaded at the done edge itself carries invalidate 1, because the load reads
  CMD.invalidate and the clear-owed flag from before that edge. That spends a whole transfer
  before the clearing word. The same happens at the second done that follows a CMD write of 1
  at the done edge. Masking the word's request with the completion at that edge would remove
  the extra transfer.
- With late settling at every crossing, items 1 to 5 all run 1 to 5 ring edges past their
  bounds. The ring reset figures of item 4 are one edge late per late crossing, two edges with
  both the synchronizer and the reset synchronizer late.
- The reset figures of item 3 and item 4 meet the bounds in the nominal build.

Not covered
-----------

- Invalidates with traffic, CMD writes of 0, freeze, ring resets during a transfer or an
  invalidate, and both resets together were not run.
- Only the RTL was simulated, in the project's simulator. No Verilator run and no netlist
  were made.
- A clock-gate cell model of our own stood in for the kit's cell.
- Each simulator run used about 1.7 cores, so the two campaign runs of four parallel jobs used
  about 6 cores for 35 seconds each.

What followed
-------------

*Copal-TXC interface*, section Configuration and snapshot handshakes, now states the figures of
the nominal build as its bounds: 9 ring cycles for a write taken while another transfer is in
flight, 15 for a CMD write of 1 that waits for the clearing word, and config_current reading 1
from the 12th edge after such a write or done edge and from the 18th after such a CMD write.
The section says that its bounds hold with every synchronizer flop settling in its first cycle,
which the late builds show they need. Section Resets gives the ring reset's G8 and G10 with one
edge more for a flop that settles late, as item 4's late sync build shows. The bench's windows
follow the same classes (*Verification*, section Release 2.3: invalidate done).
