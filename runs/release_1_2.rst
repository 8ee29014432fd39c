Release 1.2
===========

Release 1.2 is release 1.1's layout with the supply ECO on the routed
database ("Static drop by ECO"): the macros' M5 straps at 1.08 um and the
clock cells moved off row ends beyond the straps' reach. Its layout scripts
are those of commit 1127e0a; the later commits change documents, the record
and a report script only, and no input of synthesis, the flow or the views.

This record holds the runs made on a new build machine from a clean clone of
commit 61932b2 (the first commit to name release 1.2), with an empty build
folder: the whole ``make signoff`` and then the release run on the same
build. The earlier whole run of commit 1127e0a (``make signoff
SIGNOFF_FLAGS=--record``), which wrote ``runs/signoff.csv``, is in "Static
drop by ECO".

``make signoff``
----------------

Synthesis, the flow to the final database, the GDS and the views took ten
minutes at eight threads; the whole sign-off (``-j 4``) took 90 minutes and
the own scripts 20, about two hours in all. The final DEF's MD5 is
ee3bd2d6e48cde08f42f4cb813c85c11, and the IR map that ``make ir-map`` drew
is byte for byte ``runs/ir_map.png``. Without ``--record`` the command
compares the record, and every one of its 23 figures matched.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 895 s
   PASS  lvs          7 of 7 items passed, 1001 s
   PASS  equiv        6 of 6 items passed, 1126 s
   PASS  placement    4 of 4 items passed, 1356 s
   PASS  electrical   13 of 13 items passed, 1373 s
   PASS  parasitics   3 of 3 items passed, 1374 s
   PASS  slack        42 of 42 items passed, 1377 s
   PASS  corners      11 of 11 items passed, 1377 s
   PASS  crossings    6 of 6 items passed, 1464 s
   PASS  bench        16 of 16 items passed, 2443 s
   PASS  constrained  19 of 19 items passed, 2548 s
   PASS  clocks       16 of 16 items passed, 2549 s
   PASS  exceptions   3 of 3 items passed, 2549 s
   PASS  sdc          21 of 21 items passed, 2549 s
   PASS  macros       11 of 11 items passed, 2654 s
   PASS  power        4 of 4 items passed, 3223 s
   PASS  routing      6 of 6 items passed, 3336 s
   PASS  rtl          6 of 6 items passed, 3365 s
   PASS  ir           2 of 2 items passed, 3464 s
   PASS  coverage     3 of 3 items passed, 3467 s
   PASS  gatesim      24 of 24 items passed, 3559 s
   PASS  drc          3 of 3 items passed, 4008 s
   PASS  mutants      2 of 2 items passed, 4066 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 1320 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

   slack  setup/func/SS   0.015645 ns, g_lane[7].u_lane.accum[2][4]$_DFFE_PP_/QN to u_queue.u_mem0.u_ram/wdata_in[20]
   slack  hold/func/FF    0.010882 ns, g_dec[1].u_decoder.u_solver.log_s1_3[7]$_DFFE_PP_/QN to g_dec[1].u_decoder.u_solver.valid[0]$_DFF_P_/SI
   slack  recovery/func/SS 0.034378 ns, rst_n to u_core_reset.release_stage[0]$_DFF_PN0_/RESETN
   ir     drop/VDD        0.73486 % (at most 2.4), 5.14 mV at g_lane[7].u_lane.u_buf_lo.u_ram
   ir     drop/VSS        0.77671 % (at most 2.4), 5.44 mV at g_lane[7].u_lane.u_buf_lo.u_ram

The own scripts on the same build:

.. code-block:: text

   17176 of 17176 scan flops on 16 chains
   SCAN SHIFT PASS
   FIGURE full_load_cell_power_mw 42.495
   FIGURE partial_load_share_pct 17.7
   FIGURE idle_share_pct 2.9
   POWER FIGURES PASS
   VDD: worst drop 5.14 mV (0.73%) over 245195 pins
   VSS: worst drop 5.44 mV (0.78%) over 245195 pins
   IR MAP PASS
   RESET XCHECK PASS
   FIGURE cells 126235
   FIGURE slvt_share_pct 15.5
   FIGURE gated_flop_share_pct 99.1
   FIGURE clock_cells_at_row_ends 0
   OWN FIGURES PASS
   clk: registers before output ports            823    333.3    349.6    367.4     34.1   (slow: count, min, mean, max, spread in ps)
   clk: macro clock pins                          22    291.5    328.6    368.7     77.2
   CLOCK REPORT DONE
   slow   port_in   setup     13.35     13.25     -0.09  out_tready[1]      out_tready[1]
   fast   apb_in    hold      11.58     11.32     -0.26  apb_pwdata[9]      apb_pwdata[9]
   MODEL CHECK PASS

The two model-check rows are the lowest setup and hold of every port group
from a parent's view (flat block, then the timing model, in ps).

``make check-floorplan`` and ``make check-flow`` on the same build, run after
it, both end ``SUMMARY: 0 failed``; the floorplan check keeps the plan's
proof pending:

.. code-block:: text

   congestion: 372 gcell edges over capacity in build/flow/route/congestion.rpt
   congestion: queue                194
   congestion: none (lane band)      76
   congestion: decoder0              57
   congestion: gather1               20
   congestion: gather0               15
   congestion: decoder1               7
   congestion: lane1                  2
   congestion: lane6                  1
   pending: no gcell edge over capacity in a region planned above 60.6% (decoder0 57, gather1 20, gather0 15, decoder1 7, lane6 1, lane1 2) (listed as floorplan:regions_proof)
   pass: setup_slack_slow 7.8
   pass: hold_slack_fast 11.2

Read by position from the same ``congestion.rpt`` (one entry a gcell edge
over capacity, at the first global route; the lane band is the core's south
84.5 um, up to y = 86.7 um): 302 of the 372 entries lie at x = 120 to
150 um, around the queue's west channel (x = 131 to 146 um), 265 of them in
the lane band and 37 in the north band just above it. The north band holds
70 entries in all. 211 entries lie at x = 120 to 150 um between y = 70.1
and 101.5 um (174 in the top of the lane band, 37 in the north band; 126
vertical and 85 horizontal). How these split among the regions was not
counted beyond the floorplan check's totals.

The nets of those 211 entries (1,659 of them) were traced to the units they
serve: each net followed through unnamed logic and buffers, breadth first, to
the nearest cells whose names carry a unit, by a script run once on the
routing stage's DEF and not kept in the project. Counting each net once for
every entry it is listed in and for every unit it reaches: the queue's logic
1,281, lane 2 938, lane 3 825, lane 5 551, lane 4 521, lane 1 402, decoder 0
350, lane 6 271, lane 0 266, gather 0 190, lane 7 134, gather 1 130,
decoder 1 96, and under 20 for each other unit. The crowd at the channel's mouth is therefore the queue's own
logic and the four lanes beside the middle gap (2 to 5), more than the
decoders, whose region begins above it. A fourth plan followed this lead
("The channel's mouth" in "Placement by regions").

Release run
-----------

``signoff run signoff/sakaraha_ecc.toml --release -j 4 --out
build/signoff/release`` ran next on the same build in the same clone, in
about 102 minutes. It passes every check under the release bars, and
matches the record of the whole run in all 23 figures:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        42 of 42 items passed, 1512 s
   PASS  power        4 of 4 items passed, 2371 s
   PASS  coverage     3 of 3 items passed, 2760 s
   PASS  ir           2 of 2 items passed, 2885 s
   PASS  drc          3 of 3 items passed, 3732 s
   PASS  mutants      2 of 2 items passed, 3922 s
           note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 109 (control): rtl/ecc_apb.sv:167: u_apb.gate_open stuck at 1
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 1905 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

   coverage  lines     99.639 % (at least 90), 1104 of 1108 covered
   coverage  branches  99.597 % (at least 90), 494 of 496 covered
   mutants   all       100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Every other check (size, structure, design, crossings, placement, lvs,
grid, equiv, parasitics, electrical, corners, bench, macros, exceptions,
constrained, clocks, sdc, routing, gatesim) passed as well; the lines above
are cut from the run's output. Under the release bars the mutant check
counts the main bench alone: mutant 109 survives there, as in releases 1.0
and 1.1.

The one open item, the plan's proof (``floorplan:regions_proof`` in
``tb/pending``), has a key of the project's own, which the command does not
judge; the project's floorplan check reports it as pending (above). The
release run's pass therefore leaves that item open, as the README says.

Main at release 1.2 again
-------------------------

Main returned to release 1.2's design after release 1.3 was not released
("Release 1.3" in runs/). A clean clone of commit d4f759c, whose RTL, layout
scripts, tests, views and sign-off configuration are those of commit
1b19a16 except that the routing stage keeps its first global route's
congestion report, ran ``make signoff`` with an empty build folder at eight
threads and ``-j 4``, from 05:49 to 07:52, under version 1.6d of the
sign-off command. Its final DEF (MD5 ee3bd2d6e48cde08f42f4cb813c85c11) is
byte for byte the one above, the IR map that ``make ir-map`` drew is byte for
byte ``runs/ir_map.png``, and the target exited 0, so every own script
passed.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 1723 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

   slack  setup/func/SS        0.015645 ns, g_lane[7].u_lane.accum[2][4]$_DFFE_PP_/QN to u_queue.u_mem0.u_ram/wdata_in[20]
   slack  recovery/func/SS     0.034378 ns, rst_n to u_core_reset.release_stage[0]$_DFF_PN0_/RESETN
   ir     drop/VDD             0.73486 % (at most 2.4), 5.14 mV at g_lane[7].u_lane.u_buf_lo.u_ram
   ir     drop/VSS             0.77671 % (at most 2.4), 5.44 mV at g_lane[7].u_lane.u_buf_lo.u_ram
   slow   port_out  setup     25.20     24.77     -0.44  out_tdata[26]      out_tdata[26]
   MODEL CHECK PASS

