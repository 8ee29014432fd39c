Release 1.3
===========

Release 1.3 hands each lane's outer syndrome vector to the queue in three
64-bit beats ("Sakaraha-ECC specification", Lane to queue and Queue), so that
512 wires, not 1,536, run from the lanes to the queue's select. The router's
report of release 1.2 was the reason for changing the frozen RTL: 257 gcell
edges over capacity at its first global route against release 1.0's 6, 194 of
the router's 372 entries in the queue's west channel, and wires 32% longer
than 1.0's ("Release 1.2"). Every run below is the whole flow at eight threads
on the netlist of commit a01e6d9 (103,495 cells), unless its row says
otherwise. Trials ran in build folders of their own at five to seven threads.

The select that synthesis moved
-------------------------------

The first synthesis of the new RTL merged each lane's three-to-one select
into the queue's eight-way select: complex gates (OA332) took the
accumulators' bits straight from all eight lanes, so the 1,536 wires were
back, and placement put those gates in the queue's channel. That layout's
routing stage wrote 1,143 congestion entries, all at x = 100 to 160 um, three
times release 1.2's 372. The lane's select now ends on a kept net
(``beat_data``), which synthesis leaves in place, and the placement script
gives the cells that drive these nets to their lane's region. In the next
netlist each select bit is one gate in its lane, and the queue's gates read
the kept nets.

Layouts of the beats
--------------------

Overflow is the routing stage's first global route, as gcell edges over the
adjusted capacity; entries are the routing stage's congestion report, by the
region of the plan that holds them.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - entries by region
     - wire, um
     - flow's setup, ps
   * - release 1.2 (commit 1127e0a)
     - 257
     - 372: queue 194, decoder 0 57, none 76, gathers 35, decoder 1 7, lanes 3
     - 1,067,528
     - +7.8 (final)
   * - kept selects, outline from the synthesized area (300.24 x 150.12 um), ``clk`` from the gap
     - 39
     - 33: gather 0 15, decoder 0 9, none 5, queue 2, output 0 2
     - 903,523
     - +9.3 (final)
   * - the same, ``clk`` from the west edge (7 threads)
     - 22
     - not read
     - not read
     - +6.6 (final)
   * - kept selects, release 1.2's outline, ``clk`` from the gap (adopted)
     - 9
     - 10: gather 0 5, decoder 0 3, gather 1 1, queue 1
     - 897,547
     - +3.7 (routing), +9.1 (final)
   * - the same, ``clk`` from the west edge (7 threads)
     - 46
     - not read
     - 907,365
     - +3.4 (final)
   * - lanes' columns 9.5 um (5 threads)
     - 47
     - not read
     - 911,585
     - -29.6 (routing)
   * - lanes' columns 9.5 um, gathers' boxes 1.08 um deeper (5 threads)
     - 30
     - not read
     - 821,701
     - -1.8 (routing)
   * - the queue's select in two kept halves, the queue's region over both channels of the gap, no soft blockage (another netlist, 7 threads)
     - 78
     - 50 edges at routing, most in gather 0's box and along the lane macros' edges
     - 915,079
     - -8.0 (routing)
   * - the queue's write register and select held beside its middle macro (7 threads)
     - 52
     - 46 edges at routing, 2 in the queue's channel, the rest in the gathers' and output 1's regions
     - 894,291
     - +5.1 (routing)

The outline first came out one row smaller than release 1.2's, because the
flow computed it from the synthesized area. It is now release 1.2's 300.78 x
150.39 um, which the new netlist fills to 61.8%, so that the parent's slot
and the region plan stay.

The adopted layout's ten entries lie at the lane band's top edge. Five are at
x = 95 to 98 um, y = 83 to 86 um, the top of gather 0's box in the middle of
lanes 2 and 3's strip, where gather 0's own nets and lane 2's beats run east.
Four are at x = 145 to 147 um, y = 84 to 92 um, over the top of the queue's
macro column, where the east lanes' beats go round it to the queue's select,
three of them in decoder 0's region. Read by the nets' units, the lanes'
beat drivers and the queue's select gates both sit at y = 70 to 90 um, so the
beats meet at the channel's top and cross the macro columns round their tops
rather than over them on M6.

