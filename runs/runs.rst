Runs
====

Every layout run of the full design, at 678 ps and eight threads unless its
record says otherwise. Slack is in ps at the slow corner and hold at the fast
corner, on the flow's own parasitics: placement and global-route estimates up
to routing, extraction with the kit's rules from the ECO stage on. Overflow
is the routing stage's first global route, as tracks over the adjusted
capacity on that many gcell edges. Area is the cell area of the last stage
reached, with its share of the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first layout of the full RTL
     - routing
     - -30.8
     - -110.7
     - 8.9
     - 25 on 25 edges
     - 0
     - 71%
     - "First layout of the full RTL"
   * - same flow, RTL with the gather's change
     - routing
     - -22.3
     - -86.9
     - 10.4
     - not kept
     - 0
     - 29,790 (71%)
     -
   * - ECO on extracted parasitics, final stage, GDS
     - final
     - -8.2
     - -10.5
     - 8.9
     - not kept
     - 0
     - not kept
     - "ECO stage and first sign-off timing"
   * - APB registers in a 40 um west column
     - final
     - -36.2
     - -3,920.0
     - 6.7
     - not kept
     - 0
     - not kept
     - "Decoders' region density"
   * - APB registers in a 20 um west column
     - global route (GRT-0116)
     - -72.3 (clock stage)
     - -1,051.8
     - 7.3
     - 10,881 on 2,773 edges
     -
     -
     - "Decoders' region density"
   * - no APB column, port buffers, APB RTL change
     - final
     - 3.6
     - 0.0
     - 10.5
     - 19 on 19 edges
     - 0
     - 29,677 (71%)
     - "ECO stage and first sign-off timing"
   * - a clock buffer for each SRAM
     - final
     - 2.9
     - 0.0
     - 11.2
     - 8 on 7 edges
     - 0
     - 29,765 (71%)
     - "ECO stage and first sign-off timing"
   * - clock gates' test enables on scan_en
     - final
     - 3.0
     - 0.0
     - 9.9
     - 12 on 11 edges
     - 0
     - 29,389 (70%)
     -
   * - port nets held dont-touch, supply nets too
     - final
     - 8.3
     - 0.0
     - 10.9
     - 6 on 6 edges
     - 0
     - 30,344 (70%)
     - "Flow check on a faulted database" (221,756 supply pins off their net)
   * - port nets held dont-touch, signal ports only
     - final
     - 8.2
     - 0.0
     - 11.1
     - 13 on 12 edges
     - 0
     - 30,328 (70%)
     - the same figures again in ``make ci`` from a clean build (28 min 55 s)
   * - RTL of the freeze, flow of eb43955 (clean build, 4 min 22 s)
     - final
     - 11.2
     - 0.0
     - 7.2
     - 6 on 6 edges
     - 0
     - 30,319 (70%)
     - "Second whole sign-off run"
   * - one site of padding on each decoder cell
     - final
     - -8.9
     - -17.8
     - 9.0
     - 21 on 21 edges
     - 0
     - 30,473 (70%)
     - "Decoders' region density"
   * - padding, reset synchronizers and their port buffers at the pins
     - final
     - 5.2
     - 0.0
     - 8.9
     - 16 on 16 edges
     - 0
     - 30,278 (70%)
     - "Decoders' region density"
   * - release 1.0, commit 9f9702d, clean clone (``make signoff``, 4 min 37 s to the views)
     - final
     - 11.2
     - 0.0
     - 7.2
     - 6 on 6 edges
     - 0
     - 30,319 (70%)
     - "Release 1.0" (DEF byte for byte that of the freeze's runs)
   * - placement by regions, regions held through the whole flow
     - placement
     - -332.6
     - -131,882.6
     - 21.1
     - not routed
     - not routed
     - not kept
     - "Placement by regions"
   * - regions held through global placement only, units by vote, reset synchronizer at the middle
     - final
     - -26.2 (``rst_n`` recovery)
     - -52.5
     - 10.7
     - 160 on 157 edges
     - 0
     - not kept
     - "Placement by regions"
   * - queue's region in the channel and the north band over the gap
     - final
     - +7.8
     - 0.0
     - 11.3
     - 873 on 789 edges
     - 0
     - not kept
     - "Placement by regions"
   * - lanes' accumulators with the queue, channel and a 120 x 20 um box
     - final
     - +3.7
     - 0.0
     - 10.3
     - 282 on 273 edges
     - 0
     - not kept
     - "Placement by regions"
   * - queue in its channel, port margin on the outputs, ECO leakage limit 20
     - final
     - +8.0
     - 0.0
     - 10.5
     - 177 on 170 edges
     - 0
     - not kept
     - "Placement by regions"
   * - port margin on all core and scan ports, repair at 40% of area per 1% of period, clk in the gap
     - final
     - +8.4
     - 0.0
     - 6.9
     - 284 on 257 edges
     - 0
     - not kept
     - "Placement by regions"
   * - release 1.1 layout: ECO pads out_tready's hold on the budgets as written, hold margin 4 ps (commit 268e453)
     - final
     - +6.9
     - 0.0
     - 11.2
     - 284 on 257 edges
     - 0
     - 30,623 (71%)
     - "Placement by regions", "Release 1.1"
   * - release 1.2: release 1.1's layout with the supply ECO (macros' M5 straps at 1.08 um, 170 clock cells off row ends, 688 nets routed again), commit 1127e0a; the same figures from a clean clone of 61932b2
     - final
     - +7.8
     - 0.0
     - 11.2
     - 284 on 257 edges (the routing stage is release 1.1's)
     - 0
     - 30,628 (71%)
     - "Static drop by ECO", "Release 1.2"
   * - fourth plan, trial: release 1.2's flow with M6 straps at 8.64 um
     - routing
     - -20.9
     - -164.1
     - 1.5
     - 214 on 202 edges
     - 0
     - 30,476 (70%)
     - "Placement by regions"
   * - fourth plan, trial: soft blockage 9.2 um deep over the queue's channel and column
     - final
     - +1.1
     - 0.0
     - 11.5
     - 199 on 173 edges
     - 0
     - 30,587 (71%)
     - "Placement by regions"
   * - the same, 5.4 um deep (sign-off slack check: setup +7.9, hold +11.2)
     - final
     - +2.4
     - 0.0
     - 7.4
     - 245 on 229 edges
     - 0
     - 30,604 (71%)
     - "Placement by regions"
   * - the blockage 9.2 um deep from 11 um west of the channel to the east channel's east edge
     - final
     - +1.8
     - 0.0
     - 11.2
     - 126 on 126 edges
     - 0
     - 30,610 (71%)
     - "Placement by regions"
   * - the same, gathers' boxes 14.04 um deep
     - routing
     - -6.3
     - -16.7
     - 6.9
     - 259 on 244 edges
     - 0
     - 30,561 (71%)
     - "Placement by regions"
   * - the wide blockage with M6 straps at 8.64 um
     - routing
     - -24.6
     - -2,157.5
     - 6.1
     - 81 on 81 edges
     - 0
     - 30,761 (71%)
     - "Placement by regions"
   * - release 1.3's beats, select merged into the queue's by synthesis
     - routing (stopped after global route)
     - not read
     - not read
     - not read
     - 1,143 congestion entries
     - not read
     - not read
     - "Release 1.3"
   * - 1.3, kept selects, outline from the synthesized area (300.24 x 150.12 um)
     - final
     - +9.3
     - 0
     - 10.5
     - 39 on 39 edges
     - 0
     - not kept
     - "Release 1.3"
   * - the same, clk from the west edge (7 threads)
     - final
     - +6.6
     - 0
     - 7.3
     - 22 on 22 edges
     - 0
     - not kept
     - "Release 1.3"
   * - 1.3, kept selects, release 1.2's outline (adopted)
     - final
     - +9.1
     - 0
     - 13.3
     - 9 on 9 edges
     - 0
     - 30,460 (70%)
     - "Release 1.3"
   * - the same, clk from the west edge (7 threads)
     - final
     - +3.4
     - 0
     - 8.9
     - 46 on 46 edges
     - 0
     - 30,481 (70%)
     - "Release 1.3"
   * - 1.3, lanes' columns 9.5 um (5 threads)
     - routing
     - -29.6
     - -161.3
     - 8.3
     - 48 on 47 edges
     - 0
     - 30,257 (70%)
     - "Release 1.3"
   * - 1.3, lanes' columns 9.5 um, gathers' boxes 1.08 um deeper (5 threads)
     - routing
     - -1.8
     - -2.6
     - 6.3
     - 30 on 30 edges
     - 0
     - 30,498 (70%)
     - "Release 1.3"
   * - 1.3, the queue's select in two kept halves over both channels (7 threads)
     - routing
     - -8.0
     - -24.0
     - 9.7
     - 78 on 78 edges
     - 0
     - 30,497 (70%)
     - "Release 1.3"
   * - 1.3, the queue's write side by its middle macro (7 threads)
     - routing
     - +5.1
     - 0
     - 8.1
     - 53 on 52 edges
     - 0
     - 30,639 (71%)
     - "Release 1.3"
   * - 1.3, the queue's region given a box 5.94 um deep over the gap between the gathers' boxes
     - clock, then a first global route alone
     - -46.4
     - -246.2
     - 6.0
     - 93 on 85 edges
     - not routed
     - not read
     - "Release 1.3"
   * - 1.3, the same box 11.88 um deep
     - clock, then a first global route alone
     - -36.8
     - -538.8
     - 5.7
     - 37 on 37 edges
     - not routed
     - not read
     - "Release 1.3"
   * - 1.3, the queue column's top 9.18 um under a soft blockage
     - clock, then a first global route alone
     - -25.5
     - -132.4
     - 6.2
     - 28 on 28 edges
     - not routed
     - not read
     - "Release 1.3"
   * - 1.3, the same, 5.4 um
     - clock, then a first global route alone
     - -70.4
     - -515.7
     - 5.2
     - 34 on 34 edges
     - not routed
     - not read
     - "Release 1.3"
   * - 1.4, RTL from synthesis (ECO=none), release 1.2's grid
     - final
     - -0.3
     - -0.3
     - 8.9
     - 107 on 94 edges
     - 0
     - 30,529 (70%)
     - "Release 1.4"
   * - 1.4, ECO on release 1.2's routed database, release 1.2's grid
     - patch and final
     - 7.6
     - 0.0
     - 11.2
     - release 1.2's (257 edges)
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the same, M8 1.6 um every 10 um, M9 2 um every 6 um
     - patch and final
     - 7.5
     - 0.0
     - 11.2
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the same, M8 2 um every 10 um
     - patch and final
     - 7.3
     - 0.0
     - 11.1
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the same, M8 1.6 um every 8 um
     - patch and final
     - 7.2
     - 0.0
     - 11.2
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the same, M8 2 um every 8 um (adopted)
     - patch and final
     - 6.9
     - 0.0
     - 11.2
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the same, M8 2 um every 6 um
     - patch and final
     - 5.7
     - 0.0
     - 11.2
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
   * - the adopted ECO and the leakage stage (4,330 logic cells SLVT to RVT)
     - leakage and final
     - 6.9
     - 0.0
     - 11.2
     - release 1.2's
     - 0
     - 30,630 (71%)
     - "Release 1.4"
