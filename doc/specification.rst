Sakaraha-ECC specification
==========================

Sakaraha-ECC is the read decoder of a tensor-product BCH code for eight flash
channels. It takes 1 KB frames from eight 32-bit AXI4-Stream lanes, corrects up
to six bad rows of up to two bit errors each, and streams corrected rows and a
status beat on two 128-bit AXI4-Stream ports. It is one flat hardened level,
``sakaraha_ecc``, in ASAP7 at 1.475 GHz (678 ps) at the slow corner, with 19
SRAM macros. Configuration, counters and memory BIST are on APB, on a clock of
its own.

The code, the decoding algorithm and the row solver are defined in
"Sakaraha-ECC code and decoding". What is seen at the ports and registers is in
"Sakaraha-ECC interface". This document gives the units, their pipelines and
their interfaces, the clocks and resets, the power intent, test and the
floorplan.

Frame and code
--------------

A frame is 68 rows of 128 bits, sent on a lane as 272 beats of 32 bits. Beat
``b`` of row ``r`` carries bits ``32b+31:32b`` of the row, so beat 0 carries
bits 31:0. The frame holds 1,024 payload bytes, 40 metadata bytes and 192
parity bits. Rows 0 to 55 carry data in all 128 bits. Rows 56 to 67 carry data
in bits 111:0 and parity in bits 127:112.

The constants below are shared by the reference model, the testbench and the
RTL.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - inner field
     - GF(2^8), ``x^8 + x^4 + x^3 + x^2 + 1``, alpha = x
   * - row syndrome
     - S1 = sum of r_i alpha^i, S3 = sum of r_i alpha^(3i), i = 0 to 127
   * - row syndrome as a symbol
     - 16 bits, S1 in bits 7:0 and S3 in bits 15:8, read in the polynomial basis of the outer field
   * - outer field
     - GF(2^16), ``x^16 + x^12 + x^3 + x + 1``, beta = x
   * - row position
     - row j (0 to 67) has position 67 - j and locator beta^(67-j)
   * - outer syndromes
     - S_k = sum over j of s_j beta^(k(67-j)), k = 1 to 12
   * - fold
     - A_k <- A_k beta^k + s_j in arrival order, from A_k = 0
   * - clean frame
     - all twelve S_k are zero

A frame is uncorrectable when the key equation gives a register length L above
six, when the row walk finds a number of bad rows other than L, or when a bad
row's error syndrome is not a one- or two-bit pattern inside the row. The last
two are known only during the walk, so the status beat is authoritative and the
rows of an uncorrectable frame are unspecified.

The inner code has a minimum distance of five, so a row with three bit errors
can carry the syndrome of a two-bit pattern inside the row. The model found this
for about one three-bit pattern in eight (493 of 4,000 random patterns in its
self-test). Such a frame is reported as corrected with wrong data, and no rule
of the decoder can detect it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 678 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_tvalid``
     - in
     - 8
     - clk
     - lane n at bit n
   * - ``lane_tready``
     - out
     - 8
     - clk
     -
   * - ``lane_tdata``
     - in
     - 256
     - clk
     - lane n at bits 32n+31:32n
   * - ``lane_tlast``
     - in
     - 8
     - clk
     - last beat of a frame (beat 271)
   * - ``out_tvalid``
     - out
     - 2
     - clk
     - port p at bit p
   * - ``out_tready``
     - in
     - 2
     - clk
     -
   * - ``out_tdata``
     - out
     - 256
     - clk
     - port p at bits 128p+127:128p
   * - ``out_tlast``
     - out
     - 2
     - clk
     - marks the status beat
   * - ``out_tuser``
     - out
     - 4
     - clk
     - port p at bits 2p+1:2p; bit 0 marks row 0, bit 1 the status beat
   * - ``out_tid``
     - out
     - 6
     - clk
     - port p at bits 3p+2:3p, the lane number (0 to 7)
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 4 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     -
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_pclk
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is tied low in the RTL and driven by the stitched chains

Port 0 serves lanes 0 to 3 and port 1 lanes 4 to 7. A frame leaves its port as
68 row beats and one status beat (69 beats). Frames of one lane leave in the
order they arrived, and frames are not interleaved on a port.

Status beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - verdict: 0 clean, 1 corrected, 2 uncorrectable
   * - 7:4
     - rows corrected (0 to 6)
   * - 12:8
     - bits corrected (0 to 12)
   * - 18:16
     - lane
   * - 47:32
     - frame sequence number of the lane, from 0 after a core reset, wrapping
   * - others
     - zero

