Sakaraha-ECC integration notes
==============================

These notes hand ``sakaraha_ecc`` to chip integration. The controller carries
two copies, each serving eight flash channels. Ports, registers and their
behaviour are in "Sakaraha-ECC interface", resets and clocking in
"Sakaraha-ECC specification", section Clocks, resets and modes.

Release 1.4 is release 1.2's routed database (commit 1127e0a) with a
functional ECO: two RTL faults mended in 15 cells, the supply grid's M8
and M9 straps built again for the 50 um bump array, and 4,330 SLVT logic
cells with setup slack to spare swapped in place for RVT ("Sakaraha-ECC
specification", section Functional ECO). It is the released version, commit
8e24bcc ("Release 1.4" in runs/). Release 1.2 is release 1.1's layout
(commit f96185c, the frozen RTL of commit cdbafa7 with every unit held to a
region by the data flow) with a supply ECO on the routed database ("Static
drop by ECO" in runs/). Releases 1.2, 1.1 and 1.0 (commit 9f9702d) are each
rebuilt from their own commit with ``make signoff``. Every view below is
rebuilt by make from a clean checkout, and the views committed in ``views/``
must match the whole run's rebuilt views ("Release 1.4" in runs/).

Changes from 1.2
----------------

- ``STATUS`` bit 2 (BIST busy) stays set until bits 3 and 4 and
  ``BIST_RESULT`` hold the result, and clears up to two ``apb_pclk`` cycles
  later than in release 1.2. Software that waits for bit 2 to clear and then
  reads the result no longer sees a finished run as neither busy nor done.
- A lane whose enable is cleared within a frame takes the rest of that frame
  at one beat in two cycles at most, and takes no beat after the
  ``lane_tlast`` that ends it. Release 1.2 took the whole next frame when a
  short frame, or a long frame's discard, ended with the next beat offered at
  once, and a channel sending malformed frames without a gap was never
  disabled.
- The supply pins in the abstract are the new M9 straps, 2 um wide, each
  supply every 6 um, in place of 1.6 um every 10 um. The bumps above them are
  assumed to alternate on a 50 um array (below).
- The timing models are new, since the ECO added cells on the lanes' ready
  paths, the grid's M8 straps are denser over the M7 wires, and logic cells
  with setup slack to spare are RVT in place of SLVT.

Release 1.3, not released
-------------------------

Release 1.3 (commit 6ea110b) moved each lane's outer syndrome vector to the
queue in three beats of 64 bits, to relieve the congestion around the queue.
It passed a whole sign-off, but it is not released, and release 1.4 builds
on release 1.2's design ("Release 1.3" in runs/). A parent that had read
release 1.3's notes should know what it would have changed:

- When all eight lanes end an errored frame in the same cycle, the k-th lane
  taken would hold ``lane_tready`` low for 9 + 3k cycles after its last beat
  (30 for the last), against 7 + k (14) in release 1.2, and the latency
  would be 37 cycles against 34.
- From a parent's view the output ports' outputs would keep +0.4 ps of
  setup at the slow corner (``out_tdata[253]``), against +24.8 ps in
  release 1.2.

Changes from 1.1 to 1.2
-----------------------

- The M5 straps over the 19 macros stand at 1.08 um in place of 2.16 um,
  and 170 clock cells moved a few microns inward from row ends that lay
  beyond the straps' reach. 688 signal nets that the new straps crossed were
  routed again; the placement, the clock tree and every other wire are
  release 1.1's.
- The static drop at full load fell from 0.79% to 0.73% on VDD and from
  0.90% to 0.78% on VSS, below release 1.0's on both rails, so the parent
  keeps a larger share of the drop budget (below).
- The abstract is unchanged: the new straps are M5 inside the block, under
  its whole-die obstructions. The three timing models are new, since the
  ECO moved clock cells and rerouted nets. Read against release 1.1's models
  by ``scripts/model_changes.py`` (each arc at the least slew and load that
  both tables reach), the input setup and hold arcs moved by a median of
  about 3 ps at every corner (95% within 11 ps); the largest change is
  ``lane_tdata[231]``, whose hold requirement grew by 30.8 ps at the slow
  corner and 15.9 ps at the fast one, and whose setup requirement fell by
  about as much (``git show f96185c:views/sakaraha_ecc_slow.lib`` gives the
  older model). Clock to output moved by a median of 7.0 ps at the slow corner and
  6.4 ps at the fast one (95% within 20.5 and 11.7 ps), and the clock's
  insertion (``max_clock_tree_path``) by up to 18 ps at the slow corner.
  Every port group still meets its budget from a parent's view
  (``make check-model``).

Changes from 1.0 to 1.1
-----------------------

- The standard cells are placed by units ("Sakaraha-ECC specification",
  Floorplan): the output stages along the north edge under their pins, the
  decoders in the north band, each lane in a column beside its macros, each
  gather between its lanes and its output stage, the queue by its macros.
  Macros, the outline, the grid and the M7 stripes are unchanged.
- ``clk`` enters the south edge at x = 138.3 um, in the middle gap's west
  channel, in place of the west edge. Each output port's pins stand over a
  104 um strip (port 0 x = 32.2 to 136.1 um, port 1 x = 181.4 to 285.4 um) in
  place of the whole half of the north edge.
- Every port group meets its budget from a parent's view at the slow and
  fast corners. The 10 ps of margin that release 1.0 asked of the parent on
  ``out_*`` is no longer needed.
- The abstract and the three timing models are new (``views/``).
- The static drop at full load is lower on VDD and higher on VSS than release
  1.0's (below).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
     - contents
   * - GDS
     - ``make gds``
     - ``build/flow/final/sakaraha_ecc.gds``
     - the routed block merged with the kit's cells; the SRAM stand-ins stay empty cells, to be replaced by the chip's memories
   * - scan-inserted netlist
     - ``make netlist``
     - ``build/flow/views/sakaraha_ecc.v``
     - the final netlist with scan, clock tree and repair buffers, fillers and taps left out
   * - SPEF
     - ``make spef``
     - ``build/flow/views/sakaraha_ecc_{slow,typ,fast}.spef``
     - one extraction for each corner
   * - Liberty
     - ``make liberty``
     - ``views/sakaraha_ecc_{slow,typ,fast}.lib``
     - one timing model for each corner, each written in a session of its own
   * - LEF
     - ``make lef``
     - ``views/sakaraha_ecc.lef``
     - the abstract: pins, supply pins on M9, obstructions on M1 to M9 with the reserved M7 stripes left open
   * - SDC
     - ``make sdc``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``; ``build/flow/views/sakaraha_ecc.sdc``
     - the two modes as sign-off reads them; the functional constraints as written from the final database

The abstract and the three timing models are committed in ``views/`` as
generated files (``make update-views`` copies them there), and every whole
sign-off run compares them with the ones it rebuilds. The SRAM views are
typical only, so every figure that rests on them is an estimate, at the slow
and fast corners too.

Timing models
-------------

The models are written from the final database, its extracted parasitics and
the functional constraints, with ``scan_en`` free and ``test_mode`` at 0. The
scan ports are therefore timed at the core clock, and no model represents
scan shift. A model holds no input driver, output load or clock uncertainty,
and its clock-to-output arcs carry no derate, so the parent applies its own
drivers, loads, uncertainty and 5% derate to the instance. The setup and hold
arcs already hold the block's derates. The models do not hold the one-period
bound on ``rst_n`` and ``apb_presetn``, whose arcs are recovery checks
against the clock, so the parent bounds the resets' assertion skew itself.

``make check-model`` times each model in a parent against the flat block on
the same parasitics and constraints, group by group, and fails any group
under 0 ps at the slow or fast corner. Every group agrees within 0.53 ps at
all three corners, and every group meets its budget ("Release 1.2" in runs/).
Worst slacks from the models, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - lane inputs
     - 43.9
     - 53.8
     - 200.2
     - 20.2
   * - lane outputs
     - 34.1
     - 50.9
     - 141.7
     - 28.4
   * - output-port inputs
     - 13.3
     - 69.1
     - 184.7
     - 22.6
   * - output-port outputs
     - 24.8
     - 52.9
     - 150.4
     - 20.7
   * - APB inputs
     - 1109.7
     - 38.4
     - 1757.2
     - 11.3
   * - APB outputs
     - 2063.9
     - 123.1
     - 2229.5
     - 54.6
   * - scan inputs
     - 44.7
     - 68.2
     - 208.8
     - 21.3
   * - scan outputs
     - 60.5
     - 55.8
     - 187.9
     - 19.9
   * - resets (recovery)
     - 308.3
     - cut
     - 339.0
     - cut

These slacks count each budget from the clock edge at the port, moved by the
arrival at the register that the SDC counts from, with the 5% derates on
both, and so without the reconvergence credit that the block's own tree
gives its port paths, which a parent's registers do not share. The layout's
repairs held every port budget 35 ps tighter for that reason, so the parent
needs no margin of its own on any port. Release 1.0's output ports missed by
9.5 ps seen so.

Clocks and resets
-----------------

- ``clk`` (678 ps) enters on the south edge at x = 138.3 um and feeds the
  block's own tree.
  The port budgets count from the mean clock arrival at the port registers,
  which the whole sign-off run measures:

  .. list-table::
     :header-rows: 1

     * - clock
       - slow
       - typical
       - fast
     * - ``clk``
       - 313.4 ps
       - 241.8 ps
       - 203.4 ps
     * - ``apb_pclk``
       - 88.0 ps
       - 65.8 ps
       - 53.8 ps

  The port registers lie within 19.9 ps of the mean at the slow corner
  (16.8 ps at the fast one), against 33.9 ps allowed. The project's clock
  report gives the arrivals at the input and output registers and at the
  macros ("Clock insertion and skew at the port registers and macros" in
  runs/).
- ``apb_pclk`` (4 ns) is asynchronous to ``clk``. Every crossing is inside
  the block.
- ``rst_n`` and ``apb_presetn`` may be asserted at any time and are released
  inside the block by its own synchronizers. A reset of one domain alone is
  allowed in mid-traffic.

Ports and budgets
-----------------

- Lane inputs have 300 ps of input delay and the output ports 340 ps of
  output delay, against the mean clock arrival above. APB has 1.6 ns each
  way on ``apb_pclk``. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs
  load 5 fF.
- Lane pins are on the south edge, under each lane's logic strip. The output
  ports are on the north edge, port 0 from x = 32.2 to 136.1 um and port 1
  from x = 181.4 to 285.4 um. ``clk`` is on the south edge at x = 138.3 um.
  APB, test pins, ``apb_pclk`` and the resets are on the west edge.

Routing
-------

The block uses M1 to M7 for signals and M8 and M9 for power. A third of the
M7 tracks (1,584 of 4,700) is kept free for the controller's host-data bus,
which may cross the block on M7 anywhere inside the stripes. There are 24
vertical stripes of 66 tracks (4.224 um), one every 195 tracks (12.48 um),
the first from x = 8.240 to 12.464 um, and each runs the full height of the
block. The block has no wire, power shape or via on M7 inside a stripe, and
the abstract leaves them open.

Power and IR drop
-----------------

Power is judged at the typical corner on the workload run of the testbench
(``test=workload``), whose three phases give the three measurements. The
macros have typical views only, and the activity comes from a simulation
without cell delays, so all of these are estimates.

.. list-table::
   :header-rows: 1

   * - measurement
     - standard cells
     - share of full load
     - limit
     - source
   * - full load: every lane at channel rate, six bad rows in every frame
     - 42.4 mW (153.8 mW with the macros)
     - 100%
     -
     - ``make power-figures``; sign-off ``power``
   * - partial load: two lanes at channel rate, clean frames
     - 7.43 mW
     - 17.6%
     - 35%
     - ``make power-figures``
   * - idle: lanes quiet, no macro enabled (0 of 19)
     - 1.20 mW
     - 2.8%
     - 15%
     - ``make power-figures``

The static drop at full load is 2.08% on VDD and 1.90% on VSS (14.6 and
13.3 mV), against 2.4%, which is the limit of 3% at 1.25 times full load
scaled to full load. The worst pins are the supply pins of the lower buffer
macros of lanes 7 (VDD) and 0 (VSS), in the die's south corners, whose
current crosses up to 65 um of M8 to the nearest bump of its rail. The
bumps are assumed to alternate VDD and VSS on one array at 50 um pitch,
6 by 3 and centred on the die (9 of each, the first VDD bump at x = 25.4 um,
y = 25.2 um), each fed as its 16 um pad footprint on the M9 straps under it.
A parent with another bump array must feed the block's M9 straps at least as
well. The map is ``runs/ir_map.png`` (``make ir-map``, from the whole sign-off
run's grid analysis). Each macro's current counts its Liberty power at the
workload's activity plus the specification's every-cycle figure (about
6.6 mW for a lane buffer), so the drop is an estimate on the high side.
Scaled to 1.25 times full load the block's own drop is about 2.6%, which
leaves about 0.4% of the supply (2.7 mV at 0.7 V) for the package and the
chip's grid above the bumps, since the drops add. Release 1.2's figures
(0.73% and 0.78%) fed the grid at 36 bumps of each rail, four times as many,
and its share of about 2.0% for the package does not hold at the array. The
figures are in "Release 1.4" in runs/.

Test
----

- Sixteen scan chains, ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 14 on
  ``clk`` with 1,138 to 1,141 flops each, and chain 15 on ``apb_pclk`` with
  100. The chains invert, because the kit's scan flop has only an inverted
  output. In shift both clocks run at 100 MHz with ``scan_en`` and
  ``test_mode`` high, and every scan port has 3 ns each way. The project's
  scan shift simulation (``make scan-sim``) shifts a pattern through every
  chain of the final netlist.
- Memory BIST is started and read over APB. It takes 2,565 core cycles and
  needs a quiet core. The whole sign-off run simulates the testbench on the
  final routed netlist, where the BIST passes on clean macros and reports the
  planted macro faults of runs ``test=bist_fault``.
