Sakaraha-ECC design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and again later for the cases S1 to S4. Each row
gives the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Run names are those of the top-level testbench
("Sakaraha-ECC verification") and of the flow's records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Parity in two rows reaches only two of the twelve outer symbols, because a row enters the outer code through its 16-bit syndrome alone. A frame with only row 0 bit 0 set has no valid parity.
     - high
     - Parity in bits 127:112 of rows 56 to 67, which gives full rank.
     - model self-test (every encoded frame has twelve zero outer syndromes); every bench run encodes its frames the same way
   * - R2
     - With row 0 clean and row 5 bad, releasing rows as the walk passes them lets row 5 leave before its correction comes from the row solver.
     - high
     - One verdict per row in row order after the row solver, and the gather releases row j only once row j's verdict is in.
     - bench run ``test=latency`` (single bad row 5, six bad rows at 62 to 67), data and latency checked
   * - R3
     - A three-bit row error, or seven bad rows, is found only as the walk reaches the row, after earlier rows have left.
     - medium
     - The status beat is authoritative, and the rows of an uncorrectable frame are unspecified.
     - bench run ``test=latency`` (seven bad rows, three-bit error, two-bit pattern outside the row)
   * - R4
     - Eight lanes finishing together overwrite vectors that wait for the queue, and the 192-bit entry leaves no room for tags.
     - medium
     - A lane holds ``lane_tready`` low while its vector waits for a grant, and tags sit in a 64 x 5 flop array.
     - bench run ``test=saturate`` (lanes aligned, every frame in error, every frame checked)
   * - R5
     - A core reset in mid-frame misframes the rest of the frame, a synchronously reset ``lane_tready`` still completes a handshake on the reset edge, and the core's configuration falls back to defaults.
     - high
     - Framing by ``lane_tlast``, handshake outputs gated by the synchronized reset, configuration fetched after a core reset, ``out_tuser`` marking row 0, root gates forced open in reset.
     - bench runs ``test=core_reset`` and ``test=apb_reset`` with an assertion that no handshake completes in reset
   * - R6
     - BIST started while frames are held rewrites the buffers, and an APB reset during BIST re-enables traffic.
     - high
     - A start is accepted only when the core is quiet, handshakes stay low during BIST, and either reset aborts it.
     - bench run ``test=bist``; BIST in the final netlist's simulation
   * - R7
     - The north band cannot hold two decoders, the queue and the correction tables.
     - high
     - Queue, its macros and the gathers move into the lane band.
     - placement run's region densities and global-route overflow (runs/)
   * - R8
     - A registered wake opens an idle lane's gate after its first beat is taken, and a gate enable without reset can stay shut through reset.
     - high
     - Reset ORed into every root-gate enable, and ``lane_tready`` raised only once the gate is open.
     - bench run ``test=latency`` (first beat on the cycle ``lane_tvalid`` rises on an idle lane); four-state reset simulation; gate-level runs from random starts
   * - R9
     - Static IR fails when each bump is fed at one point.
     - medium
     - Bumps fed as pad footprints on wide M8 and M9 straps, and the drop estimated before the grid is built.
     - sign-off IR check with those sources
   * - R10
     - A Horner fold in arrival order reverses the row index, so a bad row 0 is named as row 67.
     - low
     - Row j has position 67 - j, shared by the fold and the row walk.
     - model self-test; bench run ``test=latency`` (single bad row 0 and single bad row 67)
   * - S1
     - The framing rule of the plan discards a good frame after a short frame and the first frame after every core reset, with no status beat to report it.
     - high
     - A short frame is dropped and the next beat starts a new frame. After a core reset beats are counted from the first one. Only a long frame discards to the next ``lane_tlast``.
     - bench run ``test=framing``
   * - S2
     - An asynchronously asserted reset drops ``lane_tready``, ``out_tvalid`` and ``apb_pready`` at an arbitrary time into neighbours that keep running, and can cut a pulse from a closed clock gate.
     - high
     - ``reset_sync`` is followed by two flops with no asynchronous clear, and only their output gates ports, resets registers and opens root gates.
     - bench runs ``test=core_reset`` and ``test=apb_reset``; crossing check in sign-off
   * - S3
     - Power via stacks through M7 can sit inside the stripes reserved for the host-data bus and block whole tracks.
     - medium
     - Strap pitch aligned with the M7 stripes and via stacks only between them; the reservation check counts power shapes and vias.
     - floorplan check script (runs/)
   * - S4
     - Twelve bad rows can give S1 = 1 and S2 to S12 = 0. The locator is then 1 with register length 1, the walk finds no root, and a test against the locator's degree reports a corrected frame with no rows.
     - high
     - The root count is compared with the register length L from the key equation's control counter, not with the locator's degree.
     - model self-test; bench run ``test=latency`` (that syndrome vector)
   * - S5
     - Sixteen scan chains balanced within 10% cannot keep to one clock domain each, because ``apb_pclk`` has about 100 flops against about 1,140 a chain.
     - low
     - Fifteen balanced chains on ``clk`` and one chain for ``apb_pclk``.
     - floorplan check script (chain count, domain and balance)