For an uncorrectable frame the two counts are unspecified.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - copies
     - function
   * - ``g_lane[n].u_lane``
     - ``ecc_lane``
     - 8
     - input stream, framing, row assembly, inner syndrome, fold, three frame slots in its buffer, lane root gate
   * - ``u_buf_lo``, ``u_buf_hi`` in each lane
     - ``sram_sp_256x64``
     - 2 a lane
     - one 256 x 128 store; bits 63:0 and 127:64
   * - ``u_queue``
     - ``ecc_syndrome_queue``
     - 1
     - round-robin lane arbiter, 64-entry FIFO of 192-bit vectors, 64 x 5 tag array
   * - ``u_mem0`` to ``u_mem2`` in the queue
     - ``sram_2p_64x64``
     - 3
     - syndromes S1 to S4, S5 to S8, S9 to S12
   * - ``g_dec[d].u_decoder``
     - ``ecc_outer_decoder``
     - ``NUM_DECODERS``
     - key equation (riBM, 19 processing elements), row walk, Forney values
   * - ``u_solver`` in each decoder
     - ``ecc_row_solver``
     - 1 a decoder
     - closed-form double-error row solver
   * - ``g_port[p].u_gather``
     - ``ecc_port_gather``
     - 2
     - per-slot correction tables, lane select, buffer reads, correction, status
   * - ``g_port[p].u_out``
     - ``ecc_out_port``
     - 2
     - output register, skid buffer, AXI4-Stream master
   * - ``u_apb``
     - ``ecc_apb``
     - 1
     - APB slave, configuration, counters, BIST control, crossings
   * - ``u_mbist``
     - ``ecc_mbist``
     - 1
     - March C- over all 19 macros
   * - ``u_core_reset``, ``u_apb_reset``
     - ``reset_sync``
     - 2
     - reset synchronizers
   * - ``u_root_gate`` in each unit
     - ``clock_gate``
     - 14 (two decoders)
     - root clock gate

``NUM_DECODERS`` is a parameter of the top, with a range of 1 to 3, set to 2.
The wrappers ``sram_sp_256x64`` (``fakeram_256x64``), ``sram_2p_64x64``
(``fakeregfile_64x64``), ``clock_gate`` (``ICGx1_ASAP7_75t_R``), ``sync_2ff`` and
``reset_sync`` hold every macro, clock gate and synchronizer. Each macro
instance inside a wrapper is named ``u_ram``.

Every register except the reset synchronizers' first two stages has a
synchronous reset or none, because the kit's scan flops have no asynchronous
reset. Registers are written with an enable wherever they hold their value, so
that synthesis can put them behind fine clock gates.

Internal interfaces
-------------------

All internal signals below are on ``clk``. ``rst`` is the core reset from
``u_core_reset``, active high and synchronous (see Resets).

Lane to queue
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - dir (lane)
     - width
     - function
   * - ``syn_valid``
     - out
     - 1
     - a vector waits for its grant; held until ``syn_grant``
   * - ``syn_grant``
     - in
     - 1
     - the queue takes the vector in this cycle
   * - ``syn_vector``
     - out
     - 192
     - S_k at bits 16k-1:16k-16
   * - ``syn_slot``
     - out
     - 2
     - the frame's slot

The lane holds ``lane_tready`` low from the end of a frame whose vector is not
granted until the grant, so that the next frame's row 0 never folds into a
vector that is still waiting.

The lane withdraws ``syn_valid`` in the cycle after its grant. The arbiter
leaves out only the lane that it grants in the current cycle, so a vector still
offered one cycle later would be granted and written a second time. The queue
asserts that every grant meets a ``syn_valid`` and that the granted lane's
``syn_valid`` is low in the next cycle.

Queue to decoder
~~~~~~~~~~~~~~~~

One port for each decoder. ``dec_valid`` comes from a register, because it
wakes the decoder's root gate. The queue offers its oldest entry to the lowest
numbered decoder whose ``dec_ready`` was high in the cycle before, leaving out
the decoder that takes an entry in that cycle. The entry moves in a cycle where
``dec_valid[d]`` and ``dec_ready[d]`` are both high. If the decoder is no longer
ready, the offer goes to another one in the next cycle. The queue pops at most
one entry a cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (queue)
     - width
     - function
   * - ``dec_valid[d]``
     - out
     - 1
     - registered; high for at most one decoder
   * - ``dec_ready[d]``
     - in
     - 1
     - the decoder can start a key equation; low while disabled
   * - ``dec_vector[d]``
     - out
     - 192
     - as ``syn_vector``
   * - ``dec_lane[d]``, ``dec_slot[d]``
     - out
     - 3, 2
     - the frame's tag

Decoder verdicts
~~~~~~~~~~~~~~~~

A decoder issues one verdict for each row of a frame, rows 0 to 67 in order,
after its row solver. Every gather takes every decoder's verdict in every cycle
(there is no back pressure), keeping those whose lane is one of its own.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``vd_valid``
     - 1
     -
   * - ``vd_lane``, ``vd_slot``
     - 3, 2
     - the frame's tag
   * - ``vd_row``
     - 7
     - 0 to 67
   * - ``vd_fix``
     - 1
     - the row is corrected by this record
   * - ``vd_two``
     - 1
     - two bits, else one
   * - ``vd_pos0``, ``vd_pos1``
     - 7, 7
     - bit positions in the row (``vd_pos1`` only with ``vd_two``)
   * - ``vd_fail``
     - 1
     - the frame is uncorrectable; may rise on any row, final on row 67
   * - ``vd_last``
     - 1
     - row 67

Lane to gather
~~~~~~~~~~~~~~

A lane keeps its completed frames in arrival order. The oldest one is its head.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (lane)
     - width
     - function
   * - ``head_valid``
     - out
     - 1
     - a complete frame waits to leave
   * - ``head_slot``
     - out
     - 2
     -
   * - ``head_clean``
     - out
     - 1
     - all outer syndromes were zero; no verdict will come
   * - ``head_seq``
     - out
     - 16
     - the frame's sequence number
   * - ``head_done``
     - in
     - 1
     - the status beat has left; the slot is free from the next cycle
   * - ``rd_req``
     - in
     - 1
     - read a row of the head frame
   * - ``rd_row``
     - in
     - 7
     -
   * - ``rd_gnt``
     - out
     - 1
     - a read requested in this cycle is taken; low in a cycle that a row write can follow
   * - ``rd_data_valid``
     - out
     - 1
     - three cycles after a taken read
   * - ``rd_data``
     - out
     - 128
     - registered read data

