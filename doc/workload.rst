Sustained workload
==================

The sustained workload is bilinear sampling of a tiled texture along a screen
raster, with the texture address unit sending one quad of four requests every
cycle. The testbench runs it to measure ``FIGURE texels_per_cycle`` and to give
the activity for power analysis. The target is 13 texels per cycle at the
planned ``FILL_DEPTH`` of 4. The RTL now uses 8, the top of the accepted
range, and the model gives the same figure at both. We measured it first on
the cycle-level reference model,
``model/throughput.py``, before the RTL.

Definition
----------

The texture is 256 x 256 texels of 32 bits, stored as 4 x 4 tiles at line
address 0. Texel (x, y) lies in tile (tx, ty) = (x / 4, y / 4), in line
ty * 64 + tx, as select (y mod 4) * 4 + (x mod 4). So a line goes to slice
tx mod 4, set (ty mod 2) * 16 + tx / 4, with tag ty / 2.

The screen is 256 x 256 pixels. Pixel (px, py) samples the texture at
u = 2 * floor(px / 2) + 1 and v = 2 * floor(py / 2) + 1, in texel units with
texel centres at i + 0.5. Its bilinear footprint is then the 2 x 2 block whose
lower corner is x0 = 2 * floor(px / 2), y0 = 2 * floor(py / 2). Every footprint
lies inside one tile, and each footprint is sampled by the four pixels of a
2 x 2 screen block.

Each pixel is one request:

- ``req_line`` is the line of (x0, y0);
- selects 0 to 3 are t, t + 1, t + 4 and t + 5, with
  t = (y0 mod 4) * 4 + (x0 mod 4), which are texels (x0, y0), (x0 + 1, y0),
  (x0, y0 + 1) and (x0 + 1, y0 + 1);
- all four select enables are set.

Quads follow the screen raster. Rows py = 0 to 255 are taken in order. A row
is cut into 16 groups of 16 pixels (g = 0 to 15), and each group gives four
quads (j = 0 to 3). Request r of quad (py, g, j) is pixel 16g + 4r + j, so
request r always goes to slice r. ``req_en`` is 0xF. Quad number
64 * py + 4g + j runs from 0 to 16383, giving 65,536 requests and 262,144
texels.

.. list-table:: First quads (``req_sel`` of a request as 16 bits, select 0 in bits 3:0)
   :header-rows: 1

   * - Quad
     - ``req_line`` of requests 0 to 3
     - ``req_sel`` of every request
   * - 0, 1
     - 0, 1, 2, 3
     - 0x5410
   * - 2, 3
     - 0, 1, 2, 3
     - 0x7632
   * - 4
     - 4, 5, 6, 7
     - 0x5410
   * - 128
     - 0, 1, 2, 3
     - 0xDC98
   * - 256
     - 64, 65, 66, 67
     - 0x5410

The surroundings of the run are fixed as follows:

- ``req_valid`` is high from the first cycle with ``req_ready`` high until the
  last quad is taken;
- ``tex_ready`` and ``l2_req_ready`` are always high;
- CTRL keeps its reset value (miss limit 64, counters enabled);
- the L2 model has a latency of 40 cycles. If it takes a request at edge E,
  beat 0 can transfer at edge E + 40 at the earliest and beat 1 at E + 41.
  Beats leave in request order, one per edge, and wait while
  ``l2_fill_ready`` is low.

Texels per cycle is the sum of ``tex_en`` bits over all ``tex_`` transfers,
divided by the number of edges from the first ``req_`` transfer to the last
``tex_`` transfer.

Ceilings
--------

We derived three ceilings by hand.

- Request port: four requests of four texels each, so 16 texels per cycle.
- Banks: x0 and y0 are even, so the four texels of a footprint fall in banks
  0 to 3, all in row 2L + y0[1], and a request takes one bank cycle. Each line
  serves 16 requests (four footprints, four pixels each) and is filled once.
  Its two beats take one bank cycle each. A slice therefore spends 18 bank
  cycles on 64 texels, and four slices give 4 x 64 / 18 = 14.2 texels per
  cycle.
- Fill bus: two beats per 64 texels, so 32 texels per cycle. The L2 request
  port allows 64.

The cache holds eight tile rows and a tile row is used by four consecutive
screen rows, so every line is filled exactly once (4,096 misses). The banks set
the ceiling. Note that the misses come in bursts. In every fourth screen row
the first quad of each group misses in all four slices, which is 64 misses and
128 beats within about 64 quads. The deferred FIFOs and the quad-order FIFO
must hide that burst behind the hits of the three following rows.

Footprints must be aligned. If a footprint could start on any texel, it would
cross a tile edge in x or y one time in four, giving 1.5625 requests per
footprint. That is 2.56 texels per request and a port ceiling of 10.24 texels
per cycle, below the target.

Model
-----

The model steps every register of the plan's pipeline once a cycle: the
crossbar input register, queues and output registers, the slice request buffer,
tag read and compare with reservations, pending counters and round-robin
victims over a 4-way, 32-set array per slice, the deferred FIFO, the read head
with bank conflicts, fill staging with its write scheduler, the miss queues and
miss table, the L2 model, the fill router and the gather with its quad-order
FIFO and ``tex_`` register. It checks that every read finds the line of its own
address with both beats written, that quads leave in order with the texels of
their own requests, and that no buffer or credit counter overflows. It stops
with an error when the hit latency differs from 9 cycles for a lone request and
12 for a quad of four requests to one slice.

The model takes these timing rules from the plan's loop lengths, and the RTL
must keep them for the figures below to hold:

- A sender may spend a credit in the cycle in which its pulse is in the
  sender's spine register. The request loop is then 4 cycles and the texel,
  miss and fill loops 5 cycles. The option ``--credit-timing counter`` models
  a sender that spends only its registered counter, which makes every loop
  one cycle longer.
