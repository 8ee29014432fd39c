Placement by regions
====================

Release 1.0 left every standard cell to the placer. The output stages ended
about 100 um south of their pins, and a parent timing the block from its
model saw the output ports miss setup at the slow corner by 9.5 ps. This
record covers the runs that laid the frozen RTL (commit cdbafa7, the same
synthesized netlist, MD5 c0f53f69) out again with every unit held to a region
of its own. Each run is the whole flow at eight threads in a build folder of
its own, unless it says that it started from another run's database.

The flow of commit 268e453 with ``PLACEMENT=regions`` rebuilds the adopted
layout byte for byte from a clean build folder (final DEF MD5
61981cd3421d9d9fa76b19b0d22efe2b), and so does the flow of release 1.1, which
has no such variable; with the default ``PLACEMENT=free`` commit 268e453
still rebuilt release 1.0 byte for byte (MD5
21c3031f4ad0a71f4a9515d271d34ded).

Regions in the placer
---------------------

The first run held every unit's cells to its region through the whole flow.
Global placement then placed the other cells only in the rows outside all
regions, and legalization pushed every cell that joined no unit, the port and
repair buffers among them, out to the free rows along the die's edges, up to
140 um from its load. Setup at placement was -332.6 ps. The regions now hold
global placement only and are removed before the first legalization, so that
buffers, the clock tree and hold cells stand by their loads and the units'
cells move only by legalization (94 to 99.9% of each unit's cells stay in its
region, ``make check-floorplan``).

Two faults of the first unit attribution showed in the next runs. Logic that
feeds several units went to the first unit reached, so that the gates of
``out_tvalid[1]`` and of every lane's ``lane_tready`` sat in lane 0's column
(-47.1 and then -92.8 ps at placement). A cell now takes the unit with the
most pins on it at the first depth where a unit reaches it, and the logic on a
port's net takes the port's unit. The core reset synchronizer, which joined no
unit, was then placed on the west edge and its last stage, which gates every
``lane_tready`` and ``out_tvalid``, missed by 300 um. Its last stage now
stands with the queue at the die's middle and its first two by the reset pin
with the APB unit; the reset input's recovery went from -26.2 to +42.0 ps.

Where the queue goes
--------------------

Each lane's outer syndrome accumulators (192 bits) feed the queue's select,
so 1,536 wires meet at the queue. Release 1.0's placer had moved all eight
lanes' accumulators to the die's middle. We tried the same on purpose, and
all of these routed with no router violation:

.. list-table::
   :header-rows: 1

   * - queue's region
     - gcell edges over capacity, first global route
     - flow's final setup, ps
     - decoders' regions at placement
   * - the channel by its macros' pins, accumulators with their lanes
     - 181
     - +8.6
     - 63.4%
   * - the channel and the north band over the gap (38 x 11.9 um)
     - 789
     - +7.8
     - 65.5%
   * - both channels of the gap
     - 533
     - -42.6
     - 63.0%
   * - the accumulators with the queue, channel and a 120 x 20 um box above it
     - 273
     - +3.7
     - 65.0%
   * - the accumulators with the queue, a 130 x 23 um box alone
     - 175
     - -30.2
     - 67.0%

A box in the north band takes rows from the decoders, and their key-equation
loop lost timing with every point of density. A channel and a box meet at a
neck of 11 um, which every wire between them crosses. The queue therefore
keeps to its channel and the accumulators stay in their lanes' columns; their
vectors cross the macros on M6, the only layer that the macros leave free for
horizontal wires.

Ports seen from a parent
------------------------

With the output stages under their pins, a parent still saw the output ports
miss (-20.7 ps on ``out_tuser[1]``) and ``lane_tready`` as well (-13.7 ps),
because the flow times each port path with the reconvergence credit of the
block's own clock tree (29 ps on ``out_tuser[1]``), which a parent does not
give, so the repairs left these paths alone. Every repair now adds 35 ps to
the input and output budgets. With the output budgets alone tightened, the
output groups came to +34.6 ps and the input groups to +3.9 ps; with the
inputs too, the lowest group was ``scan_in`` at +0.6 ps, and the scan inputs
now take the margin as well. ``make check-model`` with ``PLACEMENT=regions``
fails any port group under 0 ps at the slow or fast corner; release 1.0's
models fail it (``FAIL: slow port_out setup: a parent sees -9.50 ps``).

Hold repair before the margin on the scan inputs padded ``scan_in[0]`` with
nine buffers and left its setup at +6.1 ps in sign-off, and at -4.8 ps in the
run that first took clk to the gap: the first flop of chain 0 is clocked
50 ps after the register that the budgets count from at the fast corner.

Decoders, repair and the last margins
-------------------------------------

The decoders' regions hold 63.4 to 63.7% at placement against 60.6% in
release 1.0, and their key-equation loop is what these runs traded. The
flow's own final setup scattered over about 10 ps between runs that differed
only in settings the loop does not see, so each change below was judged on
the sign-off slack check (``signoff run --only slack``) where it mattered:

.. list-table::
   :header-rows: 1

   * - change on the channel layout
     - flow's final setup, ps
     - sign-off setup and hold, ps
   * - ECO may take cells of up to 20 times the leakage (was 2)
     - +8.0 (from +8.6 with 2 and no port margin)
     - +6.7 (``out_tready[0]``, no input margin yet)
   * - port margins on the inputs too, pins placed again after placement
     - +5.4
     - +6.1 (``scan_in[0]``), hold +10.2
   * - clock tree held to 15 ps of skew
     - +0.4
     - not run
   * - leakage limit of 20 at the clock and routing stages too
     - +1.8
     - not run
   * - ECO at high effort / with 50 times the leakage / margins of 14 and 16 ps
     - +7.1 / +8.0 / +3.9 and +5.3
     - not run
   * - repair goes on to close the ends within reach
     - +6.5
     - +8.8 (``rst_n``), hold +5.0, full-load cell power 45.6 mW
   * - repair may spend 40% of area on 1% of period, scan ports with the margin
     - -30.2
     - not run
   * - the same, clk in the gap
     - +8.4
     - +14.6, hold +9.2 (``out_tready[1]``), 42.37 mW
   * - ECO from that route stage: hold of out_tready asked 25 ps more, on the budgets as written, hold margin 4 ps
     - +6.9
     - +14.5, hold +10.8, 42.39 mW

The last row is the adopted layout. Its worst setup path at sign-off is a
verdict from decoder 1's row solver to gather 0 (``out_tag[13]`` to
``active_records[3][6]``), which crosses the die.

The register that sign-off counts each input budget from is chosen afresh in
each session, one corner at a time, and at the fast corner it stood 15 ps
apart from the flow's, so ``out_tready[1]`` showed +24.1 ps of hold in the
flow and +9.5 ps in sign-off. Asking all inputs for 25 ps more hold padded
the lane inputs too and took their setup to +2.5 ps in the flow; asking it of
``out_tready`` alone, with the hold repair reading the budgets without the
port margin, cured it for 167 hold buffers.

Clock entry
-----------

On the same placement (the port-margin run of the table above), the tree was
built once from the west edge and once from the south edge in the gap's west
channel, at x = 138.3 um:

.. code-block:: text

   slow corner, late arrivals, ps        west     gap
   registers before output ports (823)  333.3   312.5   -20.8
   registers after input ports (296)    338.3   320.6   -17.7
   all port registers (1,119)           334.6   314.6   -20.0
   macro clock pins, spread              95.3    77.4   -17.9
   tree latency (CTS-0901)          312.1-339.5  287.6-316.8

The entry lowers the mean insertion at the output ports' registers by more
than 20 ps, the bar that the plan set, and the macros' spread by 18 ps, so clk
now enters there. The three whole flows with this entry had more gcell edges
over capacity than those from the west edge (257, 302 and 354 against 121 to
170), most of them in the queue's channel, where the tree's root buffers
stand.

Not proven
----------

Every region of the lane and north bands is planned above release 1.0's
fullest (60.6% in the decoders' region, 56.1% in the lane band), because the
regions add about 1,000 um2 of repair buffers for the longer wires between
units and the core holds 63% at placement. The adopted layout's first global
route left 257 gcell edges over capacity, all with free tracks, and 402 after
the routing stage's repair. By the router's report (372 entries), 194 lie in
the queue's channel, 76 over macros and halos in the lane band, 57 in decoder
0's region, 35 in the gathers', 7 in decoder 1's and 3 in the lanes'. The router ended with no violation, and the flow's own
final setup (+6.9 ps) is below release 1.0's (+11.2 ps) while sign-off's
(+14.5 ps) is above it. The trial therefore does not prove the planned
densities by the plan's own test; this stands open in ``tb/pending``.

The channel's mouth
-------------------

Release 1.2's router report was read once more, entry by entry, on the
routing stage's database of a clean build of commit 61932b2 (a throwaway
script, not kept). Decoder 0's 57 entries all lie at x = 130 to 150 um and
within 15 um of the lane band's top edge, that is, at the north end of the
queue's channel. Of the 1,258 net crossings that they list, about 700 are
accumulator vectors from all eight lanes to the queue's select, about 90 are
the queue's outputs to the decoders and 119 are decoder 0's own nets. The
vectors for the queue's top macro run just under the band's top edge, and
those that M6 over the macros cannot take climb over the macros into the
north band, where decoder 0's cells fill the rows.

The fourth plan keeps global placement out of the rows above the channel's
north end with a soft blockage, as in the gap's east channel, so that repair
and hold buffers may still stand there. Each trial below is the flow of
commit bb2baa5 with the one change in the floorplan or grid script, from the
same synthesized netlist, to the routing stage or on to the final stage.
Four of them ran at seven threads beside another trial. Two of the changes
ran at both seven and eight threads and gave the same figures at every stage.
Entries are the routing stage's congestion report counted as ``make
check-floorplan`` counts them. Every region but the queue's is planned above
60.6%.