The lane registers a taken request and its address beside its macros and reads
in the next cycle. A row write has priority over a read. The lane refuses a
request in a cycle that a row write can follow, so the registered read never
meets one, and at full input rate one request in four waits a cycle.

Gather to output port
~~~~~~~~~~~~~~~~~~~~~

A valid and ready stream of 128 data bits, ``last``, ``user`` (2 bits) and
``id`` (3 bits), with the meaning of the port's signals. The output port holds
three beat registers used in turn, which serve as the output register and a
two-entry skid buffer. The pins are driven through a three-way select right
after those flops, so ``out_tready`` reaches only the pointers and counts and
``ready`` toward the gather is registered. The gather and its output port run
behind one root clock gate, ``g_port[p].u_gather.u_root_gate``, which the
gather drives.

Counters and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane gives one-cycle pulses ``frame_received`` (a complete frame was
taken) and ``framing_error`` (a frame was dropped). Each gather gives pulses
``frame_clean``, ``frame_corrected`` and ``frame_uncorrectable`` with
``rows_corrected`` (4 bits) and ``bits_corrected`` (5 bits) two cycles after
the handshake that moves the status beat from the gather into its output port,
not the one at the pins. ``u_apb`` registers the pulses once more and counts
them in the core domain in the next cycle.

Each event counter is two 16-bit halves. The carry out of the low half is
registered and added to the high half in the next cycle, so that no adder is
longer than 16 bits. The count is therefore ``{high, low}`` plus the pending
carry at bit 16. A snapshot copies ``{high + carry, low}`` for every counter in
one cycle, which is the whole count of that cycle.

The core takes no snapshot while ``rst`` or its reset report is high. The
snapshot acknowledge has no reset and falls only with the request, so a copy
made just before a core reset is still acknowledged. It is raised at least one
core cycle before the reset report, so the APB side sees it first and completes
the write without an error. A ``SNAPSHOT`` write therefore ends with
``apb_pslverr`` exactly when no copy was made.

``u_apb`` gives the core ``lane_enable`` (8 bits), ``decoder_enable``
(``NUM_DECODERS`` bits) and ``config_valid``, which is low after a core reset
until the configuration has been fetched from the APB registers. A lane takes
a change of ``lane_enable`` only between frames. ``decoder_enable`` goes
straight into the decoder's ``dec_ready``, so a disabled decoder takes no new
entry from the cycle after the core takes the change. An entry that it took
before, including one taken on the edge that disables it, is finished, and its
verdicts are issued as usual. A re-enabled decoder is ready from the cycle
after the change as well, because the rest of its ready is a register that
holds its value while the root gate is shut.

Each lane, the queue, each decoder and each gather give ``idle``. The core is
quiet when every lane is disabled and between frames, every slot and the queue
are empty, and every decoder and port is idle. ``bist_active`` from
``u_mbist`` holds every ``lane_tready`` and ``out_tvalid`` low and gives the
macros' test ports to the BIST.

Macro wrappers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - wrapper
     - functional ports
     - test ports
   * - ``sram_sp_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_check``, ``bist_expect``, ``bist_clear``, ``bist_fail``
   * - ``sram_2p_64x64``
     - ``clk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``
     - ``bist_sel``, ``bist_wen``, ``bist_ren``, ``bist_addr[5:0]``, ``bist_data``, ``bist_check``, ``bist_expect``, ``bist_clear``, ``bist_fail``

With ``bist_sel`` high the macro takes the test ports. The BIST writes solid
words (``bist_data`` on all 64 bits). Each wrapper compares its read data with
``bist_expect`` on all 64 bits in a cycle where ``bist_check`` is high (one
cycle after the read), and keeps a sticky ``bist_fail`` flop, which
``bist_clear`` clears. Only that one bit a macro goes back to ``u_mbist``, so
no read data crosses the die. The test inputs are broadcast from ``u_mbist``
and registered once more in each lane and in the queue, so that every
``bist_sel`` net stays inside its unit. The test therefore reaches the macros
one cycle after it leaves ``u_mbist``, which waits one more cycle for the last
compare. The march takes 2,560 operation cycles over 256 addresses (the queue
macros take part for addresses 0 to 63), and the BIST sets its done flag 2,565
core cycles after the core accepts the start.
The compare is the one place where logic follows a macro's read data without a
register. It is a 64-bit equality test into one flop, and synthesis estimated
54 ps of slack for it on the two-port macro.

``rdata`` comes straight from the macro one cycle after a read, and must be
registered before any logic, because the macros' clock-to-output is 218 ps
(240 ps with its derate). ``ce``, ``wen`` and ``ren`` are high only on a cycle
that reads or writes. The write mask of ``fakeregfile_64x64`` is all ones, and
its two clocks are the same gated clock. Our own simulation models of both
macros are in ``tb/models``, because the kit's ``fakeram`` model ORs writes
and its ``fakeregfile`` model has the wrong ports.

