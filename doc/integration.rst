Sakaraha-ECC integration notes
==============================

These notes are for the chip integration of ``sakaraha_ecc``. The controller
carries two copies, each serving eight flash channels. Ports, registers and
their behaviour are in "Sakaraha-ECC interface".

Views
-----

``make views`` writes the hand-off views from the final database:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout, with the kit's cells and the SRAM macros
   * - LEF
     - the block's abstract, pins and obstructions up to M7, supply pins on M9
   * - Liberty
     - one timing model for each corner (slow, typical, fast), each written in a session of its own from constraints without input drivers
   * - netlist
     - the scan-inserted netlist, with fillers and taps left out
   * - SPEF
     - one file for each corner
   * - SDC
     - the functional and shift constraints

The SRAM views are typical only, so every figure that rests on them is an
estimate.

Clocks and resets
-----------------

- ``clk`` (678 ps) enters on the west edge and feeds the block's own tree.
  Its insertion delay at the port registers is about 0.30 ns at the slow
  corner (mean 0.3043 ns in the third whole sign-off run, "Third whole
  sign-off run: SIGNOFF PASS" in runs/), and the port budgets are counted
  from that mean arrival. The project's clock report gives the arrivals at the
  port registers and the macros by corner ("Clock insertion and skew at the
  port registers and macros" in runs/).
- ``apb_pclk`` (4 ns) is asynchronous to ``clk``. Every crossing is inside
  the block.
- ``rst_n`` and ``apb_presetn`` may be asserted at any time and are released
  inside the block by its own synchronizers. A reset of one domain alone is
  allowed in mid-traffic. What each does is in "Sakaraha-ECC specification",
  section Clocks, resets and modes.

Ports and budgets
-----------------

- Lane inputs have 300 ps of input delay and the output ports 340 ps of
  output delay, against the mean clock arrival. APB has 1.6 ns each way on
  ``apb_pclk``. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
  5 fF.
- Lane pins are on the south edge, under each lane's logic strip. The output
  ports are on the north edge, port 0 over the west half and port 1 over the
  east half. APB, test pins, clocks and resets are on the west edge.
- In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
  high, and every scan port has 3 ns each way.

Power and routing
-----------------

- The block uses M1 to M7 for signals and M8 and M9 for power. A third of the
  M7 tracks is kept free in 24 vertical stripes for the controller's
  host-data bus, which may cross the block anywhere inside those stripes.
  No power via stack stands in a stripe.
- VDD and VSS are taken on M9 from bumps at 50 um pitch per rail, each fed as
  its pad footprint. The static drop limit of 3% at 1.25 times full-load
  power is met by the block alone within 2.4% at full load. The integration
  must share the rest of the budget between the package and the chip grid,
  because the drops add.
- The block draws its standard-cell power mostly from the lanes and decoders
  in use. Idle and partial-load figures are in the README with the run that
  made them.

Test
----

- Sixteen scan chains, ``scan_in[n]`` to ``scan_out[n]``: fifteen on ``clk``
  of about 1,140 flops and one on ``apb_pclk`` of about 100. The chains
  invert, because the kit's scan flop has only an inverted output.
- Memory BIST is started and read over APB. It takes 2,565 core cycles and
  needs a quiet core.