The changes that followed the first layout (registered root-gate enables, the
lane's registered read request, the registered queue offer, split counters and
local BIST selects) were reviewed the same way, from the specification alone.
Each case was then run on the RTL with a directed testbench. Cases that did not
fail on the RTL were missing rules of the specification, which now states them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A port's gate shuts when its slot is freed while the status beat still waits at the pins, so the beat would repeat.
     - high
     - None needed: the port's wake terms include a busy output stage. The rule is now in the specification.
     - bench run ``test=random`` (output back pressure); directed case with the status beat held for 60 cycles
   * - L2
     - A quiet enabled lane holds ``lane_tready`` high, so its gate never shuts.
     - medium
     - None needed: ``lane_tready`` rises only after ``lane_tvalid`` or lane work. The rule and the first-beat timing are now in the interface note.
     - bench run ``test=workload`` (idle phase checks ``lane_tready`` low)
   * - L3
     - The queue's gate stays shut through BIST, so its macros are never tested.
     - medium
     - None needed: the queue wakes on BIST.
     - bench run ``test=bist_fault`` (a faulty queue macro is reported)
   * - L4
     - Idle lanes and the queue open their gates a cycle after the BIST select, so the one-cycle clear of the fail flags is lost and a stale fail survives into the next BIST.
     - medium
     - The clear is held through the first operation.
     - directed case (BIST with a fault, then a clean BIST reads 0x7FFFF)
   * - L5
     - A disabled decoder with its gate shut could be offered a frame, or never wake on re-enable.
     - medium
     - None needed: ``dec_ready`` comes from the enable and a held register. The enable rule is rewritten.
     - directed case (both decoders disabled, then re-enabled)
   * - L6
     - A registered grant to a lone lane could repeat and queue its vector twice.
     - medium
     - None needed: the lane withdraws ``syn_valid`` after its grant. Assertions now check both rules.
     - queue assertions in every bench run (they act in the four-state simulator only)
   * - L7
     - A runt ``rst_n`` pulse could leave the synchronized reset high for one cycle, too short for gated flops.
     - low
     - None needed: a 50 ps pulse gave two reset cycles.
     - directed case (runt reset in mid-traffic)
   * - L8
     - The latency table's rows did not follow the pipelines.
     - low
     - Rows re-derived from a traced frame: 34 cycles.
     - bench run ``test=latency``
   * - L9
     - A snapshot write meeting a core reset could renew the snapshot and still end with an error.
     - low
     - No copy is made in reset, and the acknowledge falls only with the request.
     - directed case (snapshot write with the reset at swept offsets)