Pipelines
---------

Lane
~~~~

- Beats are registered at the input. A beat counter gives row and beat.
- The inner syndrome is computed 32 bits a beat and accumulated over the four
  beats of a row.
- A complete row is written into the buffer at address ``68 * slot + row``,
  bits 63:0 into ``u_buf_lo`` and 127:64 into ``u_buf_hi``.
- A read request from the gather is registered with its address and reaches
  the macros in the next cycle. The read data is registered once more before
  it leaves the lane.
- The row syndrome is folded into the twelve accumulators, one row a step.
- After row 67 the clean test decides. A clean frame goes to the lane's frame
  order as clean. An errored frame raises ``syn_valid`` and goes to the frame
  order as errored.
- A slot is taken at a frame's first beat and freed by ``head_done``, or when
  the frame is dropped. ``lane_tready`` is low when no slot is free.

Framing
~~~~~~~

A lane counts beats from the first beat after a core reset and after the end
of each frame.

- ``lane_tlast`` on beat 271 ends a good frame.
- ``lane_tlast`` on an earlier beat ends a short frame. It is dropped and
  counted as a framing error, and the next beat starts a new frame. After a
  core reset, the rest of a frame cut by the reset ends early in this way.
- Beat 271 without ``lane_tlast`` starts a long frame. It is dropped and counted
  as a framing error, and the lane discards beats up to and including the next
  ``lane_tlast``.
- ``lane_tready`` is a register computed from the beat in the input register,
  so the end of a short frame, or of a long frame's discard, is seen a cycle
  after the next beat could be taken. While its enable is clear, a lane that
  is within a frame or a discard drops ``lane_tready`` in every cycle after it
  was high. Every beat is then in the input register before the next can be
  taken, and the lane stops at the frame's ``lane_tlast`` without a pin on the
  path to ``lane_tready``.

Queue
~~~~~

The arbiter grants one lane a cycle in round-robin order and writes the vector
into the three macros at the write pointer, and the lane and slot into the tag
array. The arbiter runs on the ungated clock, so that a grant opens the queue's
root gate for its write. The read side reads the oldest entry, registers the
macros' output and offers it to a decoder from the offer register. A vector
that finds the queue empty goes straight into the offer register, so it takes
two cycles. A vector that must wait passes through the macros and takes four.
At most 24 frames can wait, so the 64 entries never fill and the queue has no
back pressure.

Decoder
~~~~~~~

The key equation runs the reformulated inversionless Berlekamp-Massey algorithm
with 19 processing elements, one iteration a cycle, for 12 cycles. The
discrepancy and gamma registers are duplicated for each pair of processing
elements to cut their fan-out. Gamma is held as the 16 columns of its
multiplier (gamma times x^i), of which 61 bits are distinct, so its products
start at flops. The initial values are loaded through the gamma side while
theta is masked, so the discrepancy's path through a processing element ends
in one XOR and no select. Each processing element has two copies of the busy
flag for the mask and the select. The result is handed to the row walk, which
evaluates the locator, its odd part and the evaluator for one row a cycle in
rows 0 to 67, computes the Forney value of a bad row through a pipelined
GF(2^16) inversion, and passes it to the row solver. The key equation of the
next frame runs while the walk of the current one proceeds, so a decoder clears
one errored frame every 68 cycles.

Row solver
~~~~~~~~~~

The row solver turns a row error syndrome (S1, S3) into at most two bit
positions by the closed-form solution of the double-error quadratic ("Fault
Tolerant, Low Voltage SRAM Design", section 3.3.2), with no search. It is
pipelined over five cycles and takes one row a cycle.

Gather and output port
~~~~~~~~~~~~~~~~~~~~~~

A gather chooses among its four lanes in round-robin order a lane whose head
frame is clean, or whose row 0 verdict is in. It then streams that frame's rows
in order. It requests row j only once row j's verdict is in the slot's table (a
clean frame needs none), applies the correction to the read data, and closes
the frame with the status beat once row 67's verdict is in. It then raises
``head_done`` and clears the slot's table. The correction lookup waits one
cycle for the read data, which comes three cycles after the request. A
four-entry landing buffer holds the beats under way when the output port
stops.

Rates and latency
-----------------

Channel rate is 20 bits a cycle on each lane, so a lane delivers a frame every
435 cycles and the eight lanes one every 54.4 cycles. A lane accepts at most 32
bits a cycle (a frame every 272 cycles). A decoder clears an errored frame
every 68 cycles. A port sends 69 beats a frame, and a read from a lane that is
receiving at full rate waits one cycle in four, so a port drains a frame in
about 92 cycles at worst and the block delivers a frame every 46 cycles or
better, with every frame in error.

The latency is counted from the cycle in which a frame's last beat is taken to
the first cycle in which its row 0 is valid at the port, with no other traffic
and row 0 in error. The table follows one frame through the pipelines and gives
34 of the 40 cycles allowed. The testbench's latency run (``+test=latency``)
measures 34.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register, beat syndrome, row syndrome, fold, clean test into ``syn_valid``
     - 5
   * - grant register and offer register (the queue is empty, so the vector bypasses the macros)
     - 2
   * - decoder load and 12 key-equation iterations
     - 13
   * - hand-over to the row walk, row 0 locator evaluation, Forney value (norm, inverse, product)
     - 5
   * - row solver
     - 5
   * - verdict starts the frame and its read, lane request register, buffer read, lane read data register (correction follows it), output register
     - 4

The read request register in the lanes is the first stage added to meet timing
and is counted above. A further stage is charged against the six spare cycles.

Clocks, resets and modes
------------------------

- ``clk`` is the core clock (678 ps). ``apb_pclk`` is 250 MHz and asynchronous
  to it. Modes are ``func`` and ``shift``. In ``shift`` both clocks run at
  100 MHz with ``scan_en`` and ``test_mode`` high. No crossing assumes a
  ratio of the two clocks, so ``apb_pclk`` may run slower than 250 MHz and
  unevenly, with no cycle shorter than 4 ns, and may stop between transfers.
  After a ``CTRL`` write or a reset it must run until ``STATUS`` bits 0 and 1
  are clear, or the core may not take the configuration.
- ``rst_n`` and ``apb_presetn`` are asserted asynchronously into a
  ``reset_sync`` of their own domain. Its first two flops have an asynchronous
  clear and are the only non-scan flops. They are followed by two flops with no
  asynchronous clear, and only the last flop's output is used. Both edges of
  the reset are therefore synchronous to the domain, so that a handshake output
  never changes at an arbitrary time and a closed clock gate never passes a
  short pulse. In test mode the output is held inactive.
- Counted in rising edges of the domain's clock (``clk`` for ``rst_n``,
  ``apb_pclk`` for ``apb_presetn``), the synchronized reset rises on the
  second edge after the reset pin falls and falls on the fourth edge after the
  pin rises. A pulse on the pin shorter than a cycle therefore gives a reset
  from the second to the fourth edge after it. A pin that changes within a
  flop's setup or hold window of an edge may move either count by one.