- The gather returns the credits of a quad that takes several entries of one
  slice as one pulse per cycle, because ``tex_credit`` is one bit.
- ``req_ready`` is set at an edge when, for every crossbar queue, the entries
  held plus the requests of the quad in the input register are at most 4, and
  the quad-order FIFO holds at most 127 quads counting that quad.
- ``l2_fill_ready`` is set at an edge when the router's input register will be
  empty or will move on at the next edge, so a beat can transfer on every
  edge. A ready that waits for an empty input register halves the fill bus,
  and the bursts of misses are then no longer hidden.
- The deferred FIFO and the quad-order FIFO prefetch their heads, so each
  gives one entry a cycle.

A quad of four requests to one line that misses shows ``tex_valid`` 61 cycles
after it is taken, with the 40-cycle L2.

Results
-------

The results below come from ``python3 model/throughput.py``, which runs both
quad orders at ``FILL_DEPTH`` 2, 4 and 8. The second order (tile) puts pixels
4q to 4q + 3 of a row into quad q, so all four requests of a quad go to one
line in one slice. Utilization is the share of cycles in which the port took a
quad, the share of slice cycles in which the banks were read or written, and
the share of cycles in which the fill bus carried a beat.

.. list-table:: Workload, 16,384 quads, L2 latency 40, ``GATHER_DEPTH`` 8
   :header-rows: 1

   * - Quad order
     - ``FILL_DEPTH``
     - Cycles
     - Texels per cycle
     - Port
     - Banks
     - Fill bus
   * - spread
     - 2, 4, 8
     - 18,524
     - 14.15
     - 0.884
     - 0.995
     - 0.442
   * - tile
     - 2, 4, 8
     - 18,524
     - 14.15
     - 0.884
     - 0.995
     - 0.442

The workload reaches 14.15 texels per cycle at every fill depth, which clears
the target of 13. It is bound by the banks. They are busy 99.5% of the time,
and the gap to 14.2 is the cold start of the first tile row. The fill depth
makes no difference here, because fills average 0.44 beats per cycle and the
write scheduler keeps two fill credits free at every depth. The tag stage
stalls for a miss credit in the rows that miss (3,182 cycles in the spread order
at ``FILL_DEPTH`` 4), because the miss table allocates two ids in three cycles
while the L2 takes every request: an id is allocated only when the ``l2_req_``
output register and the staging register behind it are not both full. The
deferred FIFOs keep the banks fed through these stalls, so the figure does not
change. The request buffer holds up to 4 entries behind them.

The L2 latency that the block hides is limited by the 128-entry deferred FIFOs
and the quad-order FIFO. The quad-order FIFO is full in steady state and the
deferred FIFOs reach 122 entries, so a miss is seen about 120 requests per
slice ahead of the read head. The target holds up to an L2 latency of about
100 cycles. The figures below come from
``python3 model/throughput.py --order spread --fill-depth 4 --l2-latency N``.

.. list-table:: Sensitivity to L2 latency, spread order, ``FILL_DEPTH`` 4
   :header-rows: 1

   * - L2 latency (cycles)
     - 40
     - 80
     - 100
     - 120
   * - Texels per cycle
     - 14.15
     - 13.89
     - 13.00
     - 12.23

With credit timing on the counter (``python3 model/throughput.py
--credit-timing counter``) the spread order is unchanged and the tile order
drops, because the gather buffer no longer covers its loop. One more gather
entry (``--gather-depth 9``) brings the tile order back to 14.15.

.. list-table:: Counter credit timing, L2 latency 40
   :header-rows: 1

   * - Quad order
     - ``GATHER_DEPTH``
     - ``FILL_DEPTH`` 2
     - ``FILL_DEPTH`` 4
     - ``FILL_DEPTH`` 8
   * - spread
     - 8
     - 14.15
     - 14.15
     - 14.15
   * - tile
     - 8
     - 13.03
     - 13.32
     - 13.45
   * - tile
     - 9
     -
     - 14.15
     -

Quad order
----------

We define the spread order for the workload. Both orders give the same figure
with the timing rules above, but only the spread order has slack in them. In
the spread order each quad takes one gather entry per slice, so a slice needs
5 entries for its 5-cycle texel loop and holds 8. In the tile order a slice
issues four entries over four cycles, the quad is assembled when the fourth
lands, and the four credits return one per cycle. The first entry's credit is
then back 8 cycles after it was spent, which is exactly ``GATHER_DEPTH``. Any
extra cycle in that loop starves the slice, as the counter timing above shows.
The rule of the design review (R1), a loop plus one quad's burst, gives 9
entries. That is one more than the model needs with pulse timing, because the
burst is issued over four cycles. The spread order also loads every slice
every cycle, so the figure measures the banks rather than the crossbar's
handling of one-slice bursts. That case stays with the directed runs for quads
that load one slice.

Buffer depths
-------------

The run confirms the planned depths. The peaks below are from the spread
order at ``FILL_DEPTH`` 4.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Peak
     - Comment
   * - Crossbar queue
     - 8
     - 5
     - holds a one-slice quad after the bypass
   * - Slice request buffer
     - 6
     - 4
     - covers the 4-cycle request loop
   * - Deferred FIFO
     - 128
     - 122
     - with the quad-order FIFO, sets the L2 latency hidden
   * - Fill staging
     - 4
     - 3
     - 2 and 8 give the same figure
   * - Gather buffer
     - 8
     - 7
     - exactly the loop of a one-slice quad with pulse timing, 9 with counter timing
   * - Quad-order FIFO
     - 128
     - 128
     - full in steady state
   * - Miss table
     - 64
     - 38
     - peak during the miss rows, bound by the allocation rate
