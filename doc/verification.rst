Sakaraha-ECC verification
=========================

The top-level testbench drives ``sakaraha_ecc`` only at its ports and checks
everything it sees there against the specification and "Sakaraha-ECC
interface". It was written from those documents and the code chapter, not from
the RTL, and it never reaches inside the design. Its probe build (see
Mutants) adds checkers bound to the reset synchronizers and the clock gate
cells, and runs only in the mutant and coverage checks.

Structure
---------

The testbench is ``tb/sakaraha_ecc_tb.sv``, with its code arithmetic in
``tb/bench_code_pkg.sv``. It has these parts:

- An encoder of its own. It fills rows 0 to 55 and bits 111:0 of rows 56 to 67
  with random data, folds the row syndromes into S_1 to S_12, solves the 12 x 12
  system for the parity rows' syndromes and maps each onto bits 127:112. Every
  frame it builds is checked to have twelve zero syndromes. At start-up it
  rebuilds the parity of the model's clean frame (frame 0 of
  ``tests/cases/code_vectors``) and must match it bit for bit.
- Error injection. Frames with up to six bad rows of one or two bits, made by
  the testbench, are correctable for certain, so their expected output is the
  codeword and their status beat (corrected, rows, bits) is known exactly.
  Frames whose verdict needs a decoder come from ``tests/cases/error_cases.hex``,
  which ``tests/cases/make_error_cases.py`` writes from the reference model. A
  verdict depends only on the error pattern, so the testbench applies those
  patterns to its own random codewords. The model's 16 vector frames in
  ``tests/cases/code_vectors`` are also sent, with the model's expected rows and
  status.
- Eight lane drivers. Each sends a queue of jobs (a frame, or a short or long
  beat sequence for framing tests) at one of three paces: a beat every cycle,
  channel rate (20 bits a cycle from a credit of 20 bits a cycle, so five beats
  in eight cycles) or random. A driver never withdraws ``lane_tvalid`` before
  its handshake, except when a core reset cuts its frame.
- A lane monitor applies the framing rules to every handshake (272 beats with
  ``lane_tlast`` on the last, short frames dropped, long frames discarded up to
  the next ``lane_tlast``). A good frame gets the lane's next sequence number
  and goes into the lane's scoreboard queue.
- A port monitor for each port checks every output beat against the head of the
  scoreboard queue of the lane named by ``out_tid``.
- An APB master, an APB domain monitor and shadow counters of every counter
  register.
- Fault injection in the macro models (``tb/models``), which are the
  testbench's own. With ``+macro_fault=NAMES``, a comma-separated list of
  wrapper instance names (``u_buf_lo``, ``u_buf_hi``, ``u_mem0`` to
  ``u_mem2``), every macro inside a named wrapper reads one bit stuck, chosen
  from its instance path. With ``+macro_fault_runs=1`` as well, the fault lasts
  until the first write of the second BIST run. The models find that write by
  counting the BIST's solid-word writes, five an address in March C- (1,280 a
  run in a lane buffer macro, 320 in a queue macro), so an aborted run or
  solid words written by traffic would move it. Without the plusargs the
  models are unchanged, and the gate-level runs use them as they are.
- ``out_tready`` is the drivers' ready ANDed with a status hold. A port in
  status hold takes no status beat until that beat has waited 60 cycles. The
  hold looks at ``out_tvalid`` and ``out_tuser`` of the same cycle, which
  AXI4-Stream allows a receiver to do, so the first cycle of the status beat
  already waits.

Checks
------

Every run applies these checks all the time.

- Every row beat of a clean or corrected frame equals the codeword row. For an
  uncorrectable frame only the status beat is compared, because its rows are
  unspecified.
- The status beat has the expected verdict, rows, bits, lane and sequence
  number, and zero in every other bit. For an uncorrectable frame the two
  counts are not compared.
- ``out_tuser`` is 01 on row 0, 00 on rows 1 to 67 and 10 on the status beat,
  which alone has ``out_tlast``. ``out_tid`` names a lane of the port, and is
  the same for all 69 beats of a frame, so no frames interleave on a port.
- Frames of one lane leave in arrival order, and no frame leaves that the lane
  did not take whole.
- ``out_tvalid`` is not withdrawn before its handshake, and the beat does not
  change while it waits, except within a core reset.
- No handshake completes, and ``lane_tready`` and ``out_tvalid`` are low, from
  the third ``clk`` edge with ``rst_n`` low to the third edge after its release.
  The reset synchronizer asserts two edges after ``rst_n`` falls and releases
  four edges after it rises, so the core is in reset for certain over that
  window. For APB, no transfer completes over the same window of ``apb_pclk``
  edges.