- ``lane_tready`` and ``out_tvalid`` are gated by the synchronized core reset,
  and ``apb_pready`` by the synchronized APB reset, so no handshake completes
  while its domain is in reset.
- A core reset alone drops every frame in flight and clears the counters. A
  port in the middle of a frame ends it there, and the receiver drops a frame
  that never received its status beat. APB accesses that need the core during
  its reset complete with ``apb_pslverr``. After the reset the core fetches the
  configuration from the APB registers before it raises ``lane_tready``.
- An APB reset alone returns the configuration to its defaults, which enable
  every lane and decoder, so traffic continues. It aborts a running BIST.
- Crossings use ``sync_2ff`` with a request and acknowledge handshake. Counters
  are read through a snapshot that is held stable while the APB side samples
  it. The BIST's busy and done levels leave the core on the same edge and
  cross in two synchronizers, which can resolve a cycle apart, and the result
  is registered a cycle after done. ``STATUS`` bit 2 is therefore busy stretched
  by two ``apb_pclk`` cycles. Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with a
  hold false path. There is no multicycle path inside a clock.

Power
-----

- Root clock gates (the first level) are per lane, per decoder, per port (gather
  and output port), for the queue and for the BIST, each at the clock entry of
  its region, fed by an ungated trunk. A root gate is clocked some 200 to
  280 ps before the registers behind it, so its enable comes from a flop on the
  ungated clock. That flop takes the unit's wake terms one cycle ahead. A
  decoder's enable is that flop ORed with its ``dec_valid``, and the BIST's is
  ORed with the start and abort flops of ``u_apb``. No other logic lies between
  a flop and a root gate.
- The wake flop takes the synchronized reset of its domain, so a root gate is
  open from the second cycle of a reset on. A reset lasts at least two cycles,
  so the synchronous resets always act. That holds for a pulse on ``rst_n``
  shorter than a cycle too, because the asynchronous stages of ``reset_sync``
  are cleared at once and pass the release only through two clock edges.
- A lane's wake flop is set by ``lane_tvalid``, a frame in its buffer, a vector
  that waits, BIST, reset, and by ``lane_tready`` going high in the next cycle.
  The gate is therefore open in every cycle in which ``lane_tready`` is high,
  and the first beat is never lost.
- ``lane_tready`` rises only when ``lane_tvalid`` was high in the cycle before
  or the lane holds work (a frame in its slots, a vector that waits, a beat in
  its pipeline or a counter pulse). A quiet lane therefore holds
  ``lane_tready`` low and its gate shut, even when it is enabled. A beat
  offered to a quiet lane is taken in the second cycle after ``lane_tvalid``
  rises.
- A port's gate stays open while any of its lanes has a head frame, while its
  gather holds a beat, a read or a counter pulse, and while its output stage
  holds a beat. A beat that waits at the pins for ``out_tready`` therefore
  keeps the gate open after its slot has been freed, and leaves once. A verdict
  only comes for a frame that is already in its lane's frame order, so it never
  finds the gate closed.
- Every one-cycle pulse into ``u_apb`` is cleared on the edge after it is set,
  and the unit's wake terms keep that edge enabled.
- The wake flop of ``u_apb`` takes the core reset, a counter pulse at the
  event inputs or in their register, the reset report, the BIST start pulse,
  and each handshake whose request and acknowledge differ. Its root gate
  passes a ``clk`` edge only when one of these terms was high in the cycle
  before.