The trials each followed one cause that the report showed. Lane 1's column
was 68.9% full at placement, over the 68% ceiling, so the lanes' columns were
widened by 0.5 um, and the gathers' boxes were then made deeper to give back
their rows. The east lanes' 256 beat wires cross the queue's column, so the
select was built in two halves with the east half free to stand in the east
channel, and 64 wires would cross. The beats meet at the channel's top, so the
select and write register were held beside the middle macro. The last two
moved the congestion as planned: the queue's channel kept two entries at
most. Each of them, though, put most of its 46 to 50 entries in the gathers'
regions, where the adopted layout has six. The results swing by tens of edges with
small changes of the placement, and none came near the adopted layout, which
is kept. The lanes' ceiling became 69%, because lane 1 took 30 um2 of gather
0's cells and 31 um2 of repair buffers from the gather's box beside it.

The plan's proof therefore stays open, at 9 entries in regions planned above
60.6% (gather 0 5, decoder 0 3, gather 1 1), against release 1.2's 102
(``floorplan:regions_proof`` in ``tb/pending``).

Clock entry
-----------

The tree was built from both entries on the new netlist and release 1.2's
outline, and read on the finished trees with ``scripts/clock_report.tcl``
(slow corner, ps):

.. list-table::
   :header-rows: 1

   * - entry
     - mean at the registers after input ports
     - mean at the registers before output ports
     - macro clock pins, spread
     - first global route
   * - south edge in the gap's west channel (kept)
     - 320.9
     - 319.9
     - 89.5
     - 9
   * - west edge
     - 342.2
     - 341.3
     - 83.2
     - 46

The gap's entry clocks the port registers 21.4 ps earlier on average, so it
stays. Release 1.2 reported 349.6 ps at the registers before output ports
from the same entry.

Hold and the flow's own timing
------------------------------

On the adopted layout, sign-off's slack check alone (``signoff run --only
slack``) read setup +15.76 ps and hold +10.31 ps, under the hold goal of
+10.88 ps (release 1.2). The ECO stage now repairs hold to 7 ps in place of
4 ps, which changes no earlier stage: the same check then read setup +15.88 ps
and hold +12.93 ps.

The flow's final stage read -5.1 ps on ``out_tready[0]`` to the output stage's
``out_valid``, where the ECO stage and sign-off read +9.1 and +15.9 ps. The
port budgets count from the register nearest the mean clock arrival, and the
final stage chose that register before it read the extracted parasitics. It
now reads the constraints again after them and reports +9.1 ps, as the ECO
stage does.

Where the wire lies
-------------------