- A core reset empties the scoreboard, clears the shadow counters and restarts
  every lane's sequence numbers at 0.
- At the end of every run, a write to ``SNAPSHOT`` is followed by reads of
  every counter, which must equal the shadow counters exactly.
- Each run has a watchdog on ``clk`` cycles and stops at the fifth error. Its
  last line is ``BENCH PASS`` only when no check failed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - what it checks beyond the common checks
   * - ``+test=workload``
     - full load: eight lanes at channel rate, staggered by 54 cycles, four frames each with six bad rows of two bits; partial load: lanes 0 and 4 at channel rate, three clean frames each; idle: 400 cycles with nothing offered
     - the phase times for power (below); ``lane_tready`` stays low on every lane through the idle phase
   * - ``+test=saturate``
     - every lane offers a beat every cycle from the same cycle, ten frames each with six bad rows of two bits, ``out_tready`` high
     - all 80 frames delivered and correct (R4); ``frame_interval_cycles``
   * - ``+test=latency``
     - one frame at a time on an idle lane, rotating over the eight lanes: clean, row 0 bad, row 67 bad, row 5 bad with row 0 clean (R2), rows 62 to 67, rows 0 to 5, parity bits of six parity rows, six random rows, then every model error case
     - ``decode_latency_cycles``; the first beat is offered in the cycle ``lane_tvalid`` rises on an idle lane (R8); quiet lanes 3, 6 and 0 after 40, 300 and 5 idle cycles keep ``lane_tready`` low at the edge where ``lane_tvalid`` is first seen high and at the next, and take the first beat on the edge after that (cycle c+2), and the frame leaves intact; a status beat held at the pins for 60 cycles on lanes 2, 5 and 7 (one clean frame, two errored) with nothing else pending stays valid and unchanged and leaves exactly once
   * - ``+test=random +seed=1``, ``+seed=2``
     - six frames a lane with random pace: clean, one to six random bad rows, random model error cases (seven to thirteen rows, three-bit rows, patterns outside the row, S_1 = 1, S_12 = 1, one model miscorrection), model vector frames; random ``out_tready`` at 65%, then 20% and 95%, then 80%
     - uncorrectable verdicts (R3), back pressure
   * - ``+test=core_reset``
     - a core reset of 160 cycles in mid-traffic, with lanes 0 to 3 restarting on a fresh frame and lanes 4 to 7 sending the rest of the cut frame; APB during the reset; a second reset while idle with frames offered in the first cycle after it
     - ``STATUS`` bit 0 during the reset; ``SNAPSHOT`` and ``BIST_CTRL`` writes end with ``apb_pslverr``; a ``CTRL`` write during the reset (lane 0 off) is taken by the core after it; the rest of a cut frame is dropped as a framing error; sequence numbers restart; a ``SNAPSHOT`` write in the first APB cycle after the reset completes (R5); a ``SNAPSHOT`` write with counters that differ from the snapshot meets a core reset of 20 cycles at 28 offsets from 0 to 29.7 ns after its setup cycle, and then either ends without an error with every counter register reading the count before the reset, or ends with ``apb_pslverr`` with every one reading the earlier snapshot, and both outcomes must occur; two ``rst_n`` pulses of 0.27 ns and 0.02 ns between ``clk`` edges in mid-traffic (the second with the ports stopped) act as full core resets, with ``lane_tready`` and ``out_tvalid`` low at the third and fourth edges after the pulse, frames in flight dropped, counters cleared and traffic resuming
   * - ``+test=apb_reset``
     - an APB reset in mid-traffic with decoder 0 disabled; an APB read started during the reset; a second APB reset with a read in its first cycle
     - the read waits for the reset's end; ``CTRL`` back to 0x3FF; the snapshot and ``BIST_RESULT`` read 0; traffic continues and the counters, which the APB reset does not clear, still match
   * - ``+test=registers``
     - register map, then traffic with configuration changes
     - ``ID``, reset values, ``CTRL`` write and read back, no wait states on plain registers, byte address bits 1:0 ignored, ``apb_pslverr`` and 0 on unmapped addresses and on writes to read-only registers, 0 without an error on reads of ``SNAPSHOT`` and ``BIST_CTRL`` before and after a snapshot, ``STATUS`` 0 with the core idle before and after traffic; every register read is compared as a whole 32-bit word; lane 2 disabled in mid-frame finishes that frame and takes no more beats; a ``SNAPSHOT`` in mid-traffic lies between the counts before and after the write and stays stable; with both decoders disabled an errored frame waits and a clean frame passes; decoder 0 alone and decoder 1 alone; with both decoders disabled (``CTRL`` 0x0FF) eight errored frames on lanes 0, 2, 4 and 6 give no ``out_tvalid`` for 6,000 cycles after the lanes took them, and all leave corrected once ``CTRL`` is 0x3FF again
   * - ``+test=bist``
     - frames held behind ``out_tready[0]`` low, then BIST
     - a start while frames are held ends with ``apb_pslverr`` (R6); a full BIST passes on all 19 macros (``BIST_RESULT`` 0x7FFFF, ``STATUS`` done and passed); lanes enabled during BIST take no beat and no ``out_tvalid`` rises; an APB reset and a core reset in mid-BIST abort it (results read 0) and traffic flows afterwards; a last BIST passes
   * - ``+test=framing``
     - short frames of 1, 100 and 271 beats, long frames of 273, 300 and 544 beats, each followed by a good frame; a core reset in mid-frame with one lane restarting and one continuing; on every lane four one-beat frames, a good frame whose first beat is offered one cycle late, a one-beat frame and a good frame; then both ports stopped and four frames a lane, the third with its last beat offered one cycle late and the fourth offered right after it
     - only the bad frames are dropped and counted in ``FRAMING_ERRORS``; a sequencer that restarts with a complete frame after a core reset loses nothing; dropped one-beat frames give back their slots, so every good frame gets through; a lane that holds three frames behind a stopped port takes no beat of the fourth until the port runs again, and all 32 frames then leave intact
   * - ``+test=bist_fault +macro_fault=u_buf_lo,u_mem1``
     - the lanes disabled, then two full BIST runs with the eight ``u_buf_lo`` macros and queue macro 1 reading one bit stuck
     - each run ends done and not passed (``STATUS`` bit 3 set, bit 4 clear), with ``BIST_RESULT`` 0x5AAAA, so every faulty macro, and only those, is reported
   * - ``+test=bist_fault +macro_fault=u_buf_hi,u_mem0,u_mem2 +macro_fault_runs=1``
     - the lanes disabled, a BIST with the eight ``u_buf_hi`` macros and queue macros 0 and 2 reading one bit stuck, then a second BIST with the fault gone
     - the first run reports 0x25555; the second clears the earlier failures and reads ``BIST_RESULT`` 0x7FFFF with ``STATUS`` passed