The placement by the data flow was reviewed as a plan with its density
budgets, before the regions were written (cases T1 to T5). Each fix is in the
specification's floorplan, and each case is covered by the layout runs of
"Placement by regions" in runs/ and by the checks named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Output strips 10 um deep and a 40 um APB column leave the decoders 64 to 68% of the north band, 81% for decoder 0 with a split at the die's middle; the one layout with the decoders at 64% had lost 28 ps of setup.
     - high
     - Output strips 4.05 um deep, an APB column of 30 um, the decoders split where their rows are equal (x = 164.0 um). Planned at 68.3% by release 1.0's growth, they hold 63.7% and 63.4% at placement. Their key-equation loop is repaired with cells of up to 20 times the leakage at the ECO and twice the area per unit of period in every repair.
     - ``make check-floorplan`` (densities against the ceilings); the routed layout meets sign-off setup at +14.5 ps (+15.6 ps in release 1.2), but 64 gcell edges in the decoders' regions are over capacity and the flow's final setup is +6.9 ps (+7.8 ps in release 1.2), so the routed trial does not prove the density (open in ``tb/pending``); a fourth plan that kept placement out of the queue channel's north end left 32 such edges in the regions at best and lost 5 to 7 ps of the flow's final setup, so it was not adopted ("Placement by regions" in runs/)
   * - T2
     - Lanes, gathers and the queue need about 62% of the lane band's rows, 70% in strips holding two lanes and half a gather, and release 1.0's six gcell edges over capacity were in this band at 56%.
     - medium
     - Lanes in 9 um columns by their macros, each gather in the middle of its strips and the bottom 11.9 um of the north band above them, the queue in its channel; the lanes keep their accumulators, whose vectors cross the macros on M6.
     - ``make check-floorplan`` (lanes 61.9 to 66.5%, gathers 64.4% and 60.3%); the routed layout's congestion by region: 3 edges in the lanes' regions, 35 in the gathers', 76 over the macros' pin edges, 194 in the queue's channel (open, with T1)
   * - T3
     - Regions over every row leave the cells that belong to no unit (19,446 of 122,060 in release 1.0) no legal rows, or crowd the regions further.
     - medium
     - The regions hold global placement only and are removed before legalization, so that port, repair, tree and hold buffers take free sites by their loads; a 1.08 um border inside each pin edge and the gap's east channel belong to no unit.
     - ``check_placement`` at every stage; ``make check-floorplan`` (each region's density counts every cell, 93 to 99.9% of each unit's cells inside its region)
   * - T4
     - A clock entry at the die's middle lands on the queue's macros, and the 45 to 150 ps of trunk it saves are worth only 4.5 to 15 ps at 5% derate.
     - medium
     - ``clk`` stays on the west edge unless a trial with the tree built gains over 20 ps of mean insertion at the port registers; the gap's west channel, not the macros, is the entry tried. The trial on one placement gained 20.8 ps at the output ports' registers and 18 ps of macro spread, so ``clk`` enters there.
     - the clock report before and after (``make clock-report``), and ``make check-model``, which holds every port group to 0 ps or more from a parent's view
   * - T5
     - "IR within the limits" lets the block's drop grow to 1.3% and cut the parent's share of the budget from 1.9% to 1.4%.
     - low
     - The static drop at full load is held at the adopted layout's figure, so that no later layout takes the parent's share. Release 1.2 added a supply ECO on the routed database (the macros' M5 straps at 1.08 um in place of 2.16 um, clock cells moved off row ends beyond half a strap pitch; "Static drop by ECO" in runs/), but its figures rested on feed points at a 25 um checkerboard, four times the bumps a rail of the required 50 um array. Release 1.4 models 9 VDD and 9 VSS bumps alternating on the 50 um array, written from the final database, with the M8 and M9 straps built again (M8 2 um every 8 um, M9 2 um every 6 um): the drop is 2.08% on VDD and 1.90% on VSS, within the 2.4% limit, and the parent's share is restated in "Sakaraha-ECC integration notes" ("Release 1.4" in runs/).
     - the ``ir_drop_pct`` goal of the whole sign-off run (2.09%) and ``make ir-map`` (ceilings of 2.09% on VDD and 1.90% on VSS): release 1.4's whole run reads 2.084% and 1.898%; ``make check-power-sources`` fails when the feed points differ from the final database (seen failing on the old table); ``make own-figures`` fails on a clock cell at a row end beyond the straps' reach (seen failing on release 1.1's database with 170 such cells)

Release 1.3 moved the syndrome vectors from the lanes to the queue in
64-bit beats, and its plan was reviewed before its RTL was written (cases U1
to U4). Release 1.3 is not released, and main's head carries release 1.4's
RTL, which is release 1.2's with two faults mended, so the fixes, tests and runs below stand at commit 6ea110b
("Release 1.3" in runs/), where each test was run on the RTL with the beats.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The queue is empty and the offer register busy when lane 6 is granted, and its beat 0 goes to ``u_mem0``. A decoder takes the offer in the same cycle. The pointers are still equal, so a bypass test made in every cycle sends beats 1 and 2 into the offer register, ``u_mem1`` and ``u_mem2`` are never written, and a decoder gets the older vector's S1 to S4 with lane 6's S5 to S12 under lane 6's tag.
     - high
     - The path is chosen once, when beat 0 is in the write register, and held for beats 1 and 2. From then until the write pointer steps, the queue counts as not empty.
     - the queue's unit testbench, case "offer taken during a stored vector's beats" (the offer taken in each cycle from G-1 to G+4 around a stored vector's grant G, on both decoders), which fails on the fault ``queue_path_every_beat`` (the path decided again at every beat) with an entry split between two vectors; bench runs ``test=saturate`` and ``test=workload`` (every frame in error at full load) pass on the RTL
   * - U2
     - A beat register and a three-to-one select add about 34.5 um2 to each lane's strip of 748 um2 of rows, and raise the lanes' planned densities from 63.7 to 66.8% to 68.8 to 71.9%, over the 68% ceiling.
     - medium
     - No beat register in the lane, because the accumulators are flops already, so a lane grows by the select alone (about 11 um2). The lane band was planned again from the new synthesized areas (lanes 434 to 452 um2, 65.0 to 67.7% planned), and the lanes joined the routed proof.
     - ``make check-floorplan`` on release 1.3's placed layout (0 failed): every region within its ceiling, lane 1 the fullest lane at 68.9% against a ceiling moved from 68% to 69%, because repair buffers and gather 0's cells spread into its column from the gather's box beside it, and wider lane columns raised the first global route's overflow from 9 to 47 edges. The routed proof: the first global route leaves 1 of its 9 entries in a region planned above 60.6% (decoder 0), and the route after repair 9 of 10, so the proof did not close and release 1.3 was not released ("Release 1.3" in runs/)
   * - U3
     - The worst setup path (``g_lane[7].u_lane.accum[2][4]`` to ``u_queue.u_mem0``, +15.6 ps) still starts in lane 7's strip, runs about 140 um and through the eight-way select, and each select output would also feed the three macros' write pins and three offer-register flops across at least 56 um of the macro column.
     - medium
     - A 64-bit write register beside the macros' write pins ends the long path at a flop. The latency rises by three cycles to 37 of the 40 allowed.
     - ``decode_latency_cycles`` of bench run ``test=latency``: 37 on the RTL. The whole sign-off run of commit cc7cd88 (a clean clone) reads setup +15.88 ps, over the +15.6 ps goal, and its worst path lies inside decoder 0, no longer on a lane-to-queue path ("Release 1.3" in runs/)
   * - U4
     - All eight lanes end a frame in the same cycle. The k-th lane granted holds ``lane_tready`` low for about 8 + 3k cycles after its last beat (29 for the last) against 7 + k (14), and the queue grants one lane every three cycles, not one a cycle.
     - low
     - The interface note and the integration notes state the new stall and the order. A lane at channel rate has about 160 cycles of slack in each frame, so the frame interval holds.
     - the queue's unit testbench, case "eight lanes in one cycle, a grant every three cycles" (round-robin order, a grant every three cycles, the last 21 cycles after the first), which fails on the fault ``queue_grant_every_cycle`` (a new lane granted every cycle); ``frame_interval_cycles`` of bench run ``test=saturate``: 41.36 on the RTL; ``make lane-stall`` (all eight lanes end an errored frame in one cycle) measures 9 + 3k cycles for the k-th lane granted, 30 for the last, one more than the review's estimate, and fails on the same fault
