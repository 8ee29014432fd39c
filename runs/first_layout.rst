First layout of the full RTL
============================

This run took the first RTL with every unit in it from synthesis through
detailed routing, at the real clock (678 ps), with ``make synth counts
floorplan pdn place cts route`` at eight threads. The netlist had 99,805 cells
and 15,266 registers. Timing is at the slow corner with the 5% derates and
20 ps of setup uncertainty of the functional constraints, on the flow's own
wire estimates (placement, then global route); nothing was extracted. From the
clock tree on, the fast corner is loaded too and hold is repaired there.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - cells
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - SLVT
     - notes
   * - synthesis
     - 13.8
     - 99,805
     - -144 (estimate)
     -
     -
     - 10.1%
     - clock out of reach by the synthesis estimate
   * - floorplan, scan swap
     - 1.9
     - 
     -
     -
     -
     -
     - 15,262 flops to scan flops
   * - power grid
     - 1.2
     -
     -
     -
     -
     -
     -
   * - placement
     - 38.0
     - 109,828
     - -31.2
     - -1,612.6
     - -8.8 (ideal clocks)
     - 12.6%
     - 48 register words miss, 45 of them in the decoders
   * - clock tree
     - 107.3
     - 121,889
     - -23.4
     - -88.8
     - 5.1
     - 15.6%
     - latency 319 to 343 ps, skew 24 ps, 4,739 hold buffers
   * - routing
     - 88.9
     - 124,338
     - -30.8
     - -110.7
     - 8.9
     - 17.6%
     - no router violation; 25 global-route edges over capacity by 25 tracks

The die is 295.92 x 147.96 um. The starting utilization is 61.9% (62.3% with
taps), the lane strips are 29.4 um wide, and 1,560 of the 4,624 M7 tracks
(33.7%) are reserved in 24 stripes. The grid is fed by 36 VDD and 36 VSS bumps
through 564 points. A placement takes 67% of the core, the routed layout 71%.

Cells by unit after synthesis (``make counts``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - lanes
     - 19,185
     - 4,752
     - 2,964.3
   * - queue
     - 2,728
     - 560
     - 423.2
   * - decoders
     - 56,957
     - 2,718
     - 6,905.9
   * - gathers
     - 12,469
     - 4,832
     - 2,387.2
   * - output ports
     - 2,944
     - 826
     - 447.9
   * - APB
     - 5,195
     - 1,509
     - 796.3
   * - MBIST
     - 295
     - 61
     - 45.2
   * - reset synchronizers
     - 13
     - 8
     - 2.9
   * - total
     - 99,786
     - 15,266
     - 13,972.9

Logic cells are given the unit of the nearest register that they feed, so the
split between neighbouring units is approximate. 99.2% of the flops are behind
a clock gate.

Late paths
----------

After placement the late paths are the decoders' key-equation loop, at a depth
of 10 to 14 cells:

.. code-block:: text

   -31.2  g_dec[1].u_decoder.g_group[2].delta_zero[2] -> g_dec[1].u_decoder.delta[12][13]   depth 13
   -24.8  g_dec[1].u_decoder.g_group[2].delta_zero[2] -> g_dec[1].u_decoder.delta[10][12]   depth 14
   -24.3  g_dec[0].u_decoder.g_group[1].delta_zero[5] -> g_dec[0].u_decoder.delta[8][7]     depth 13
   -22.5  g_dec[0].u_decoder.delta[15][0]             -> g_dec[0].u_decoder.delta[14][4]    depth 12

Once the tree is built these close, and the clock-gating checks of the lanes'
root gates are the worst ends (routing stage):

.. code-block:: text

   -30.8  lane_tvalid[1] -> g_lane[1].u_lane.u_root_gate.u_icg   depth 5
   -29.0  lane_tvalid[0] -> g_lane[0].u_lane.u_root_gate.u_icg   depth 5
   -22.8  lane_tvalid[7] -> g_lane[7].u_lane.u_root_gate.u_icg   depth 5

The input arrives 300 ps after the mean clock at the registers, while the root
gate, near the top of its branch, is clocked about 215 ps before that mean and
needs 74 ps of setup. That leaves some 130 ps for the wake logic, which takes
four or five gates. It cannot be mended by layout alone.

Settings that this run decided
------------------------------

Each was tried on a netlist of the same RTL as it came in, one change at a
time, on one placement draw.

.. list-table::
   :header-rows: 1

   * - setting
     - before
     - after
   * - repair price of period, 1.2 to 20% of area for 1% (netlist of 102,218 cells, placement)
     - WNS -45.0, TNS -2,283.7
     - WNS -5.0, TNS -24.6
   * - placement density 0.68 to 0.60 (netlist of 102,091 cells, placement)
     - WNS -33.0, TNS -1,938.0
     - WNS 2.7, TNS 0.0
   * - clock tree of SLVT buffers in place of RVT (netlist of 102,098 cells, clock stage)
     - latency 430 to 468 ps, 9,191 hold buffers, WNS -132.7, TNS -40,697.3
     - latency 322 to 349 ps, 4,360 hold buffers, WNS -50.7, TNS -124.6
   * - no swap to cells of over twice the leakage after placement (same netlist, clock stage)
     - SLVT 50.5% of cells, WNS -50.8, TNS -108.5
     - SLVT 18.9% of cells, WNS -50.7, TNS -124.6

Three placement draws of this run's netlist gave WNS of -31.2, -16.6 and
3.3 ps. The density change is within that spread, so its gain is not shown
apart from the draw; 0.60 was kept because it also spreads the lane strips.

Checks
------

- The floorplan and scan check (``make check-floorplan``) passes outline,
  starting utilization, macro places and orientations, halos, pin sides, top
  layer, the M7 reservation (no power shape or signal wire in a stripe), chain
  continuity, domains and ends. It fails two items:

  - The north band is 60.8% full (10,256 of 16,872 um2 of rows) against 60%.
    The APB unit's registers stand there (1,451 of its 1,483 placed), while
    half or more of each output port's registers sit in the lane band, away
    from their pins on the north edge. The gathers stay in the lane band.
  - The chains are 1,010 to 1,015 flops on ``clk`` and 100 on ``apb_pclk``.
    The APB clock has too few flops for a chain of even length, so the
    balance within 10% cannot be met without a chain that crosses domains.

- The early sign-off run (``make early``) on the placed DEF passed lock,
  placement (taps), sdc, constrained and exceptions: SIGNOFF PARTIAL.
- The sign-off crossings check (``--only crossings``) on the routed layout
  first failed on 19 unlisted crossings, the BIST pass flags
  (``u_mbist.pass_flags`` to ``u_apb.bist_result``). With those listed as held
  data it passed 6 of 6 items. The shift mode was not searched.

Not run
-------

Extraction, sign-off timing, the power grid's drop, the GDS, DRC, LVS, the
scan shift simulation and the equivalence check were not run on this layout.
The routing stage's timing rests on global-route estimates. The decoders are
not held to a half of the north band each; the placer puts them there by
their connections alone.