Routed length by the units that each net joins, on the final databases of
release 1.2 (the build of commit 61932b2's record) and of this run, by a
script run once from the project's unit attribution and not kept in the
project. A chain of nets through buffers and inverters that no unit owns
counts once, as one net with its whole length; "none" is a cell without a
unit at a chain's end, mostly logic that the layout's timing repair added.
Clock nets are counted apart. The totals are within 0.14% of sign-off's.

.. list-table::
   :header-rows: 1

   * - units joined
     - release 1.2, um
     - release 1.3, um
     - change, um
   * - lane and queue
     - 170,457
     - 45,770
     - -124,687
   * - decoder alone
     - 167,162
     - 159,247
     - -7,915
   * - lane alone
     - 85,006
     - 110,911
     - +25,905
   * - gather and none
     - 77,032
     - 69,936
     - -7,096
   * - gather alone
     - 65,606
     - 64,453
     - -1,152
   * - gather and output stage
     - 65,582
     - 63,804
     - -1,778
   * - decoder and none
     - 64,830
     - 82,724
     - +17,894
   * - lane and none
     - 55,542
     - 39,596
     - -15,946
   * - gather and lane
     - 45,512
     - 22,751
     - -22,761
   * - ``scan_en`` tree
     - 30,696
     - 27,836
     - -2,860
   * - all signal nets
     - 1,014,609
     - 854,195
     - -160,414
   * - clock nets
     - 54,361
     - 46,783
     - -7,578

The lanes' vectors to the queue were release 1.2's largest class of wire
after the decoders' own, 17% of its signal wire, and 78% of what release 1.3
saves is there. The lanes' own wire grew by 25,905 um, where their selects
now stand. No release 1.0 database was read, so these
figures do not split the 259,869 um that release 1.2 added over 1.0.

The first whole sign-off run
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit c2ceadc (with the ECO's
hold margin of 7 ps) was stopped in its planted-fault check, after 29 checks
had reported, because one had failed and the run had to be made again:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2389 s
           fail slew/func/SS: 13 pins over; worst _106851_/A2 0.8646 ns (at most 0.32), _106850_/A2 0.8635 ns (at most 0.32)
   PASS  mutants      2 of 2 items passed, 4807 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): rtl/ecc_syndrome_queue.sv:124: u_queue.grant[1] stuck at 1 in 'grant != 8'd0', in the logic of u_queue.write_data (Yosys's $reduce_bool, pin A, bit 1 of 8)
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/ecc_syndrome_queue.sv:178: 'write_pointer[5:0] == 6'(entry)' inverted in 'store[0] && write_pointer[5:0] == 6'(entry)', in the logic of u_queue.tags
   PASS  goals        6 of 6 items passed, 0 s

Every other check that reported passed: lock, rebuilt, size, structure,
design, lvs, placement, grid, equiv, crossings, parasitics, slack, corners,
power, macros, rtl, bench, ir, clocks, constrained, exceptions, sdc, coverage,
routing, gatesim and drc.

- The thirteen pins over the slew limit are loads of ``test_mode``. Release
  1.2's netlist decoded it in one gate beside its pin. The new netlist reads
  it in twelve gates, most of them spread over the lane band and along the
  north edge. ``test_mode`` gets no
  port buffer, because case analysis holds it in both modes, and the flow
  holds every port's net from placement on, so no repair could buffer it. The
  ECO stage now releases that net before its repair, which buffers it: no pin
  is over a limit after it. The flow's final stage counts the pins over the
  slew and capacitance limits, and ``make check-flow`` fails on any that
  ``tb/pending`` does not list. On the unfixed layout it fails with
  ``max_slew_violations 13``. The flow's final report had listed the pins,
  and no check read it.