- The block is quiet when ``scan_en`` is low, ``rst_n`` and ``apb_presetn``
  are high, ``STATUS`` bits 0 to 2 are clear, no APB transfer is in progress,
  every ``lane_tvalid`` and ``out_tvalid`` is low, and every frame taken has
  left with its status beat. From the 16th ``clk`` cycle after the block
  becomes quiet, and for as long as it stays quiet, every root gate is shut and
  passes no ``clk`` edge.
- The root gates of the lanes and the queue open one cycle after the BIST's
  ``bist_sel`` rises, because their wake flops take ``bist_active``. The BIST
  therefore holds its clear through its first operation, and that operation
  reaches every macro.
- Fine clock gates (the second level) are inferred by synthesis on register
  enables. At least 90% of flops are behind a clock gate.
- A macro's chip enable is high only on a cycle that reads or writes it.
- Clock gates pass the clock when ``scan_en`` is high.

Test
----

- Scan flops (``SDFHx1``, QN only) are swapped in after the floorplan and
  stitched by location after global placement into 16 chains (``scan_in[15:0]``
  to ``scan_out[15:0]``). Chains do not cross clock domains, and no chain ends
  on a synchronizer's first stage.
- Fifteen chains hold the flops of ``clk``, balanced within 10% (about 1,140
  flops each). The sixteenth holds the flops of ``apb_pclk`` alone (about 100).
  Sixteen chains balanced within 10% and no chain across domains cannot both
  hold with so few APB flops, and the domain rule is the one that matters for
  shift timing.
- BIST is started and read over APB. A start is accepted only when the core is
  quiet and no BIST is running, otherwise the access ends with
  ``apb_pslverr``. During BIST ``lane_tready`` and ``out_tvalid`` stay low
  whatever the configuration says, and a core or APB reset aborts it. It runs
  March C- on all 19 macros at once and reports a pass bit for each macro.

Size
----

The first synthesis of the whole RTL (commit 4d7e418, ``make synth counts``)
counted 102,199 cells. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - lanes (8)
     - 19,254
     - 4,752
     - 2,969
   * - syndrome queue
     - 2,586
     - 560
     - 409
   * - outer decoders (2)
     - 59,359
     - 2,716
     - 7,359
   * - port gathers (2)
     - 12,523
     - 4,832
     - 2,391
   * - output ports (2)
     - 2,948
     - 826
     - 447
   * - APB
     - 5,251
     - 1,509
     - 797
   * - BIST
     - 265
     - 61
     - 41
   * - reset synchronizers
     - 13
     - 8
     - 3

``NUM_DECODERS`` is 2. One decoder would come nearer the planned 85,000
cells (about 72,800), but it clears one errored frame every 68 cycles while
the lanes deliver one every 54.4 at channel rate, so the frame interval goal
decides. The planned size is therefore about 103,500 synthesized cells (the
RTL at freeze) and about 122,000 placed cells with scan, the clock tree and
repair buffers. The decoders are 57% of the logic, because each carries 38
GF(2^16) multipliers in its 19 processing elements. At under 105,000 logic
cells the block stays one flat level.

Floorplan
---------

The outline is computed from the synthesized area (cells with scan flops,
14,845 um2, and the 19 macros, 11,938 um2) at 62% starting utilization and
an aspect of 2:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 300.78 x 150.39 um
   * - core
     - 296.46 x 146.07 um (43,304 um2), 2.16 um inside the die
   * - starting utilization
     - 61.8% (62.3% with taps)
   * - lane band
     - the south 84.5 um: each lane's two buffer macros stacked flush with the south core edge, lanes paired around a shared logic strip of 30.6 um, the queue's three macros in the middle gap with a 15 um channel on each side
   * - macro orientation
     - even lanes mirrored (MY), odd lanes not, so every lane's pins (left edge, M4) face its strip; queue macros in a column facing the gap's west channel
   * - north band
     - the 61.6 um above the lane band
   * - halos
     - 2 um around each macro, kept free of cells and rows, for pin access, taps and hold buffers
   * - pins
     - ``lane_*`` on the south edge under each lane's half of its strip, ``out_*`` on the north edge over each port's output strip, APB, test pins and resets on the west edge, ``clk`` on the south edge in the gap's west channel

Macros, pins, halos, rows and the M7 reservation are placed by the floorplan
script. The standard cells are placed by the data flow: the placement script
finds each unit's cells by hierarchical name and holds them to the unit's
region during global placement. Release 1.0 left every cell to the placer;
it is rebuilt from its own commit (9f9702d), since the make variable that
chose between the two placements went at release 1.1.
Registers, clock gates and ties carry their unit in their names, the logic on
a port's net takes that port's unit, and every other synthesized cell takes
the unit of the nearest of these that it feeds (or, failing that, that feed
it), the one with the most pins where several reach it at the same depth.

Placement by the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows are measured on the floorplan (boxes in um, snapped to the site and row
grid). The growth from the synthesized area to placement is taken from
release 1.0, 1.12 times, and gives each region's planned density; the
ceiling that the floorplan check holds is that, rounded up alike for the
units of a kind, with every cell counted.

