Sakaraha-ECC interface
======================

This note gives what a user sees at the ports and registers of
``sakaraha_ecc``, fully enough to verify the block from. Port names and widths
are in "Sakaraha-ECC specification", section Ports.

Lanes
-----

Each lane is an AXI4-Stream slave of 32 bits. A beat is taken on a rising edge
of ``clk`` where ``lane_tvalid`` and ``lane_tready`` are both high. A frame is
272 beats, and ``lane_tlast`` is high on its last beat.

- ``lane_tready`` is low while the core is in reset, before the configuration
  has been fetched after a core reset, while the lane is disabled (taken at a
  frame boundary), during BIST, while no slot of the lane is free, and while
  the lane's previous syndrome vector waits for the queue.
- A lane disabled within a frame takes the rest of it, or discards the rest of
  a long frame, at one beat in two cycles at most, and takes no beat after the
  ``lane_tlast`` that ends it.
- ``lane_tready`` is also low on a quiet lane, one that holds no frame and
  had ``lane_tvalid`` low in the cycle before. When ``lane_tvalid`` rises on
  such a lane in cycle c, ``lane_tready`` rises in cycle c+2 and the first beat
  is taken then. A sender must therefore not wait for ``lane_tready`` before it
  raises ``lane_tvalid``, as AXI4-Stream requires.
- A short frame (``lane_tlast`` before beat 271) is dropped, counted as a
  framing error, and the next beat starts a new frame.
- A long frame (no ``lane_tlast`` on beat 271) is dropped, counted as a framing
  error, and beats are discarded up to and including the next ``lane_tlast``.
- After a core reset the lane counts beats from the first beat it takes.
- A dropped frame takes no sequence number. The status beat's sequence number
  counts the complete frames of the lane from 0 after a core reset, so it
  equals the lane's ``FRAMES_IN`` count before the frame.

Output ports
------------

Each port is an AXI4-Stream master of 128 bits. A frame is 68 row beats in row
order followed by one status beat. ``out_tuser`` bit 0 is high on row 0 and bit
1 on the status beat, which also has ``out_tlast``. ``out_tid`` gives the lane
for every beat of the frame. ``out_tvalid`` is never withdrawn before its
handshake, and the beat does not change while it waits, except that a core
reset drops ``out_tvalid`` at once and ends the frame without a status beat.
The receiver drops a frame that never received its status beat.

Registers
---------

APB accesses take two cycles (setup and access) unless noted. ``apb_pready`` is
high in the access cycle, except for the snapshot and BIST start, which wait for
the core. Addresses are byte addresses, and bits 1:0 are ignored. Bits outside
the fields listed in the table read 0, and writes to them are ignored. An
access to an address that is not in the table, or a write to a read-only
register, ends with ``apb_pslverr`` high, reads 0 and changes nothing. A read
of a write-only register (``SNAPSHOT``, ``BIST_CTRL``) returns 0 without an
error, and a write to ``BIST_CTRL`` with bit 0 clear completes at once without
an error.

The slave takes no transfer while its synchronized APB reset is asserted, which
ends on the fourth rising edge of ``apb_pclk`` after ``apb_presetn`` rises. An
access whose setup cycle falls in that time is taken on the fifth edge and,
unless it waits for the core, completes on the sixth, with ``apb_pready`` low
until then. Both edges come one earlier or later when the pin changes within
a setup or hold window.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5345_4343
     - fixed value
   * - 0x004
     - ``CTRL``
     - RW
     - every lane and decoder enabled (0x0000_03FF with two decoders)
     - 7:0 lane enable, bit 8 + d decoder d enable (d below ``NUM_DECODERS``)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x3 after power-up or a core reset, 0x2 after an APB reset alone, and 0 once the configuration is in the core
     - 0 core in reset, 1 configuration not yet taken by the core, 2 BIST busy, 3 BIST done, 4 BIST passed on all 19 macros
   * - 0x00C
     - ``SNAPSHOT``
     - WO
     -
     - a write of any value copies every counter into the snapshot
   * - 0x010
     - ``BIST_CTRL``
     - WO
     -
     - bit 0: start BIST
   * - 0x014
     - ``BIST_RESULT``
     - RO
     - 0
     - bit 2n+m: lane n buffer macro m (0 ``u_buf_lo``, 1 ``u_buf_hi``) passed; bits 16 to 18: queue macros 0 to 2 passed
   * - 0x100 + 4n
     - ``FRAMES_IN[n]``
     - RO
     - 0
     - complete frames taken by lane n (snapshot)
   * - 0x120 + 4n
     - ``FRAMING_ERRORS[n]``
     - RO
     - 0
     - frames dropped by lane n (snapshot)
   * - 0x140
     - ``FRAMES_CLEAN``
     - RO
     - 0
     - frames with verdict clean (snapshot)
   * - 0x144
     - ``FRAMES_CORRECTED``
     - RO
     - 0
     - frames with verdict corrected (snapshot)
   * - 0x148
     - ``FRAMES_UNCORRECTABLE``
     - RO
     - 0
     - frames with verdict uncorrectable (snapshot)
   * - 0x14C
     - ``ROWS_CORRECTED``
     - RO
     - 0
     - sum of rows corrected over corrected frames (snapshot)
   * - 0x150
     - ``BITS_CORRECTED``
     - RO
     - 0
     - sum of bits corrected over corrected frames (snapshot)

