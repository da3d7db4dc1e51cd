Design review
=============

Each row is a fault shown in the plan by a concrete case, with its severity, the fix now in
*Copal-TXC plan* and *Copal-TXC interface*, and the test or run that covers it. Rows R1 to R10
come from the review of the first plan, S1 to S4 from the review of the fixed plan, E1 to
E6 from the review of the miss peak ECO of release 1.1, E6 found by its bench, G1 to G4
from the review of the 1.15 GHz grade of release 2.0, SP1 to SP3 from the review of the
spare cells of release 2.1, F1 to F3 from the review of the counter freeze of release 2.2, and
D1 to D5 from the review of the invalidate done repair of release 2.3. Test names are the
testbench's ``+test=`` runs, which *Verification* describes. The result names
the run that gave it: bench runs pass within the sign-off of run M5 at both levels, rows E1 to
E6 within the sign-off of the ECO in run M6 (``runs/m6_make_signoff.rst``), rows G1 to G4
within run M7 (``runs/m7_make_signoff.rst``), rows SP1 to SP3 within run M8
(``runs/m8_make_signoff.rst``), rows F1 to F3 within run M9 (``runs/m9_make_signoff.rst``) and
rows D1 to D5 within run M10 (``runs/m10_make_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - All hits, one request per slice per cycle. A 5-cycle texel credit loop against 4 gather
       entries caps a slice at 4 requests in 5 cycles (12.8 texels per cycle or less), and a
       4-cycle request loop with only the input register behind it allows 0.25 to 0.6 requests
       per slice per cycle.
     - high
     - Request buffer of 6 entries ahead of tag check, bypassed when empty. Gather buffers of
       8 entries per slice, a parameter. Each receiver holds its loop plus what one quad can
       bring.
     - ``test=workload`` (``FIGURE texels_per_cycle`` at least 13), ``test=limits`` with quads
       that load one slice and with skewed slice streams, compared with the reference model's
       cycle count
     - pass: 14.152 texels per cycle (M5)
   * - R2
     - Miss on set 5, way 2, the L2 returns beat 1 first. The slice cannot tell which beat is
       last, sets filled after row 45 and the waiting head reads row 44 of the evicted line.
       Setting filled at staging lets the head read before the write.
     - high
     - ``fill_last`` on the slice fill port from the miss table's first-beat flag. Filled is
       set in the cycle the last beat is written. Staging drains in arrival order.
     - ``test=directed`` with beat 1 before beat 0 and with interleaved misses, head waiting,
       Murphi model of the miss and fill protocol
     - pass: bench runs pass (M5), Murphi models pass
   * - R3
     - 64 misses outstanding and a core reset alone. The free list gives id 0 to line B,
       then the L2 returns the old beats of id 0 (line A) into B's way and marks it filled.
     - high
     - The L2 shares ``core_rst_n`` and drops this block's outstanding requests. A beat whose id
       is not outstanding is accepted, dropped and counted.
     - ``test=reset_misses`` with a core reset among 64 outstanding misses, ``test=directed`` with a
       beat for an id that is not outstanding, checking DROPPED_BEATS and that no line changes
     - pass (M5)
   * - R4
     - The asynchronous synchronizer output gated the handshake outputs. A reset falling 450 ps
       after an edge moves ``l2_req_valid`` inside the L2's setup window, and one at 800 ps lets
       the L2 take an id that the block records as not sent.
     - medium
     - A port-enable flop in the core domain gates the handshake outputs and clears ahead of
       the reset of all units (refined by S1).
     - ``test=reset`` with the reset pin falling at several phases of a cycle, with assertions
       that handshake outputs change only at edges and no transfer completes into logic in reset
     - pass (M5)
   * - R5
     - The ports reopened 8 cycles after the synchronizer released. A quad taken at edge 4
       landed in a register still in reset, and quads taken before the configuration reload
       ran on reset values.
     - medium
     - The port enable is set only when the last pipeline stage has been released for
       8 cycles and the first configuration transfer after the reset has landed.
     - ``test=reset`` with an access in the first cycle the ports open, with a configuration
       that differs from the defaults
     - pass (M5)
   * - R6
     - With the slice height on an 8.64 um snap, the MX copies' M6 tracks lie half a pitch off
       the top's grid, so no reserved track over the south slices is usable. No 3:2 outline near
       52% fits the snap either.
     - medium
     - Height on the row grid only. R0 origins on a multiple of 0.064 um, MX origin plus height
       equal to 0.032 um modulo 0.064 um. The rule script computes each copy's reserved tracks.
     - the flow's floorplan check of track alignment for all four copies, and the rule report's
       count of the top's M6 segments over each copy off its reserved tracks
     - pass: alignment passes in CI and in the rule report, 0 top M6 segments off the reserved
       tracks over each copy (M5)
   * - R7
     - About 110 to 130 mW on the die, 1.4 to 1.6 W/mm2. One feed per rail every 50 um on M9
       gives about 2.7% at 1.6 W/mm2 in the kit's case, most of the 3% for the top alone,
       and the reserved M7 tracks leave room only for minimum-width M7 straps.
     - high
     - Feed at every M9 strap point under 16 um micro-bump pads, each rail on a 50 um grid,
       stated as an integration assumption. M8 straps above the slices' M6 straps, joined by
       V7, M7 and V6 stacks. The split of 1% and 2% is checked at the first full pass, and
       after it moves to 0.8% in the slice and 2.2% in the top.
     - sign-off ir at both levels on the workload's activity, and the IR sum script holding
       the two drops to at most 3% and each to its share
     - pass: slice 0.61% against 0.8%, top 1.31% on VDD and 1.41% on VSS against 2.2% at the
       assumed bumps, 2.02% in all (M5); T3 had missed with 3.14% and 4.18%
   * - R8
     - ``scan_en`` registered at the slice port puts a scan flop on its own enable, and from the
       second shift edge the slice's scan enable follows chain data and corrupts all chains.
     - high
     - ``core_clk``, ``scan_en``, ``test_mode`` and the scan ports are not registered.
       ``scan_en`` and ``test_mode`` are buffered trees on no chain, timed in ``shift``.
     - scan shift simulation through all chains at both levels, with runs of 0 and of 1
     - pass: 37 chains on the final netlists (M5)
   * - R9
     - A quad of four requests to one slice leaves the slice one request a cycle, and its last
       texel was seen 13 cycles after the quad, over the limit of 12.
     - medium
     - Empty crossbar queues and the empty request buffer are bypassed, giving 9 cycles for a
       lone request and 12 for four requests to one slice, counted to the last texel.
     - ``test=directed`` (``FIGURE hit_latency_cycles`` at most 12)
     - pass: 12 cycles (M5)
   * - R10
     - With fill writes deferred until staging is full, a slice whose head reads in each cycle
       returns a fill credit only every 5 cycles, the shared fill bus carries one beat in 5, and
       a slice waiting on its fill stalls behind it.
     - medium
     - The write scheduler takes the banks when staging holds more than ``FILL_DEPTH`` - 2
       beats.
     - ``test=limits`` with one slice's head busy and fills for two slices interleaved, the
       mean fill wait of both slices held to at most 3 cycles (fixed bounds, not a figure of
       the reference model)
     - pass (M5)
   * - S1
     - The synchronizer output falls asynchronously, and the port-enable flop and the first
       reset pipeline flop both sample it. Either can go metastable and they can disagree, so a
       port may stay open while its logic enters reset.
     - high
     - Two more ``core_clk`` flops without reset follow the synchronizer. The port enable and
       the reset pipeline both take the last of them, and the port enable clears two edges
       before any unit's reset register.
     - ``test=reset`` and ``test=reset_transfer`` at several phases and at minimum length, sign-off
       crossings (reset scheme); RTL simulation cannot show metastability itself. The
       four-state reset simulation (``make check-four-state-top``) holds the control outputs
       known from the edge where the reset has acted
     - pass (M5), four-state check on the final netlists
   * - S2
     - A bilinear raster whose footprints start on any texel position brings 2.56 texels per
       request, a ceiling of 10.24 texels per cycle against the target of 13.
     - high
     - The workload's footprints lie inside tiles, aligned to even texels, with each texel used
       at least four times per fill. Its ceilings are derived before the RTL.
     - ``test=workload`` (``FIGURE texels_per_cycle`` at least 13), the reference model's
       throughput run
     - pass: 14.152 texels per cycle (M5)
   * - S3
     - A ring write sent in the cycle after the ring reset ends is lost, because the node is
       still held in reset behind its synchronizer and nothing tells the sender to wait.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` make the ring valid/ready. Ready is low while
       the node is in reset and for one cycle after.
     - ``test=reset`` with a ring write in the first cycle after the ring reset ends, read back
     - pass (M5)
   * - S4
     - A reset of one domain during an invalidate had no defined outcome.
     - medium
     - A core reset completes a pending invalidate, with done after the reload. After a ring
       reset the core finishes the invalidate, its done is discarded and it resumes.
     - ``test=invalidate`` with a core reset and with a ring reset during the drain
     - pass (M5)
   * - E1
     - The ECO's incremental detailed route moves neighbouring nets and the clock trunks to make
       room, as the top's first route moved three trunks onto M4 and M5. The rule report then
       counts trunk misses, and every moved net counts in nets_rerouted.
     - high
     - The ECO stage holds the trunks and every net that the change does not touch, and routes
       out trunk jogs below M6 after its route. nets_rerouted counts the new and changed nets,
       and the ECO's record names every other net that was routed again.
     - rule report on the ECO'd top, the [frozen] check and the ECO's goals
     - pass: 0 trunk misses, 245 cells added, 83 removed (M6)
   * - E2
     - New snapshot bits hung on the nearest ungated ``core_clk`` leaf load every cycle. When
       the peak steps from 63 to 64 while the ring node lands the snapshot, the shadow can take
       a mix such as 127, and equivalence fails on registers that the synthesized netlist has
       behind the snapshot clock gate.
     - high
     - Each new flop is clocked from the net that clocks it in the synthesized netlist: the
       snapshot bits from a leaf of the snapshot clock gate, the peak from an ungated
       ``core_clk`` leaf, the shadow from a ``ring_clk`` leaf.
     - sign-off equiv and rtl on the ECO'd top, ``test=limits`` reading 0x30 at every ring edge
       while the peak steps to 64
     - pass (M6)
   * - E3
     - The bench already has the twelve runs that sign-off allows, so a thirteenth run for
       MISS_PEAK fails the design check.
     - medium
     - The MISS_PEAK cases join ``limits``, ``reset``, ``registers``, ``reset_ring_first``,
       ``reset_misses``, ``random`` and ``workload``.
     - sign-off bench on the ECO configuration
     - pass: 12 runs (M6)
   * - E4
     - The plan bounded the peak by the miss_limit in force while it grew. With 40 misses
       outstanding and count_enable 0, a write that sets count_enable to 1 and miss_limit to 8
       together makes the peak 40 by its own definition.
     - medium
     - The peak never exceeds 64, nor the largest miss_limit under which a miss has been
       allocated since the last core reset.
     - ``test=registers`` with count_enable and a lower limit written together
     - pass (M6)
   * - E5
     - not a fault: a configuration under another name than the locked limits was expected to
       fail the lock check.
     - none
     - None needed. The ECO's configuration includes the locked ``txc_top`` limits and passes
       the lock check.
     - the lock check on the ECO configuration in the development checkout
     - pass (X4; a clean clone has no locked copy beside it and reads N/A, as in M6)
   * - E6
     - The reference model allocated a miss id in every cycle in which the L2 took the
       previous request, with one output register. The plan's miss table allocates only when
       the output register and the staging register behind it are not both full, which gives
       two ids in three cycles while the L2 takes every request. On the workload the model's
       peak was 54 and the block's 38.
     - medium
     - The model follows the plan's miss table. Its workload figure is unchanged at 14.15
       texels per cycle at every fill depth, and its miss peak is 38.
     - ``test=workload``, MISS_PEAK against the reference model's peak
     - pass: 38 (M6)
   * - G1
     - One SDC and one design description cannot serve both grades. With the SDC at 869 ps,
       ``txc_top`` fails its sdc check, whose limits ask for at least 377 and 519 ps on the
       ports. With the descriptions at 0.943 ns, the bench of the 1.15 GHz configurations runs
       at 943 ps and the power check fails on the period.
     - high
     - Each grade has its own design descriptions and SDC by level and mode, with its period,
       port delays and one-period bounds. The Makefile gives each grade's period once, and
       synthesis, the flow, the workload VCD and our own scripts take it from there.
     - all four configurations on the same databases, and the bench's period in each log
     - pass: SIGNOFF PASS at all four configurations; the bench logs read 0.869000 and 0.943000 ns (M7)
   * - G2
     - A lower insertion delay breaks the drop-in. The chip balances its tree to the block as
       to a sink of 355 ps mean insertion at SS and 212 ps at FF, so if the mean falls by 30 ps
       every input path in the chip loses 30 ps. Sign-off cannot see it.
     - medium
     - The mean ``core_clk`` arrival over the block's registers and RAMs stays within 10 ps
       of 355 ps at SS and 212 ps at FF. Only skew inside the levels is spent.
     - flat timing script, mean insertion at SS and FF, failing beyond 10 ps (seen to fail
       with the SS target moved by 20 ps)
     - pass: 348 ps at SS, 208 ps at FF (M7)
   * - G3
     - The bench places the ring-side resets of ``reset_transfer`` 10.6 core cycles apart, the
       ring cycle at 943 ps. At 869 ps a ring cycle is 11.5 core cycles, so ten offsets reach
       only ring cycle 8 of the 10-cycle transfer, and the run still passes.
     - medium
     - The 1.15 GHz descriptions run ``reset_transfer`` with ``+ring_offsets=11``. The constant
       in the bench stays as locked and is listed as a weakness (*Verification*).
     - ``reset_transfer`` at 869 ps. The bench prints no ring cycle for each offset, so the
       cycles are computed from its offsets (3 + 10.6 j core cycles) at 869 ps: 0, 1, 2, 2, 3,
       4, 5, 6, 7, 8 and 9
     - pass at 869 ps (M7); the uneven spacing stays a listed weakness
   * - G4
     - Both slice configurations sign off the same GDS, and a top run takes the newest
       complete slice run on that GDS. A run of ``txc_top_1150`` after the 1.06 GHz runs would
       count each slice at the 943 ps power, and the top's power and IR drop fall.
     - medium
     - Each top configuration names its own grade's slice run as the slice's report.
       ``make signoff`` runs ``txc_top_1150`` last, after the 1.06 GHz runs.
     - ``txc_top_1150`` with the release bars after the 1.06 GHz runs, its record check on power
       and IR
     - pass: each slice counted at 60.86 mW, top 280.41 mW as recorded (M7)
   * - SP1
     - The slice's 62 spare SDFHx1 have their clock pins tied low. The place stage's constraint
       check stops on any unclocked register, so the place stage stops at both levels, in CI
       and in ``make signoff``. Past it, the views' constraints check, flat timing's
       unclocked count, the CI chain check and the stitcher fail on the same cells.
     - high
     - Spares are created after the chains are stitched. Every project script that finds
       registers by name or ``all_registers`` leaves out a cell named ``spare_g*`` whose pins
       are all on its group's tie net, prints how many it left out and still fails on any
       other cell. The spare report stands in for them. The spare flops carry no
       ``dont_touch``.
     - CI's place stage and chain check on the 2.1 slice; each script's count; each script seen
       failing once on a functional flop left unclocked, renamed into the pattern or off a
       chain (*Verification*, section Release 2.1)
     - pass: CI 10 of 10; 62 spare flops left out in the slice, 90 at the top (M8)
   * - SP2
     - CI's equivalence proof of the placed slice finds 62 spare flops that drive nothing.
       Allowing unread registers for the whole proof would also pass a functional register
       that has lost its reader.
     - high
     - The proof removes the cells named ``spare_g*`` and their tie nets from the netlist
       first and prints the count. Any other register that nothing reads fails the proof,
       since the proof frees the slice's registers and passed an added unread flop.
     - CI equivalence on the 2.1 slice; the spare report failing on a spare whose output
       drives a net; the proof failing on an added unread flop
     - pass: 403 cells, 62 flops and 31 tie nets removed, the placed slice proved equal with
       its registers free (CI on 11c57ae)
   * - SP3
     - A 2.2 change that puts one spare gate into the top's miss-table request path from
       ``l2_req_ready`` (+14.0 ps at 869 ps in release 2.0): the nearest group can be 20 um
       away, and one LVT NAND2x1 with its detour costs about 40 to 50 ps at SS. A metal-only
       change cannot resize or buffer, so the fast grade fails.
     - high
     - The hand-off spare list gives each group the worst setup slack at 869 ps (SS) among
       the registers within 20 um of it, and a 2.2 change is planned only where that slack
       covers about 50 ps for each added spare stage.
     - the spare list in the views, with a slack for each group, from the 2.1 routed
       databases
     - pass: slice groups +59.4 to +477.3 ps, top groups +23.6 to +99.2 ps (M8)
   * - F1
     - The freeze flop, a spare SDFHx1 with D on its new select, CLK on a ``ring_clk`` leaf and
       SI and QN in the ring chain, is no longer on its tie net. The 2.1 Vt mix reports it, and
       the used gates, as cells named as spares and wired otherwise, and the chain tracer puts
       it among false spares, so ``make signoff`` fails its Vt and scan steps on the ECO'd top.
       Leaving all ``spare_g*`` cells out instead would leave a functional flop unchecked.
     - high
     - The ECO writes the list of spares that it used, one row for each connected pin. The
       spare report, chain tracer and scan shift check, Vt mix, flat timing's unclocked count,
       the views' constraint check and the CI equivalence proof read it from ``SPARES_USED``:
       a listed spare is an ordinary cell, a spare on its tie net is left out as in 2.1, and a
       spare off its tie net that the list leaves out fails, as does a row that the netlist
       does not match.
     - each script on the ECO'd top with the list; each seen failing once on a rewired copy of
       the 2.1 top without its list (*Verification*, section Release 2.2: used spares)
     - pass: 9 used spares counted and traced in every script, the freeze flop in chain 36
       (M9); each script failed without the list (scratch runs)
   * - F2
     - After a ring reset the first snapshot lands at about G8, and the first packet can be
       taken at G6. A CTRL write with bit 9 at G6 or G7 freezes the reset zeros, and REQUESTS
       to MISS_PEAK read 0 while the core counts, against a rule that held values are the
       core's within 10 ring cycles. During a core reset the snapshots wait, so a freeze set
       then holds the values from before the reset.
     - medium
     - The rule is stated as the shadows' values after the write's edge, with a read's
       exceptions: zeros before the first snapshot after a ring reset, values from before a
       core reset while it lasts. The driver sets freeze once STATUS.core_ready reads 1.
     - ``test=reset`` with freeze written in the first cycle that can take a packet after a
       core reset alone, a ring reset alone and both; ``test=reset_transfer`` with freeze set
       on every trial
     - pass at 869 and 943 ps (M9)
   * - F3
     - The used spares' outputs were open when 2.1 was routed, so held nets' M2 wires can
       cover them, and the router then finds no access point, as release 1.1's ECO did until
       it released 360 covering nets. The groups nearest the ring node stand where the core
       slack within 20 um is under 50 ps, so a released core net has no assured room, and
       the plan set no bound on ``nets_rerouted``.
     - medium
     - Held nets whose M1 or M2 wires cover a used spare's pin are released and listed with
       their paths' worst setup and hold slack at both grades, ``nets_rerouted`` is bounded by
       a goal that the ECO's report sets, and a released net is timed as a changed path.
     - the ECO's report and net timing; ``[frozen]`` figures and goals; SIGNOFF PASS at both
       grades
     - pass: 1 net released (``_20877_``, a ring read path, setup +4211 ps, hold +89.5 ps at
       both grades), 26 nets rerouted against a bound of 26 (M9)
   * - D1
     - A CMD write of 1 taken after done, before the word with invalidate 0 has been loaded,
       waits for that word. With a CTRL transfer loaded at the done edge and the write at the
       next edge it takes three transfers: the core holds the request 14.2 ring cycles after
       the write and config_current reads 1 only from the 18th edge, against 8 ring cycles and
       the 11th edge.
     - medium
     - None in the ring node: the word with invalidate 0 must land before the request, and a
       transfer takes 7 ring edges. *Copal-TXC interface*, section Configuration and snapshot
       handshakes, gives such a write its own bounds, 15 ring cycles and the 18th edge.
     - ``test=invalidate``, a write of 1 around the done edge with CTRL written before it,
       config_current judged on every read and the fall of ``req_ready`` held to the use
       bound
     - pass at 869 and 943 ps (M10)
   * - D2
     - Done at an edge that loads a CTRL transfer. The word with invalidate 0 loads 7 edges
       later, so config_current still reads 0 at the 11th edge after done. Release 2.2 could
       not reach this, since its done waited for the transfers.
     - medium
     - The interface allows config_current 0 up to the 12th edge when another transfer is in
       flight at the done edge, a transfer loaded at that edge included. Holding the load off
       at a done edge would take one more spare gate and was not done.
     - ``test=invalidate`` with CTRL written 2 to 5 edges before the done edge, and the ring
       master's windows
     - pass at 869 and 943 ps (M10)
   * - D3
     - Not from the change. A write taken at an edge that loads a transfer waits for the next
       load 7 edges later, so the core holds it 8.2 ring cycles after the write, and
       config_current reads 0 at the 11th edge.
     - low
     - The interface gives 9 ring cycles and the 12th edge when another transfer is in flight
       at the write.
     - ``test=invalidate`` under CTRL writes, and the ring master's windows on every STATUS
       read
     - pass at 869 and 943 ps (M10)
   * - D4
     - The ECO had no bench patch when it was reviewed, so the bench was release 2.2's. It never
       timed invalidate_done against the core's done flag, never wrote CTRL during an
       invalidate and never wrote CMD at or just after done, and it passed with D1 to D3
       present.
     - medium
     - ``eco/invalidate_done/tb.patch`` adds these cases to ``test=invalidate`` and times done
       from the rise of ``req_ready`` as the hold ends.
     - ``test=invalidate`` at both grades; each new check seen failing on the ring node of
       release 2.2 (*Verification*, section Release 2.3: invalidate done)
     - pass at 869 and 943 ps (M10)
   * - D5
     - The plan said that every path the change touches is in the ``ring_clk`` domain or on
       the ring ports, but the ECO adds a load on the QN of ``cfg_data_q[8]``, which crosses
       into the core under the bound of one core period.
     - low
     - The plan and the integration notes name that crossing with its slack.
     - the ECO's net timing; sign-off's crossings and slack checks
     - pass: 524.5 ps at 869 ps and 598.5 ps at 943 ps (ECO net timing, M10)