.. list-table::
   :header-rows: 1

   * - unit
     - region
     - rows, um2
     - synthesized, um2
     - planned
     - ceiling
   * - output stage of port p
     - a strip 4.05 um deep, 1.08 um below the north core edge, 104 um wide, centred over the port's two lane strips (port 0 x 32.2 to 136.1, port 1 x 181.4 to 285.4)
     - 421
     - 260, 262
     - 69.1%, 69.6%
     - 70%
   * - APB unit and BIST, the APB reset synchronizer, the core reset synchronizer's first two stages
     - the west 30 um of the north band (x 3.2 to 32.2), up to the output strips
     - 1,712
     - 1,014
     - 66.3%
     - 67%
   * - decoder d with its row solver
     - the north band east of the APB column and under the output strips, less the gathers' boxes, split at x = 164.0 um where both have equal rows (decoder 0 west, decoder 1 east)
     - 6,392, 6,388
     - 3,899, 3,892
     - 68.3%, 68.2%
     - 69%
   * - port gather p
     - the middle 8.6 um of its two lane strips, and the bottom 11.9 um of the north band above them
     - 2,323, 2,477
     - 1,434, 1,431
     - 69.1%, 64.7%
     - 70%
   * - lane n
     - a 9 um column beside its own two macros, whose pins run their whole height
     - 748
     - 425 to 446
     - 63.7% to 66.8%
     - 68%
   * - queue logic, the core reset synchronizer's last stage
     - the west channel of the gap, by the macros' pins
     - 915
     - 464
     - 56.8%
     - 60%

The regions hold 27,032 um2 of rows and 16,097 um2 of synthesized cells
(18,029 um2 planned at placement, 66.7%). The core is 61.8% full with the
macros, and the cells that belong to no unit (port, repair, tree and hold
buffers, 16% of release 1.0's cells) need room too. The regions therefore
hold global placement only: they are removed before the first legalization,
so that these cells take free sites next to their loads in any region, and a
border of 1.08 um inside each pin edge and the gap's east channel (930 um2,
under a soft blockage) belong to no unit. Every region but the queue's is
planned above release 1.0's fullest, the decoders' region at 60.6%, because
the total leaves nothing to spare: held to 60.6%, the decoders would push the
lanes and gathers over 70%. The choices behind the plan, each tried in a
routed layout ("Placement by regions" in runs/):

- Each lane keeps its outer syndrome accumulators, and the queue its channel.
  A queue region in the north band took rows from the decoders and a channel
  joined to a box above it crowded the 11 um neck between them; the lanes'
  vectors (1,536 wires) cross the macros on M6 instead.
- Each gather takes the middle of its strips, where the lanes' read data lie,
  and a box above them for the rest; a gather all in the north band crowded
  the band's lower edge.
- The output strips are 4.05 um deep, and each port's pins are placed again
  over its strip once global placement has put the stage's registers, so that
  no output pin is more than 52 um from a register of its own, nor a control
  register (the read select, the valid) more than 108 um from a pin it serves.

At placement (flow of commit 268e453) every region is within its ceiling:
decoders 63.7% and 63.4%, gathers 64.4% and 60.3%, lanes 61.9% to 66.5%, APB
column 60.6%, output strips 60.2% and 60.6%, queue 56.5%, with 93 to 99.9% of
each unit's cells inside its region. ``make check-floorplan`` holds these
and the reach of the output pins. It judges the plan's proof below on the
congestion report of the routing stage's first global route, by region, and
reports that of the incremental route after the stage's timing repair.

