RTL changes for the first layout's late paths
=============================================

The layout of the committed RTL left several kinds of late path that layout
alone cannot close. Each was fixed in the RTL, and the unit testbenches, the
ten testbench runs and a synthesis estimate were run again. No layout was run
on the new RTL.

Late paths and their fixes
--------------------------

The clock and routing stages of the layout flow reported, among others:

.. code-block:: text

   -179.6  u_apb.count[3][0]                        -> u_apb.count[3][21]              9 gates
    -61.2  g_dec[0].u_decoder.g_group[2].delta_zero -> g_dec[0].u_decoder.delta[10]   13 gates
    -60.1  g_port[0].u_gather.next_row[5]           -> g_lane[1].u_lane.u_buf_lo ce_in  9 gates, 170 um
    -57.7  u_mbist.select_out                       -> u_queue.u_mem0 wdata_in         12 buffers
    -57.0  u_apb.config_ack                         -> u_apb.u_root_gate ENA            5 gates
    -53.9  lane_tvalid[0]                           -> g_lane[0].u_lane.u_root_gate ENA

- Root gates. A root gate is clocked some 200 to 280 ps before its registers, so each
  enable now comes from a flop on the ungated clock that takes the unit's wake
  terms a cycle ahead. Only the decoders (their ``dec_valid``) and the BIST
  (the start and abort flops) add one OR gate. The lane's flop is set by
  ``lane_tready`` rising, so the gate is open whenever a beat can be taken.
  The queue's arbiter moved to the ungated clock, so that a grant opens the
  gate for its write.
- Event counters. Each is two 16-bit halves with a registered carry. The
  snapshot adds the pending carry to the high half as it copies, so every
  counter is still copied whole in one cycle.
- Buffer reads. The lane registers the gather's request and address beside its
  macros. It refuses a request in a cycle that a row write can follow, so the
  registered read never meets one. The gather waits a cycle for the data and
  its landing buffer grows to four beats.
- BIST select. Each lane and the queue register the broadcast test inputs once
  more, and the BIST drains one cycle longer.
- Key equation. delta_0 and gamma are kept once per pair of processing
  elements (ten copies in place of four). gamma is held as the columns of its
  multiplier, so the gamma products start at flops. The initial values are
  loaded through the gamma side while theta is masked, which takes the load
  select off delta_0's path. Each processing element has its own two copies of
  the busy flag.
- Queue offer. ``dec_valid`` is registered, so no path runs from one decoder's
  registers through the queue into another decoder's root gate.

Figures
-------

The decoder was synthesized alone with the core clock's derates and
uncertainty, at the real clock and at 520 ps to push the synthesis for speed.
The key-equation figure is the worst slack, with ideal clocks and fan-out
wires, of a path from a key-equation register to another.

.. list-table::
   :header-rows: 1

   * - decoder alone
     - before
     - after
   * - key equation at 678 ps (ps)
     - -7.0
     - 13.5
   * - key equation at 520 ps (ps)
     - -130.9
     - -51.3
   * - cells, registers
     - 28,366, 1,359
     - 30,021, 2,040

At 520 ps the copies for groups of two without the other changes gave -76.6,
and the column form with groups of four gave -135.2, so most of the gain comes
from the smaller groups.

.. list-table::
   :header-rows: 1

   * - whole block
     - before
     - after
   * - synthesized cells
     - 100,088
     - 103,485
   * - registers
     - 15,268
     - 17,180
   * - flops behind a clock gate
     - 99.2%
     - 99.1%
   * - testbench latency run, ``decode_latency_cycles``
     - 33
     - 34
   * - testbench saturate run, ``frame_interval_cycles``
     - about 41
     - 41.14

All ten testbench runs and the six unit testbenches pass on the new RTL. The
unit testbenches of the gather, the queue and the APB slave were changed with
the interfaces: the gather's lane model returns data three cycles after a
taken request, the queue's decoder model keeps ``dec_ready`` until it takes an
entry, and a new APB case reads a counter across a carry into its high half.
That case was seen to fail on a snapshot that leaves out the pending carry.
The gather testbench's latency case presents the head frame one cycle before
its first verdict, so the port's gate opens a cycle late there. The case now
expects 5 cycles to the first beat and 6 to the status beat. Behind a head
frame that was already waiting, as in the block, the pipeline gives 4 and 5;
no unit case measures that.

Not run
-------

No layout was run on the new RTL, so none of the layout's slacks above is
known to close. The synthesis estimate of the whole block still misses the
clock, on the output ports' data paths and on the queue's tag write, which
were late in the estimate before too. The separate port reset for the
handshake outputs was not added, because no layout report shows those paths
tight.