``make check-floorplan`` on the same build, which now judges the first
global route, reports 223 entries there (none in a region 90, queue 70,
decoder 0 56, gather 1 4, decoder 1 2, lane 1 1) and 372 after the repair,
as read before, and lists the plan's proof as pending.

The release run on the same build, ``signoff run signoff/sakaraha_ecc.toml
--release -j 4 --out build/signoff/release``, ran from 08:06 to 09:44:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4300 s
           note: survivor 109 (control): rtl/ecc_apb.sv:167: u_apb.gate_open stuck at 1
   PASS  faults       10 of 10 items passed, 1549 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

Releases 1.0, 1.1 and 1.2
-------------------------

Figures of the three whole sign-off runs (``make signoff``), their own
scripts and their flows, slow corner unless named. Release 1.0's and 1.1's
are from "Release 1.0" and "Release 1.1"; release 1.2's from the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9f9702d)
     - release 1.1 (f96185c)
     - release 1.2 (1127e0a)
   * - setup, worst of all modes and corners
     - +14.3 ps (``out_tready[1]`` to ``out_valid``)
     - +14.5 ps (decoder 1's row solver to gather 0)
     - +15.6 ps (lane 7's accumulator to the queue's first macro)
   * - hold, fast corner
     - +10.2 ps
     - +10.8 ps
     - +10.9 ps
   * - core reset recovery
     - +41.3 ps
     - +41.3 ps
     - +34.4 ps
   * - worst port group from a parent's view, setup (slow) / hold (fast)
     - -9.5 ps (``port_out``) / +6.7 ps (``apb_in``)
     - +12.8 ps (``port_in``) / +11.3 ps (``apb_in``)
     - +13.3 ps (``port_in``) / +11.3 ps (``apb_in``)
   * - output ports from a parent's view, setup (slow)
     - -9.5 ps
     - +27.4 ps
     - +24.8 ps
   * - lane outputs from a parent's view, setup (slow)
     - +15.5 ps
     - +33.4 ps
     - +34.1 ps
   * - mean clock arrival that the budgets count from (slow / fast)
     - 304.3 / 189.5 ps
     - 306.6 / 198.4 ps
     - 313.4 / 203.4 ps
   * - mean insertion at the output ports' registers (clock report)
     - 331.6 ps
     - 336.6 ps
     - 349.6 ps
   * - spread at the macros' clock pins
     - 78.6 ps
     - 78.2 ps
     - 77.2 ps
   * - port register skew (slow / fast)
     - 17.8 / 19.5 ps
     - 14.7 / 18.0 ps
     - 19.9 / 16.8 ps
   * - clock slew, worst
     - not kept here
     - 29.2 ps
     - 31.0 ps
   * - gcell edges over capacity, first global route
     - 6
     - 257
     - 257 (the routing stage is release 1.1's)
   * - router violations, DRC
     - 0, pass
     - 0, pass
     - 0, pass
   * - wire length
     - 807,659 um
     - 1,066,906 um
     - 1,067,528 um
   * - cells placed and routed, cell area
     - 122,060, 18,202 um2
     - 126,191, 18,505 um2
     - 126,235, 18,510 um2
   * - full-load standard-cell power (typical, own figures)
     - 42.532 mW
     - 42.392 mW
     - 42.495 mW
   * - clock tree power (whole run)
     - 17.0 mW
     - 15.9 mW
     - 15.9 mW
   * - partial load, idle (shares of full load)
     - 17.3%, 2.8%
     - 17.6%, 2.9%
     - 17.7%, 2.9%
   * - static drop at full load, VDD / VSS
     - 0.893% / 0.858%
     - 0.790% / 0.904%
     - 0.735% / 0.777%
   * - SLVT cells, gated flops
     - 13.3%, 99.1%
     - 15.4%, 99.1%
     - 15.5%, 99.1%

The ECO moved 170 clock cells and routed 688 nets again, so the clock's
insertion grew: 13 ps at the output ports' registers by the clock report,
6.8 ps in the mean arrival that sign-off counts the budgets from. The port
groups follow the clock: the output ports lose 2.6 ps from a parent's view
and stay 24.8 ps clear, the core reset's recovery loses 6.9 ps, and the
budgets' lowest group gains 0.5 ps. Every one of these stays within its
goal, and the figures that the issue bounds at release 1.0's (setup, hold,
drop, full-load power) all hold.

Power in the whole run's ``power_mw`` (154.0 mW) counts each macro twice
over: at its Liberty power at the workload's activity (4.11 mW for a lane
buffer's 256x64, 0.56 mW for a queue's 64x64; 67.5 mW in all) and at the
specification's every-cycle figure that the locked limits add to each
instance (2.5 and 1.5 mW; 44.5 mW in all), so the drop is computed with
about 6.6 mW at each lane buffer. The requirements count 2.5 mW. The drop
is therefore an estimate on the high side; nothing fails on it.