Figures
-------

``decode_latency_cycles`` is printed only by the latency run. For each frame it
is the number of ``clk`` cycles from the edge at which the frame's last input
beat (``lane_tlast``) is handshaken to the first edge at which ``out_tvalid``
is seen high with that frame's row 0. A design that raised ``out_tvalid`` in
the cycle right after the handshake would score 1. The figure is the maximum
over the clean and correctable frames of that run, each sent alone with
``out_tready`` high, so there is no contention. Uncorrectable frames are
printed but not counted.

``frame_interval_cycles`` is printed only by the saturate run. It is the mean
number of cycles between status beats across both ports, from the 16th to the
72nd of the 80 frames, so the fill and the drain are left out.

The workload run prints ``full_load_start_ns`` (lane 7 has taken its first
frame, so all eight lanes are streaming and decoding), ``full_load_end_ns``
(lane 0 has taken its last frame), ``partial_load_start_ns`` and
``partial_load_end_ns`` (both lanes past their first frame, then the first of
them at its last) and ``idle_start_ns`` and ``idle_end_ns`` (400 cycles after
all traffic has drained).

Results
-------

The figures below come from the twelve runs of ``design.json`` on the RTL as it
stood when this note was written, with the testbench built in Verilator 5.046
with the sign-off command's bench options and run at the 0.678 ns period. The
core_reset run took 3.3 s of wall time and every other run at most 0.9 s,
and all twelve together 8.7 s. The last sign-off run of the testbench (``signoff run
signoff/sakaraha_ecc.toml --only lock,design,bench,mutants,coverage``) was made
on earlier RTL, before the one-beat, stopped-port, idle and fault cases were
added, and passed all ten runs it had. No sign-off run has yet been made with
the eleven or the twelve runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``+test=workload``
     - pass
     - full load 635 to 1274 ns, partial load 1958 to 2552 ns, idle 2625 to 2896 ns
   * - ``+test=saturate``
     - pass
     - ``frame_interval_cycles`` 41.14 (limit 54.4)
   * - ``+test=latency``
     - pass
     - ``decode_latency_cycles`` 34 (limit 40); clean frames 10 to 11; each quiet lane took its first beat two edges after ``lane_tvalid`` rose; each held status beat waited 60 cycles and left once
   * - ``+test=random +seed=1``, ``+seed=2``
     - pass
     -
   * - ``+test=core_reset``
     - pass
     - SNAPSHOT write against a core reset: 10 offsets (0 to 8.1 ns) ended with ``apb_pslverr`` and the earlier snapshot, 18 (9.0 ns on) completed with the counts before the reset, none mixed; the runt resets of 0.27 ns and 0.02 ns dropped 6 and 8 complete frames
   * - ``+test=apb_reset``
     - pass
     -
   * - ``+test=registers``
     - pass
     -
   * - ``+test=bist``
     - pass
     - full BIST runs of 2,631 and 2,613 cycles
   * - ``+test=framing``
     - pass
     -
   * - ``+test=bist_fault +macro_fault=u_buf_lo,u_mem1``
     - pass
     - ``BIST_RESULT`` 0x5AAAA after runs of 2,613 and 2,614 cycles
   * - ``+test=bist_fault +macro_fault=u_buf_hi,u_mem0,u_mem2 +macro_fault_runs=1``
     - pass
     - ``BIST_RESULT`` 0x25555, then 0x7FFFF after runs of 2,613 and 2,614 cycles