.. list-table::
   :header-rows: 1

   * - change on release 1.2's flow
     - edges over capacity, first global route / routing stage
     - entries in regions above 60.6% (decoders, gathers, lanes)
     - setup at the routing stage, ps
     - flow's final setup / hold, ps
   * - none (release 1.2)
     - 257 / 402
     - 102 (64, 35, 3)
     - -14.4
     - +7.8 / +11.2
   * - M6 straps at a pitch of 8.64 um (was 4.32)
     - 202 / 358
     - 83 (58, 25, 0)
     - -20.9
     - not run
   * - blockage 9.2 um deep over the channel and the queue's column (x = 130.8 to 156.1 um)
     - 173 / 163
     - 38 (8, 25, 5)
     - -8.9
     - +1.1 / +11.5
   * - the same, 5.4 um deep
     - 229 / 230
     - 32 (22, 9, 1)
     - -30.5
     - +2.4 / +7.4
   * - 9.2 um deep, from 11 um west of the channel to the east channel's east edge (x = 119.8 to 169.1 um)
     - 126 / 69
     - 32 (1, 29, 2)
     - -20.2
     - +1.8 / +11.2
   * - the same, with the gathers' boxes 14.04 um deep (was 11.88)
     - 244 / 296
     - 112 (38, 72, 2)
     - -6.3
     - not run
   * - the same as the wide blockage, with M6 straps at 8.64 um
     - 81 / 57
     - 38 (5, 31, 2)
     - -24.6
     - not run

The blockage confirms the cause: the queue's channel went from 194 entries to
between 2 and 90, and decoder 0's region from 57 to between 1 and 30. It does
not clear the gathers' regions. With the gathers' boxes as planned, their
entries (9 to 31) move between the north boxes and the tops of the strips
from one trial to the next, where the same vectors cross on their way to
the channel. Deeper gather boxes take rows
from the decoders and made every region worse. The three trials run to the
final stage lost 5 to 7 ps of the flow's final setup, with the worst path in
the decoders' key-equation loop (``delta`` registers) in two of them and in
gather 1 in the third. On
the 5.4 um trial, sign-off's slack check alone (``signoff run --only slack``
on its final database) read setup +7.9 ps and hold +11.2 ps, so that layout
would miss the goal that holds setup at release 1.0's +14.3 ps.
No trial reached zero in the regions, so the fourth plan was not adopted and
release 1.2's layout stays. The best figure, 32 entries in the regions,
stands in ``tb/pending`` with its cost.

A plan that moved the first level of the queue's select out to the lanes
would need another netlist. Each first-level gate of the synthesized select
takes lanes from both halves of the die (lanes 3, 4 and 7 in 174 gates,
lanes 1 and 5 in 165, lanes 0, 2 and 6 in 162), and the RTL and its netlist
are frozen for this layout.

Floorplan check on a bad input
------------------------------

The floorplan check holds the plan only on a layout placed by regions.
Release 1.0's placed DEF, read by the same check, fails 20 rules:

.. code-block:: text

   FAIL: lane3: 580 of 2394 cells inside its region (24.2%)
   FAIL: gather1: 526 of 6469 cells inside its region (8.1%)
   FAIL: queue at its planned density or less: 61.5% (60% planned)
   FAIL: output0: 4 of 1276 cells inside its region (0.3%)
   FAIL: decoder1: 10596 of 29219 cells inside its region (36.3%)
   FAIL: output pins within 52 um of their own registers: farthest 130.7 um (out_tdata[176] from g_port\[1\].u_out.ring\[0\]\[48\]$_DFFE_PP_)
   FAIL: output stage control registers within 108 um of the pins they serve: farthest 133.1 um (out_tuser[2] from g_port\[1\].u_out.read_select\[0\]$_DFFE_PP_)
   FAIL: pins on their sides (1 misplaced: clk)
   SUMMARY: 20 failed

On the adopted layout it passes, with the proof of the densities pending:

.. code-block:: text

   pass: decoder0 at its planned density or less: 63.7% (69% planned)
   pass: output pins within 52 um of their own registers: farthest 45.7 um (out_tdata[70] from g_port\[0\].u_out.ring\[0\]\[70\]$_DFFE_PP_)
   pass: output stage control registers within 108 um of the pins they serve: farthest 78.4 um (out_tdata[116] from g_port\[0\].u_out.read_select\[0\]$_DFFE_PP_)
   pending: no gcell edge over capacity in a region planned above 60.6% (decoder0 57, gather1 20, gather0 15, decoder1 7, lane6 1, lane1 2) (listed as floorplan:regions_proof)
   SUMMARY: 0 failed
