Sakaraha-ECC integration notes
==============================

These notes hand ``sakaraha_ecc`` to chip integration. The controller carries
two copies, each serving eight flash channels. Ports, registers and their
behaviour are in "Sakaraha-ECC interface", resets and clocking in
"Sakaraha-ECC specification", section Clocks, resets and modes.

Release 1.0 is commit 9f9702d, the layout of the frozen RTL (commit
cdbafa7), signed off by the release runs ("Release 1.0" in runs/). Every view below is rebuilt by
make from a clean checkout. The final DEF and the views committed in
``views/`` were seen to rebuild byte for byte the same.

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
the same parasitics and constraints, group by group. Every group agrees
within 0.75 ps at all three corners ("Timing models against the flat block"
in runs/). Worst slacks from the models, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - lane inputs
     - 27.6
     - 62.7
     - 195.9
     - 21.7
   * - lane outputs
     - 15.5
     - 101.6
     - 137.8
     - 53.3
   * - output-port inputs
     - 16.0
     - 85.1
     - 183.2
     - 33.2
   * - output-port outputs
     - -9.5
     - 82.8
     - 138.0
     - 36.4
   * - APB inputs
     - 1133.4
     - 28.3
     - 1782.2
     - 6.7
   * - APB outputs
     - 1981.5
     - 123.6
     - 2192.2
     - 55.8
   * - scan inputs
     - 54.8
     - 43.1
     - 215.4
     - 10.5
   * - scan outputs
     - 71.8
     - 57.2
     - 185.3
     - 20.3
   * - resets (recovery)
     - 321.5
     - cut
     - 342.8
     - cut

These slacks count each budget from the clock edge at the port, moved by the
arrival at the register that the SDC counts from, with the 5% derates on
both. Seen so from a parent, the output ports miss setup at the slow corner
by 9.0 ps (``out_tdata[175]``). Sign-off, which counts the budgets from the
mean arrival at the port registers, passes them with +48.3 ps, and the SDC
as written gives +3.0 ps, helped by reconvergence credit inside the block
that a parent register cannot share. The parent should therefore clock the
receivers of ``out_*`` at least 10 ps later than the block's mean register
arrival below, or give the output ports 330 ps of output delay in place of
340 ps.

Clocks and resets
-----------------

- ``clk`` (678 ps) enters on the west edge and feeds the block's own tree.
  The port budgets count from the mean clock arrival at the port registers,
  which the whole sign-off run measures:

  .. list-table::
     :header-rows: 1

     * - clock
       - slow
       - typical
       - fast
     * - ``clk``
       - 304.3 ps
       - 229.4 ps
       - 189.5 ps
     * - ``apb_pclk``
       - 86.7 ps
       - 64.8 ps
       - 53.0 ps

  The port registers lie within 17.8 ps of the mean at the slow corner
  (19.5 ps at the fast one), against 33.9 ps allowed. The project's clock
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
  ports are on the north edge, port 0 over the west half and port 1 over the
  east half. APB, test pins, clocks and resets are on the west edge.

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
     - 42.5 mW (154.1 mW with the macros)
     - 100%
     -
     - ``make power-figures``; sign-off ``power``
   * - partial load: two lanes at channel rate, clean frames
     - 7.37 mW
     - 17.3%
     - 35%
     - ``make power-figures``
   * - idle: lanes quiet, no macro enabled (0 of 19)
     - 1.19 mW
     - 2.8%
     - 15%
     - ``make power-figures``

The static drop at full load is 0.89% on VDD and 0.86% on VSS (6.25 and
6.00 mV), against 2.4%, which is the limit of 3% at 1.25 times full load
scaled to full load. The map is ``runs/ir_map.png`` (``make ir-map``, from the
whole sign-off run's grid analysis), with the bumps fed as their pad
footprints on the M9 straps. Scaled to 1.25 times full load the block's own
drop is about 1.1%, which leaves about 1.9% of the supply (13 mV at 0.7 V)
for the package and the chip's grid above the bumps, since the drops add.
The release runs' figures are in "Release 1.0" in runs/.

Test
----

- Sixteen scan chains, ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 14 on
  ``clk`` with 1,138 to 1,142 flops each, and chain 15 on ``apb_pclk`` with
  100. The chains invert, because the kit's scan flop has only an inverted
  output. In shift both clocks run at 100 MHz with ``scan_en`` and
  ``test_mode`` high, and every scan port has 3 ns each way. The project's
  scan shift simulation (``make scan-sim``) shifts a pattern through every
  chain of the final netlist.
- Memory BIST is started and read over APB. It takes 2,565 core cycles and
  needs a quiet core. The whole sign-off run simulates the testbench on the
  final routed netlist, where the BIST passes on clean macros and reports the
  planted macro faults of runs ``test=bist_fault``.