Four-state reset check
----------------------

``tests/reset_xcheck_tb.sv`` runs in the four-state simulator from an unknown
state. Both resets are held for 20 APB cycles. From the fifth of them on,
``lane_tready``, ``out_tvalid``, ``apb_pready`` and ``apb_pslverr`` must never be
unknown, nor ``out_tlast``, ``out_tuser`` and ``out_tid`` while their
``out_tvalid`` is high. After the release it reads ``CTRL`` (0x3FF) and
``STATUS`` (known). With ``+skip_core_reset`` the core reset is never applied,
and the check fails, as it must.

Planted faults
--------------

Six checks of the runs above, and the project's own scan shift and four-state
reset simulations, each have a deliberate test bug that they must catch. The
bench faults are patches of the RTL in ``tests/faults``. The scan faults are
made by ``tests/faults/break_scan_chain.py`` in a copy of the netlist written
from the final database. The sign-off configuration lists each one as a
fault, so that every sign-off run plants it in a copy of the project and
fails unless the named run or script fails.

The sign-off faults check (``signoff run signoff/sakaraha_ecc.toml --only
faults -j 2``) on commit 9f9702d caught every fault of the configuration,
these nine and the patch of mutant 14 (see Mutants). The copies without a
fault passed the bench and both scripts. Each bench fault failed only the run
named, except the one of the held status beat, and the messages below are
from that run's logs.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 3614 s
   SIGNOFF PARTIAL sakaraha_ecc (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - check that must catch it
     - what the run showed
   * - ``quiet_lane_early_ready.patch``
     - the lane raises ``lane_tready`` from ``lane_tvalid`` at the pins, so a quiet lane takes its first beat one edge early
     - quiet lane, ``+test=latency``
     - "quiet lane 3: lane_tready high at cycle 15188, valid first seen at 15187" and "first beat taken 1 edges after lane_tvalid was first seen, not 2", and the same on lanes 6 and 0
   * - ``status_hold_gate_shut.patch``
     - the port's root gate no longer wakes on a busy output stage
     - held status beat, ``+test=latency``
     - the status beat held on lane 2 is sent again after its handshake ("port 0 lane 2: first beat of a frame has out_tuser 10, not row 0"); both random runs and ``+test=core_reset`` fail on the same repeat under output back pressure
   * - ``decoder_disable_even_lanes.patch``
     - a decoder's enable is ignored for frames of the even-numbered lanes
     - long decoder disable, ``+test=registers``
     - "out_tvalid 01 with both decoders disabled, 29 cycles after the frames were taken" and "errored frame left while both decoders were disabled"; the shorter case before it, whose errored frame is on lane 1, passes
   * - ``snapshot_ack_reset.patch``
     - a core reset clears the snapshot acknowledge
     - ``SNAPSHOT`` write against a core reset, ``+test=core_reset``
     - "core reset 9.0 ns into a SNAPSHOT write (pslverr 1): counter 0x100 reads 1, count before the reset 1, earlier snapshot 0"
   * - ``runt_reset_gate_late.patch``
     - the APB unit's core side opens its root gate on a copy of the reset delayed by one cycle, so a reset of two cycles ends before its registers see it
     - runt reset, ``+test=core_reset``
     - "after runt reset: FRAMES_IN[0] reads 0x00000003, expected 0x00000002"
   * - ``bist_clear_one_cycle.patch``
     - the BIST clears the fail flags for one cycle only, which the root gates of idle lanes and of the queue miss
     - BIST clear, ``+test=bist_fault`` with ``+macro_fault_runs=1``
     - the second BIST, with the fault gone, gives "STATUS 0x00000008 after BIST: expected done, passed 1" and "BIST_RESULT reads 0x00025555, expected 0x0007ffff"
   * - ``scan_chain_broken_link``
     - ``SI`` of ``g_lane[7].u_lane.row_low[46]`` moved to a tie-low output
     - scan shift simulation, chain trace
     - "SCAN SHIFT FAIL: chain 3 after 552 flops (net _007924_) reaches nothing"
   * - ``scan_shift_off``
     - ``SE`` of the same flop moved to a tie-low output, with the chain intact
     - scan shift simulation, shift
     - "chain 3 length 1138 inverted 0: 51 of 68 bits wrong, first at shift 1138 (read x)"
   * - ``reset_xcheck_held_count.patch``
     - the output stage's count of held beats has no reset
     - four-state reset check
     - "ERROR core at 107.124 ns: lane_tready 00000000 out_tvalid xx out_tlast xx out_tuser xxxx out_tid xxxxxx", then "RESET XCHECK FAIL: 626 errors"

Each bench fault, and the clean copy, is a bench build of its own. In that
run each took 11 to 13 minutes, with one job for each fault while a whole
sign-off run shared the machine, so the check took an hour with two jobs.

A first form of the decoder fault ignored the enable for lanes 4 to 7 only.
All twelve runs passed on it, built by hand on the RTL of commit c5a05f5.
From a reading of the RTL, the frame at the head of the queue came from lane 0
or 2. The queue is in order, so the frames of lanes 4 and 6 never reached a
decoder while both were disabled. The gap is listed under Not checked.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - R2 row released before its correction
     - latency run: row 5 bad with row 0 clean, rows 62 to 67; every row is compared
   * - R3 uncorrectable verdict after rows left
     - latency and random runs: model cases with seven to thirteen rows, three-bit rows, patterns outside the row, S_1 = 1 and S_12 = 1
   * - R4 lanes finishing together
     - saturate run
   * - R5 core reset framing and handshakes
     - core_reset and framing runs, the reset-window assertion in every run
   * - R6 BIST over held frames
     - bist run
   * - R8 first beat of an idle lane, reset of the root gates
     - latency run (every frame starts on an idle lane), four-state reset check
   * - R10 row index
     - latency run: row 0 alone and row 67 alone

Unit testbenches
----------------

Each unit bench in ``tb/unit`` drives one unit at its ports. ``make unit``
runs them all in the simulator and passes only on a clean exit and a last
verdict line of PASS. CI runs it. The sign-off command's bench group runs
only the top-level testbench, so it does not count them.

- The APB bench reads ``STATUS`` back to back across the end of BIST runs. The
  bench stands in for the BIST engine and skews done against busy from five
  core cycles before to five after, over twelve run lengths, so that the APB
  side sees them in the same cycle and a cycle apart in both orders (each
  order at least ten times). Every read from the completed start must show
  bit 2 or bit 3, and the first read without bit 2 must show bits 3 and 4 and
  the result. Runs cut by a core reset and by an APB reset must end with
  ``STATUS`` 0 and no busy left.
- The lane bench clears a lane's enable within a good frame, a short frame, a
  long frame and a long frame's discard, each followed at once by good frames
  with ``lane_tvalid`` held high. No beat may be taken after the ``lane_tlast``
  that ends the frame, the frame counts must be exact, and with the enable set
  again the next frame must be taken and decoded.

On the RTL before the stretch of ``STATUS`` bit 2 and the disabled lane's
ready, the APB bench failed with 136 mismatches and the lane bench with 12
errors. A stretch of one cycle fails 26 mismatches, in 13 of the 132 runs.

- Metastability is not simulated. The skew of done against busy stands in for
  two synchronizers that resolve a cycle apart, and only the sweep catches a
  one-cycle stretch, in runs with done two to five core cycles late.
- A core reset between the fall of busy and the rise of done is not run.
- The slot bench starts each case from reset, and does not wait two frames
  of one port with late verdicts at once. It found that a new head frame on
  lane 0 can raise a read request for row 0 in a cycle in which the port's
  root gate is still shut, so the lane takes a second read of row 0 that the
  gather ignores. That was read from the RTL and is not checked by the
  top-level testbench.
- The lane bench drives ``enable`` directly. The path from a ``CTRL`` write to
  the lane is checked only by the top-level testbench.
- The lane bench runs in the project's simulator only. Its vector arrays hold
  eight frames and the vector file sixteen, which Verilator refuses.
- The APB bench ends with ``BENCH FAIL`` and a clean exit on a mismatch, so
  ``make unit`` reads its last line.

Mutants
-------

The first run of the sign-off mutant check on this testbench drew 30 mutants
over all modules and 20 in control logic. It caught 28 of the 30 and 17 of the
20, which meets both bars, and five survived. Each survivor was answered with
a case where a port can show it. The RTL has changed since that draw, but each
mutated expression is still there. To see each case fail, the mutation was
made by hand in a scratch copy of the current RTL, limited to the mutated instance through
its ``LANE`` parameter (or a parameter added to the wrapper in that copy), with
the RTL's assertions removed as the mutant check removes them. All eleven runs
were then run on it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
     - what the runs showed
   * - 8 (all modules)
     - ``sram_sp_256x64``: ``bist_check && mismatch`` stuck at 0 in the fail flag of ``g_lane[4].u_lane.u_buf_lo``, so that macro never reports a failure
     - caught by ``+test=bist_fault``
     - ``BIST_RESULT`` reads 0x5ABAA, expected 0x5AAAA (bit 8, lane 4 ``u_buf_lo``, reads passed); the other ten runs pass
   * - 14 (all modules)
     - ``reset_sync``: ``u_core_reset.release_stage[0]`` stuck at 1, so the core reset ends one ``clk`` cycle early
     - survived this draw; caught since by ``+test=core_reset`` and by the probe build
     - at this draw all eleven runs passed; now "after runt reset: FRAMES_IN[0] reads 0x00000003, expected 0x00000002" in ``+test=core_reset`` (see below)
   * - 90 (control)
     - ``ecc_lane``: ``!frame_drop`` stuck at 1 in ``slot_busy_next`` of ``g_lane[4]``, so a one-beat frame keeps the slot it took
     - caught by ``+test=framing``
     - lane 4 never takes the good frame after four one-beat frames ("one-beat frames: traffic did not drain within 6000 cycles"), and then fails the stopped-port case; the other ten runs pass
   * - 96 (control)
     - ``ecc_lane``: ``in_valid`` stuck at 1 in ``lane_busy`` of ``g_lane[1]``, so the lane's root gate never closes
     - caught by ``+test=workload``
     - "lane_tready 00000010 high on idle lanes": lane 1 holds ``lane_tready`` high through the idle phase; the other ten runs pass
   * - 103 (control)
     - ``ecc_lane``: ``~in_valid & ~discard`` stuck at 0 in ``offer_last`` of ``g_lane[1]``, so when beat 271 is taken a cycle or more after beat 270, ``lane_tready`` stays high for one cycle after it
     - caught by ``+test=framing``
     - "lane 1 took 1088 beats behind a stopped port, not the 816 of three frames": lane 1 takes the whole fourth frame with no slot free, and the traffic then never drains; the other ten runs pass

Mutant 96 changes the ports only through ``lane_tready``, which then rises on
an idle lane that is offered nothing. The idle check of the workload run rests
on the power intent in "Sakaraha-ECC specification", section Power: a lane
raises ``lane_tready`` only from a register that shows its root gate open, and
the gate opens only on ``lane_tvalid``, a frame in the buffer, a waiting vector
or reset. "Sakaraha-ECC interface" does not state this.

Mutant 14 moves the end of the core reset one ``clk`` cycle earlier. At this
draw no port showed it, because every port effect after a core reset waits for
the configuration fetch across the APB handshake, which the interface bounds
from above only. The runt reset case, added later to ``+test=core_reset``,
catches it. With the first stage stuck, an ``rst_n`` pulse shorter than a
cycle gives a core reset of one cycle, and a root gate opens only from the
second cycle of a reset, so the registers behind the gates never see it and
the counters are not cleared. The second and third whole sign-off runs drew
it again and caught it there. The release count is now in the specification
and the probe build checks it directly (below).

Second draw
~~~~~~~~~~~

A later run of the sign-off mutant check left two survivors.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
     - what the runs showed
   * - 8 (all modules)
     - ``ecc_apb``: bit 9 of the constant in ``counter_hit ? counter_word : 32'd0`` inverted in ``read_word``, so a read of a write-only register returns 0x0000_0200
     - caught by ``+test=registers``
     - "read of SNAPSHOT: pslverr 0 data 0x00000200" and the same for ``BIST_CTRL``, before and after a snapshot (four errors); the other eleven runs pass
   * - 109 (control)
     - ``ecc_apb``: ``u_apb.gate_open`` stuck at 1, so the root gate of the APB unit's core side never closes
     - survives the main bench, which sees the ports only; caught by the probe build
     - all twelve runs of the main bench pass; the probe build fails in every run (see below)

Mutant 8 survived because no run read ``SNAPSHOT`` or ``BIST_CTRL``. Unmapped
addresses take the same branch but their read data is forced to 0 by the
error path. The ``registers`` run now reads both write-only registers and
compares the whole word, and every ``STATUS`` read in the runs is compared in
all bits whose value is known at that point. To see the new check fail, the
mutation was made by hand in a scratch copy of the RTL and the ``registers``
run, then all twelve runs, were run on it. The RTL's assertions were left in
for this copy, and none of them fired.

Mutant 109 only adds clock edges to the core side of ``u_apb``. Every register
behind that gate holds its value on an edge where the wake terms of the cycle
before were all low: the handshake flops move only while a request and its
acknowledge differ, the counters only on an event or a pending carry, and the
snapshot adds a pending carry as it copies. From a reading of the RTL, the
one change that reaches the handshakes is that a request from the APB side is served one ``clk`` cycle earlier, because the
enable flop no longer adds its cycle. That answer crosses back to ``apb_pclk``
through a synchronizer, and the interface bounds the crossing from above only,
as for mutant 14. The gate itself drives no port, so the main bench cannot
see the mutant. The specification now says when the root gates are shut, and
the probe build checks it.

Draw on release 1.4's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change of release 1.4 drew the mutants again. In CI's run on commit
040ba72 the main bench caught 96.7% of all modules' mutants and 90% of the
control logic's. Mutant 23 (all modules) survived: ``ecc_lane``, ``~ready_q``
inverted in ``ready_q``'s input, ``ready_next & (enable | ready_q)``, in
``g_lane[0]``, so a lane disabled within a frame either keeps taking beats
at full rate or stops for good. The main bench never clears a lane's enable
within a frame, and it is locked. The lane unit bench's cases for a lane
disabled within a frame catch it: with the mutation made by hand in a scratch
copy, ``make unit-ecc_lane`` failed with "short frame: disabled lane took a
beat 1 cycles after lane_tlast" and "long frame: beat 272 not taken in 400
cycles". The sign-off command's mutant check does not run the unit benches,
so mutant 23 stays a survivor there.

Control mutant 93 also survived: ``ecc_port_gather``, ``slot_hit[4]`` stuck
at 0 in ``g_port[1]``'s ``table_rows`` update, so lane 5's slot 1 never
counts a verdict. The gather then reads rows of that slot ahead of their
verdicts once reads catch up with the table, and misses their corrections,
or stalls when the start read is refused. The main bench sends verdicts at
full rate and never lets reads catch up. A new unit bench,
``tb/unit/ecc_port_gather_slots_tb.sv``, holds each of the twelve slots of
both ports while only some of its rows' verdicts are in, with the start read
granted and refused, and checks that no row is read before its verdict and
that rows and status leave as the specification says. With the mutation made
by hand in a scratch copy it failed with 52 errors, all on lane 5's slot 1
("frame 1: row 25 requested with 25 verdicts in", "3 rows and 5 bits
corrected, expected 4 and 6"); made on each of the 24 slots in turn, each
was caught. Mutant 93 stays a survivor in the sign-off command's check, which
runs the main bench.

Probe build
~~~~~~~~~~~

The sign-off command requires the main bench to stay at the ports, and fails
its design check on a ``bind`` into the design. The two checks below are
therefore in a second build of the same bench, with ``BENCH_PROBES`` defined
and ``tb/bench_probes.sv`` added. The sign-off configuration runs it as an
extra bench with ``+test=workload``, ``+test=latency``, ``+test=core_reset``
and ``+test=apb_reset``. The sign-off command counts an extra bench for
coverage and mutants but not at a release.

- A checker bound to ``reset_sync`` counts rising edges of the domain's clock
  from each edge of the reset pin. The synchronized reset must rise on the
  second edge after the pin falls and fall on the fourth after it rises, as
  "Sakaraha-ECC specification", section Clocks, resets and modes, states. It
  checks every reset of both domains, the runt pulses included.
- A monitor bound to the clock gate cell counts the edges that each cell
  passes. In a quiet window every root gate (instance path with
  ``u_root_gate``) must pass no edge, as section Power states. The windows
  start at least 16 ``clk`` cycles after the block is quiet: the workload's
  idle phase, the waits of 40 and 300 cycles before a quiet lane, the
  100-cycle wait after each of the 28 core resets of the ``SNAPSHOT`` sweep,
  and 200 cycles at the end of every run, once ``STATUS`` bits 0 to 2 read 0.
  The build must find all 15 root gates, or it fails.

Every window but the last lies inside a wait that the bench already had, so
the main bench keeps its timing up to its last check. It only adds the
``STATUS`` read and 216 cycles at the end of each run.

The checkers reach the RTL. In the mutant check's netlists the hierarchy is
flattened but the clock gate cells stay instances with their hierarchical
names, so the root gate check applies there and the reset synchronizer check
is inert. The probe build does not run at gate level. The final netlist, as
the sign-off command flattens it for gate-level runs, keeps no clock gate cell
instance, and a probe run on such a netlist prints that the root gate check
does not apply. That branch has not been run.

To see both checks fail, each mutation was made by hand in a scratch copy of
the RTL, and both builds ran all twelve runs on it. Both patches are kept in
``tests/faults``. Mutant 14's is a fault of the sign-off configuration, caught
by the main bench. Mutant 109's is not, because only the probe build catches
it, which does not count at a release ("Mutants 14 and 109: probe build of
the bench" in runs/).

.. list-table::
   :header-rows: 1

   * - mutation
     - main bench
     - probe build
   * - mutant 14, ``u_core_reset`` only: first stage of ``reset_sync`` reads 1
     - ``+test=core_reset`` fails at the runt reset ("after runt reset: FRAMES_IN[0] reads 0x00000003, expected 0x00000002"); the other eleven runs pass
     - every run fails: "reset synchronizer sakaraha_ecc_tb.dut.u_core_reset.u_reset_check: rst fell 3 edges after rst_n_async rose, expected 4", at 43.053 ns and at each later core reset
   * - mutant 109: ``gate_open`` tied to 1
     - all twelve runs pass
     - every run fails: "root gate shut (idle phase): sakaraha_ecc_tb.dut.u_apb.u_root_gate.u_icg.u_gate_monitor passed 400 clk edges in 400 quiet cycles, expected 0", and the same in every other window
   * - none
     - all twelve runs pass
     - all twelve runs pass; 15 root gates found, 2 to 34 releases checked a run, 1 to 29 windows a run

The mutant check on this bench and its probe build (``signoff run ... --only
lock,design,bench,gatesim,mutants,coverage`` on commit 97f54fb, run record
"Mutants 14 and 109: probe build of the bench") drew the same mutants as the
second and third whole runs. It caught 30 of 30 over all modules and 20 of 20
in control logic, with mutant 109 caught by the probe build's
``+test=apb_reset``. The main bench alone, which is what counts at a release,
caught 30 of 30 and 19 of 20.

Not checked
-----------

- The rows of an uncorrectable frame, and its two counts, which the
  specification leaves free.
- Miscorrection beyond the one case that the model yields (three bits in row 0
  read as a two-bit pattern). Seven or more bad rows that decode to a wrong
  codeword were not found by the model in its runs and are not constructed.
- ``STATUS`` bit 1 (configuration not yet taken) is only seen at 0 when the
  core is idle. It is masked in the other ``STATUS`` reads (during a core
  reset, after an APB reset and in the BIST runs), which follow a reset or a
  ``CTRL`` write closely.
  The runs write ``CTRL`` again after an APB reset alone, so that the core
  takes the defaults then, as the interface says, is not checked.
- Scan shift, in the testbench. It holds ``scan_en`` and ``test_mode`` low,
  and the RTL ties ``scan_out`` low because the chains are stitched in the
  layout. The project's own scan shift simulation (``make scan-sim``) traces
  and shifts all 16 chains of the scan-inserted routed netlist that is written
  from the final database. It passed on the layout of the frozen RTL ("Second
  whole sign-off run", section "The project's own scripts on the same
  layout"). It does not simulate capture.
- The BIST is run against one fault (a stuck read bit), with the same faulty
  wrappers in every lane. Faults that March C- finds only in some lanes, or
  address and coupling faults, are not modelled.
- The edge counts of the reset synchronizers are checked only by the probe
  build, on the RTL. At the ports a release one ``clk`` edge early shows only
  through a reset pulse shorter than a cycle. See Mutants.
- The root gates are checked only by the probe build, in quiet windows, and
  only where the clock gate cells stay instances (the RTL and the mutant
  netlists, not the final netlist). At a release the sign-off command does not
  count the probe build, so mutant 109 counts as a survivor there. Whether a
  gate closes as early as it could while traffic runs is not checked. See
  Mutants.
- No APB access is started while the APB domain itself is in reset, because a
  master on the same reset would be held too.
- The long decoder disable case shows a disable that fails for some lanes
  only if one of those lanes has the frame at the head of the queue while
  both decoders are disabled (see Planted faults).
- The held status beat case is not the only check of the port's root gate.
  Its planted fault fails the random runs and ``+test=core_reset`` as well,
  so that fault does not show that the case is needed.
- The SNAPSHOT write against a core reset is swept in steps of 0.9 ns (about
  1.3 ``clk`` cycles) over the turn between the two outcomes. Whether the reset
  lands in the very cycle of the counter copy depends on
  the phase of ``apb_pclk`` against ``clk``.
- The BIST clear case takes the fault away at the first write of the second
  run, as the macro models count writes. A fault that goes away in the middle
  of a run is not modelled.
- The sequence number after a dropped frame is taken to count good frames only
  (the one that ``FRAMES_IN`` counts).