Counters are 32 bits and wrap. They count in the core domain and are cleared by
a core reset. ``FRAMES_CLEAN``, ``FRAMES_CORRECTED``, ``FRAMES_UNCORRECTABLE``,
``ROWS_CORRECTED`` and ``BITS_CORRECTED`` count a frame three ``clk`` cycles
after its status beat enters the port's output stage. That stage can hold two
beats ahead of it, so a snapshot taken while the receiver stalls can hold a
frame whose status beat has not yet been taken at the pins. Counter registers
read the snapshot, which a write to ``SNAPSHOT`` renews. That write completes
once the core has copied every counter in one cycle, a few ``apb_pclk`` cycles
later. After an APB reset the counter registers read 0 until the next
``SNAPSHOT`` write. A core reset leaves the snapshot as it was, and the core
copies no counter while it is in reset.

``STATUS`` bit 0 follows the core reset through a synchronizer and a
handshake, so it stays set for up to seven ``apb_pclk`` cycles after ``rst_n``
rises. An APB reset holds the handshake, so when the two resets overlap the
bit can stay set up to eight ``apb_pclk`` cycles after ``apb_presetn`` rises,
if that is later. A ``SNAPSHOT`` write or a BIST start in that window
still ends with ``apb_pslverr``.

Configuration
~~~~~~~~~~~~~

``CTRL`` is held in the APB domain and copied to the core by a handshake after
every write, after every core reset and after every APB reset. After an APB
reset alone the core therefore takes the defaults (every lane and decoder
enabled). After a core reset the copy starts only once the APB side has seen
the reset end, so the first configuration that the core takes includes every
``CTRL`` write that completed during the reset. The core takes a lane's enable
at that lane's next frame boundary. A disabled decoder takes no new frame from
the cycle after the core takes the change, and finishes the frames that it has
already taken. A disabled lane still drains the frames in its buffer. With
every decoder disabled, errored frames wait in the queue, and they are decoded
once a decoder is enabled again. A ``CTRL`` write whose setup or access cycle
an APB reset cuts can reach the core before the defaults do.

BIST
~~~~

A write of 1 to ``BIST_CTRL`` bit 0 starts BIST only when no BIST is running
and the core is quiet: every lane disabled and between frames, every slot and
the queue empty, and every decoder and port idle. Otherwise the write ends with
``apb_pslverr``, nothing starts, and a running BIST goes on. The write waits
for the core's answer. A BIST start is judged against the configuration that
the core has taken, so after a ``CTRL`` write wait for ``STATUS`` bit 1 to
clear. During BIST ``lane_tready`` and ``out_tvalid`` stay low. BIST runs
March C- on all 19 macros, finishes 2,565 core cycles after the core accepts
the start, and then sets ``STATUS`` bit 3 and ``BIST_RESULT``. ``STATUS`` bit 2
is set from the completed start until bits 3 and 4 and ``BIST_RESULT`` hold
the result, and clears up to two ``apb_pclk`` cycles after them, so software
can poll bit 2 and then read the result. A core reset or an APB reset aborts
BIST, and the results then read 0. An abort also clears the done and pass bits
of a finished BIST.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - input row write and port read on one lane buffer in one cycle
     - the write goes first; the lane takes no read request in the cycle before a possible row write, so the read is taken one cycle later
   * - several lanes' vectors on the queue in one cycle
     - one a cycle in round-robin order; the others hold ``lane_tready`` low until granted
   * - two decoders' verdicts on one gather in one cycle
     - both are taken; they are for different frames
   * - APB ``CTRL`` write while frames flow
     - each lane and decoder takes the change at its own boundary
   * - APB ``SNAPSHOT`` write while counters count
     - every counter is copied in the same core cycle; events in that cycle are in the snapshot or after it, never lost
   * - APB access during a core reset
     - ``SNAPSHOT`` writes and ``BIST_CTRL`` writes with bit 0 set end with ``apb_pslverr``; other accesses work
   * - core reset while a ``SNAPSHOT`` write waits for the core
     - if the core copied the counters before the reset, the write completes without an error and the snapshot holds that copy; otherwise the write ends with ``apb_pslverr`` and the snapshot is unchanged
   * - BIST start while traffic is held
     - refused with ``apb_pslverr``
   * - core reset during traffic
     - frames in flight are dropped; ports end their frames without a status beat; counters clear
   * - APB reset during traffic
     - configuration returns to defaults (every lane and decoder enabled); traffic continues; a running BIST is aborted