- The two mutants that the main testbench missed are both in the queue's new
  code. With the write register's enable stuck on, the register loads zero in
  cycles without a grant, which no port shows. With the tag array's address
  compare inverted, a stored vector is read with another vector's tag. The
  probe build now binds a checker into the queue (``tb/queue_probes.sv``)
  that fails when the write register changes after a cycle without a grant
  and when an entry is read with a tag other than the one written for it,
  from a shadow of the tag array. It also runs the saturating test, because
  the workload's vectors all bypass the macros (no vector is stored in it).
  Both mutants, applied by hand, fail the probe build ("queue: write register
  changed from 029e7b40131e015e to 0000000000000000 after a cycle without a
  grant" in the workload run, "queue: entry read with tag 00100, stored with
  01000" in the saturating run), and the design passes it. The main testbench
  alone, which binds at a release, still misses the second: its saturating
  run stores vectors, yet a swapped tag does not show at its ports. Why was
  not traced, and the testbench is locked, so this stays a listed weakness.

Whole sign-off from a clean clone
---------------------------------

A clean clone of commit cc7cd88 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` at eight threads and ``-j 4``, from 02:41 to 04:22
(synthesis, the flow, the GDS and the views, then the whole sign-off in 85
minutes and the project's own scripts). Its final DEF (MD5
1d8804055ecd6228c62d6a7f4d11fc9a) is byte for byte the one built in the
working build. ``runs/signoff.csv``, ``runs/ir_map.png`` and
``runs/layout.png`` of commit 6ea110b are this run's, and main's copies are
release 1.2's again.
The make target exited 0.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2579 s
   PASS  mutants      2 of 2 items passed, 4297 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): rtl/ecc_syndrome_queue.sv:124: u_queue.grant[1] stuck at 1 in 'grant != 8'd0', in the logic of u_queue.write_data (Yosys's $reduce_bool, pin A, bit 1 of 8)
           note: survivor 104 (control): rtl/ecc_syndrome_queue.sv:178: 'write_pointer[5:0] == 6'(entry)' inverted in 'store[0] && write_pointer[5:0] == 6'(entry)', in the logic of u_queue.tags
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1308 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sakaraha_ecc: 30 passed; not applicable: frozen, antenna, levels, record

Items of the same run's ``report.json``, by check and item:

.. code-block:: text

   slack  setup/func/SS        0.015882 ns, g_dec[0].u_decoder.g_group[3].gamma_fold[13]$_DFF_P_/QN to g_dec[0].u_decoder.delta[7][4]$_DFFE_PP_/D
   slack  output_setup/func/SS 0.055668 ns, g_port[1].u_out.read_select[2]$_DFFE_PP_/QN to out_tdata[253]
   slack  hold/func/FF         0.012948 ns, g_lane[4].u_lane.row_low[7]$_DFFE_PP_/QN to g_lane[4].u_lane.in_data[0]$_DFFE_PP_/SI
   slack  recovery/func/SS     0.052873 ns, rst_n to u_core_reset.release_stage[1]$_DFF_PN0_/RESETN
   ir     drop/VDD             0.73457 % (at most 2.4), 5.14 mV at g_lane[7].u_lane.u_buf_lo.u_ram
   ir     drop/VSS             0.77614 % (at most 2.4), 5.43 mV at g_lane[7].u_lane.u_buf_lo.u_ram
   goals  setup_slack_ns       0.015882 (at least 0.015645)
   goals  hold_slack_ns        0.012948 (at least 0.010882)
   goals  ir_drop_pct          0.77614 (at most 0.77671)

The mutant check still counts mutants 6 and 104 as survivors, with the probe
build in. It mutates a flattened copy of the design, in which the queue is no
module of its own, so the checker that ``tb/queue_probes.sv`` binds to the
queue module never sees the mutated logic. The probe build caught both only
on mutations made by hand in the RTL ("The first whole sign-off run" above).
Both bars are met (29 of 30 and 19 of 20), and the two survivors stay listed
as weaknesses: the write register's enable costs only power, and a swapped
tag does not show at the main testbench's ports.

The project's own scripts on the same build, all passing:

.. code-block:: text

   17176 of 17176 scan flops on 16 chains
   SCAN SHIFT PASS
   FIGURE full_load_cell_power_mw 41.096
   FIGURE partial_load_share_pct 17.5
   FIGURE idle_share_pct 3.2
   POWER FIGURES PASS
   VDD: worst drop 5.14 mV (0.73%) over 246691 pins
   VSS: worst drop 5.43 mV (0.78%) over 246691 pins
   IR MAP PASS
   RESET XCHECK PASS
   FIGURE cells 124645
   FIGURE slvt_share_pct 15.9
   FIGURE gated_flop_share_pct 99.1
   FIGURE clock_cells_at_row_ends 0
   OWN FIGURES PASS
   clk: registers before output ports            823    306.5    319.9    338.5     32.0   (slow: count, min, mean, max, spread in ps)
   clk: macro clock pins                          22    272.0    305.8    361.5     89.5
   CLOCK REPORT DONE
   slow   port_in   setup     16.60     16.59     -0.01  out_tready[0]      out_tready[0]
   slow   port_out  setup      0.76      0.38     -0.38  out_tdata[253]     out_tdata[253]
   fast   apb_in    hold      13.92     13.71     -0.21  apb_pwdata[1]      apb_pwdata[1]
   MODEL CHECK PASS
   FIGURE lane_stall_max_cycles 30
   LANE STALL PASS

The three model-check rows are the lowest setup and hold of every port group
from a parent's view (flat block, then the timing model, in ps). Every unit
bench passed as well.

Release 1.3 against 1.2 and 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
     - release 1.3 (this run)
   * - setup at sign-off, ps
     - +14.3
     - +15.6, lane 7's accumulator to ``u_queue.u_mem0``
     - +15.9, inside decoder 0
   * - hold at sign-off (fast), ps
     - +10.2
     - +10.9
     - +12.9
   * - lowest port group from a parent's view, slow setup, ps
     - -9.0 (output ports)
     - +13.3 (output-port inputs); output-port outputs +24.8
     - +0.4 (output-port outputs, ``out_tdata[253]``); output-port inputs +16.6
   * - latency, cycles
     - 34
     - 34
     - 37
   * - gcell edges over capacity, first global route
     - 6
     - 257
     - 9
   * - wire length, um
     - 807,659
     - 1,067,528
     - 899,867
   * - router violations
     - 0
     - 0
     - 0
   * - cells synthesized, placed
     - not kept here
     - 103,800, 126,235
     - 103,495, 124,645
   * - cell area, um2
     - not kept here
     - 18,509.8
     - 18,342.4
   * - full-load standard-cell power, mW
     - 42.532
     - 42.495
     - 41.096
   * - idle and partial shares
     - not kept here
     - 2.9%, 17.7%
     - 3.2%, 17.5%
   * - total power (typical, workload), mW
     - not kept here
     - 154.0
     - 153.9, of which clock 15.9
   * - static drop at full load, VDD and VSS
     - 0.893%, 0.857%
     - 0.735%, 0.777%
     - 0.735%, 0.776%
   * - SLVT share, gated flops
     - not kept here
     - 15.5%, 99.1%
     - 15.9%, 99.1%
   * - mean clock insertion at the output ports' registers, macro clock pins' spread (slow), ps
     - 331.6 (west entry), not kept here
     - 349.6, 77.2
     - 319.9, 89.5

Release 1.0's and 1.2's figures are those of their records ("Release 1.2",
``runs/history.rst``); "not kept here" marks a figure that no record in
``runs/`` gives for release 1.0.

The output ports' outputs lost 24.4 ps from a parent's view: +0.4 ps against
release 1.2's +24.8 ps on the path from ``g_port[1].u_out.read_select[2]`` to
``out_tdata[253]``. The flat block reads +55.7 ps on the same path with the
clock reconvergence credit of its own tree, which a parent does not give, and
the flow's repairs hold the port budgets only 35 ps tighter than the SDC for
that reason. The output stages' RTL did not change, and the path was not
traced further in this session. It still meets its budget, but a parent
would see less margin than release 1.2 gave, which the release's conditions
do not allow (no port group worse), so release 1.3's release run has not
been made.

The output ports from a parent's view
-------------------------------------

One trial after the whole run: the ECO stage's setup repair held the port
budgets 60 ps tighter instead of 35 ps, on the same routed database (the
routing stage's first global route stayed at 9 edges). ``make check-model``
then read the output ports' outputs at +5.7 ps flat and +5.4 ps from the
timing model (slow setup, ``out_tdata[253]``), up from +0.8 and +0.4 ps, and
sign-off's slack and electrical checks alone (``signoff run --only
slack,electrical``) read setup +15.89 ps and hold +12.95 ps, both passing.
The repair closed about 5 of the 24 ps that the port group lost against
release 1.2, so it was not adopted. The path from the port's read select to
``out_tdata`` loses 55 ps between the flat block and a parent's view, where
the flow's repairs assume 35 ps.

A first reading of the model check's files points at the clock. A parent's
view counts an output's budget from the early arrival at the register that
the SDC counts from, and an input's from its late arrival
(``scripts/check_timing_model.tcl``). That register's arrivals at the slow
corner are 267.5 ps early and 319.8 ps late in release 1.3, against 285.5 and
345.2 ps in release 1.2 (``slow_offsets.txt`` of each build). Release 1.3's
faster tree therefore takes 17.9 ps from every output budget and gives 25.3 ps
to every input budget: the output-port inputs went from +13.3 to +16.6 ps and
the lane inputs from +43.9 to +72.8 ps. That accounts for most of the 24.4 ps
that the output ports' outputs lost, and the rest was not traced. Until the
output ports get their margin back, release 1.3 is not released.

The proof on the first global route
-----------------------------------

The plan judges its proof on the routing stage's first global route, but the
floorplan check had read the router's report after the incremental route
that follows the stage's timing repair, because the router writes its one
report file again there. The first route's report of the build of commit
cc7cd88, written again from the clock stage's database (the router gives the
same 9 edges), places its 9 entries as follows: 5 in the lane band outside
every region, at the queue's macros' west edge (x = 145.4 to 147.1 um, y =
76.4 to 83.2 um) and over the lanes' macros, 3 in the queue's region and 1 in
decoder 0's, at x = 127.7 to 128.3 um and y = 90.1 to 90.6 um, just above
lane 3's upper macro. The proof therefore misses by one entry. Read the same
way, release 1.2's first route leaves 63 of its 223 entries in regions planned
above 60.6% (decoder 0 56, gather 1 4, decoder 1 2, lane 1 1). The check now
judges the first route's report and prints the other (commit d4f759c).

The beats converge at the top of the lane band. On the clock stage's
database, 93% of the beat nets' sinks (515 of 556 pins, the queue's select,
mostly at x = 133 to 143 um) and 72% of their drivers (366 of 509, the
lanes' selects) lie between y = 70 and 90 um, where the band meets the north
band. Every entry of the first route lies in that height, along the nets'
way over lane 3's and the queue's macros, where M6 is the only horizontal
layer.

Three further kinds of plan were traced from that reading, on the floorplan
and grid of the same build, at eight threads, by scripts not kept in the
project:

.. list-table::
   :header-rows: 1

   * - trial
     - entries at the first route
     - in regions above 60.6%
     - clock stage setup, ps
   * - adopted layout
     - 9
     - 1 (decoder 0)
     - -12.4
   * - the router alone, 150 or 400 rounds in place of 50
     - 9
     - 1
     - (unchanged)
   * - the router without timing
     - 26
     - not read
     - (unchanged)
   * - cells around each entry padded by 1 or 2 sites and legalised, six
       variants (19 to 1,472 cells, others free or locked, one to three rounds)
     - 10 to 33
     - 3 to 14
     - not read
   * - the queue's region given a box over the gap between the gathers' boxes,
       5.94 um deep (decoders' floor raised there)
     - 82
     - 59 (gather 0 53)
     - -46.4
   * - the same, 11.88 um deep
     - 35
     - 22
     - -36.8
   * - the queue column's top 9.18 um kept free of global placement
     - 28
     - 14 (gather 0)
     - -25.5
   * - the same, 5.4 um
     - 34
     - 10 (output stages also outside their regions)
     - -70.4

The router's rounds do not move it, and every placement change, even 19
cells moved by a site, gave more entries in the crowded regions. The adopted
layout's single entry is the best draw of every plan routed on this netlist,
not a margin that a plan holds.

Why release 1.3 is not released
-------------------------------

Release 1.3 is released only if it serves a parent better than release 1.2:
the channel cleared, the plan's proof closed and no port group worse from a
parent's view. Its proof stays open after seven kinds of plan, its first
route still leaves 8 entries in and beside the queue's channel, and its
output ports' outputs read +0.4 ps of setup from a parent's view against
release 1.2's +24.8 ps. Main's head therefore carries release 1.2's RTL, layout
scripts, tests, views and sign-off configuration again (commit a1fabae, the
same files as commit 1b19a16, whose layout is release 1.2's), and release 1.3
stays at commit 6ea110b, rebuilt from a clean checkout of that commit with
``make signoff``. Its figures against 1.2 stand in the table above.

CI
--

``.ci/run`` passed with an empty HOME on a clean clone of commit 2239235, in
22 minutes 42 seconds, while a layout trial ran beside it.