The plan asks that a region planned above release 1.0's fullest be proven by
a routed trial, with no gcell edge over capacity and final-stage timing no
worse than release 1.0's. The layout routes with no router violation and
meets every sign-off timing check, but its global route leaves gcell edges over
capacity (257 at the first global route, most in the queue's channel and over
the macros' pin edges; 63 of the router's 223 entries lie in regions planned
above 60.6%, 56 of them in decoder 0's) and the flow's own final
setup is +6.9 ps (+7.8 ps after release 1.2's supply ECO) against +11.2 ps,
so the plan is not proven by that test and stands open.
A soft blockage over the queue channel's north end, where the lanes' vectors
meet the queue's outputs, was tried as a fourth plan. It left 32 such edges
in the regions at best and cost 5 to 7 ps of the flow's final setup,
so it is not part of the floorplan. Release 1.3 moved the lanes' vectors
to the queue in 64-bit beats, in the RTL, and its first global route left
1 of 9 entries in such a region, but it is not released ("Release 1.3" in
runs/).

Routing, grid and drop
~~~~~~~~~~~~~~~~~~~~~~

- Signals use M1 to M7. A third of the M7 tracks (1,584 of 4,700) is kept free
  in 24 vertical stripes of 66 tracks every 195, so no free span is wider than
  8.3 um. The stripes are M7 routing blockages.
- The grid has M1 and M2 rails, M5 and M6 straps (also over the macros, whose
  supply pins are on M4), via stacks through M7 placed only between the
  reserved stripes, and an M8 and M9 mesh of 2 um straps, each supply once
  every 8 um on M8 and every 6 um on M9. The M5 straps
  stand at a pitch of 2.16 um over the core and 1.08 um over the macros: a
  lane buffer's macro draws the most current of any instance, and reaches
  the M6 straps through its M5 straps alone. The grid stage builds the core
  pitch everywhere, and the ECO stage builds the grid again on the routed
  database with the macros' pitch halved, routing again the signal wires
  that the new straps cross ("Static drop by ECO" in runs/).
- A row's cells draw their supply along the M1 and M2 rails from the M5
  straps that cross the row. No clock cell stands further than half the
  core's strap pitch beyond the outermost strap of either supply in its
  row: the ECO stage moves such cells inward, and the own figures fail on
  any.
- VDD and VSS bumps alternate on one array at 50 um pitch, 6 by 3 and
  centred on the die (9 of each, the first VDD bump at x = 25.4 um,
  y = 25.2 um). Each is fed as a 16 um pad footprint at four points on each
  M9 strap of its rail under it (12 a bump). ``make power-sources`` writes
  these points into the sign-off configuration from the final database, and
  ``make check-power-sources``, which ``make signoff`` and CI run, fails when
  they differ from it.
- The drop is judged at 1.25 times full-load power against 3%, so the block
  must stay within 2.4% at full load. The lane band carries about 1.7 W/mm2 of
  macro power at the macros' every-cycle figures. A single feed point per bump
  was estimated at 2.7% for such a density, and the pad footprint at about
  1.3%. The first whole sign-off measured 0.70% on the worst rail at the mean
  power of the whole workload run; the third, on the layout of the frozen RTL
  and at the workload's full-load phase, 0.89%. Release 1.1's placement by
  regions read 0.79% on VDD and 0.90% on VSS, whose worst pin was a clock
  leaf buffer at the end of a row beside a lane macro. With the ECO's grid
  (release 1.2) it read 0.73% on VDD and 0.78% on VSS, the worst pins on
  both rails being lane 7's lower buffer macro's. All of these fed the grid
  at 36 bumps of each rail, four times what the 50 um array gives. At the
  array, release 1.2's grid (M8 and M9 straps of 1.6 um every 10 um) read
  3.09% on VDD and 3.43% on VSS, at the lane buffers in the south corners,
  whose current crosses up to 65 um of M8 to a bump of its rail. Release
  1.4's M9 straps are as wide and as dense as the layer allows (2 um, 1 um
  apart), and its M8 straps 2 um every 8 um. M8 adds capacitance to the M7
  signal wires under it: at 2 um every 6 um on both layers the flow's final
  setup fell by 1.8 ps against release 1.2's M8, at every 8 um by 0.6 ps
  ("Release 1.4" in runs/).

Clocking
~~~~~~~~

- ``clk`` enters the south edge in the gap's west channel (x = 138.3 um), by
  the die's middle. On one placement, a tree built from there clocked the
  output ports' registers 20.8 ps earlier on average than one built from the
  west edge, and spread the macros' clock pins over 77.4 ps in place of
  95.3 ps (slow corner). Release 1.0's ``clk`` entered the west edge.
- Its tree is built from SLVT buffers, with each root clock gate at its
  region's clock entry fed by an ungated trunk, and each SRAM on a clock
  buffer of its own hung from the register tree. After the tree the latency
  to the registers is 291 to 315 ps with 24 ps of skew (slow corner).
- The port budgets count from the mean clock arrival at the registers, so a
  root gate is clocked about 200 to 280 ps before its registers. Every gate's
  enable therefore comes from a flop on the ungated clock.
- Every repair of the layout holds the port budgets 35 ps tighter than the
  SDC gives them: the flow times a port path with the reconvergence credit of
  the block's own tree, which a parent timing the block from its model does
  not give, and release 1.0's output ports missed by 9.5 ps from there.
- ``apb_pclk`` has its own small tree (93 to 97 ps).

Functional ECO
~~~~~~~~~~~~~~

Release 1.4 is release 1.2's routed database with the RTL change from
release 1.2 made by hand in the patch stage (``eco/patch.tcl``). The flow
builds release 1.2's layout again from the RTL with the change taken back out,
and checks that RTL file for file against release 1.2's. The patch stage
adds 15 cells and rebuilds the grid's M8 and M9 straps, and no cell of the
start moves:

- in each lane an OA21 on the reset input of ``ready_q``'s reset gate, from a
  buffered copy of the lane's enable already in its ready cone (an inverter
  where that copy has the register's polarity, in lane 3);
- in ``u_apb`` the scan registers ``busy_tail[1:0]``, stitched into the scan
  chain after the busy synchronizer, two NOR2s for their reset, an inverter of
  the APB reset and an AND3 that widens ``STATUS`` bit 2.

New cells are legalized with every start cell locked, their nets are routed
again, and the final netlist is proven equivalent to the RTL. ``ECO=none``
lays out the RTL from synthesis instead.

The denser M8 straps add capacitance to the M7 wires below them, and the
workload's full-load standard-cell power on the patch stage's database rose
above release 1.0's bound. The leakage stage (``eco/leakage.tcl``) then gives
SLVT logic cells the RVT cell of the same name and footprint, which at the
typical corner leaks about a hundredth as much, with no cell moved and no
wire changed. Cells are taken one at a time, the most slack first, among
those whose outputs have 45 ps of setup slack at the slow corner; a cell
stays RVT only if its outputs keep 30 ps with it swapped, and only if the
nets that it loads and the outputs of the cells that it drives have 30 ps,
so that no load or slew of a path under 30 ps changes. Cells with a pin on a
clock net are left alone. The stage fails if the worst setup or hold slack
falls by more than 0.5 ps or a slew, capacitance or fanout limit is broken.

RTL freeze
----------

The RTL is frozen at commit cdbafa7, with the outline above. Later RTL
changes need a reason from a report, a review or a failing test.
