ECO stage and first sign-off timing
===================================

The flow now goes on past routing: an ECO stage repairs timing on parasitics
extracted from the routed metal with the kit's rules, the final stage writes
the database, the netlist and the flow's checks, and ``make gds`` streams the
final DEF with the kit's cell layouts (the SRAM stand-ins have none and stay
empty cells). These runs also gave the first sign-off timing runs
(``signoff run ... --only slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners``).

ECO stage
---------

The routing stage repairs on global-route estimates, which read the lanes'
root gate paths about 15 ps worse than the extracted layout. The ECO stage
extracts, repairs setup, hold, slew and load on that extraction, locks every
cell it did not change around legalization, destroys the wires of nets whose
pins were added, resized or moved, and routes again.

.. list-table::
   :header-rows: 1

   * - layout
     - routing (estimates)
     - before ECO (extracted)
     - after ECO (extracted)
     - router violations
   * - first ECO run
     - -22.3 / -86.9
     - -8.2 / -10.5
     - -8.2 / -10.5, hold 8.9
     - 0
   * - port buffers
     - -6.2 / -83.2
     - -4.8 / -4.8
     - 3.6 / 0.0, hold 10.5
     - 0
   * - macro clock buffers
     - -8.2 / -17.9
     - -8.2 / -11.0
     - 2.9 / 0.0, hold 11.2
     - 0

Figures are WNS / TNS in ps at the slow corner and hold at the fast corner. The
first ECO run added 249 hold buffers and resized 27 cells; its setup repair
found nothing left to gain on the lanes' wake paths, which are set by the
300 ps input budget.

First sign-off timing (first ECO run)
-------------------------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 170 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.00525 ns (at least 0), lane_tvalid[0] to g_lane[0].u_lane.u_root_gate.u_icg/ENA
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 130.04 ps (at most 60), u_queue.u_mem0.fail_flag$_DFFE_PP_/CLK; 11 of 15268 pins over
   PASS  constrained, exceptions, sdc, parasitics, corners

Hold passed at every corner (6.8 ps at the least). Three causes followed:

- The flow put no buffer on its ports. Placement now runs ``buffer_ports``
  after the timing-driven global placement.
- The SRAM clock pins (25 fF each, at the far side of the halo) were hung on
  the nearest leaf net of the register tree. That leaf's edge then slowed past
  the typical-corner limit of 60 ps at the leaf's other sinks: on one lane
  leaf a BUFx4 drove 58 fF, and clock gates beside the queue saw 185 ps at the
  slow corner. Each macro now gets a BUFx8 of its own, placed at its clock
  pin and fed from the net that feeds the nearest leaf buffer, so that it is
  clocked like a leaf.
- The lanes' root-gate enable comes straight from ``lane_tvalid`` through the
  wake logic. That path belongs to the RTL and is being moved behind a
  register.

Second sign-off timing (macro clock buffers)
--------------------------------------------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_presetn, lane_tvalid[0]
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.001489 ns (at least 0), lane_tvalid[6] to g_lane[6].u_lane.u_root_gate.u_icg/ENA
   PASS  clocks       16 of 16 items passed
   PASS  constrained, exceptions, sdc, parasitics, corners
   figures: period_ns=0.678 setup_slack_ns=-0.001489 hold_slack_ns=0.010209

The SRAM clock buffers cleared the clock slew items. The two ports had buffers after placement, and later setup repair took them
out again (``lane_tvalid[0]`` then met an inverter and a NOR gate). Placement
now sets each data port's net dont-touch once its buffer is in, so the buffer
can be resized but not removed. The ECO stage read this layout's worst path
4.4 ps better than sign-off did, so the ECO now aims at 8 ps of setup slack.
Neither change has been through sign-off timing yet. On the layout that has
both, the flow's final stage reads 8.2 ps of setup slack at the slow corner and
11.1 ps of hold at the fast one, with no router violation.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - first ECO run
     - SRAM clock buffers
   * - setup/func/SS
     - -5.25 ps
     - -1.49 ps
   * - hold, least of all corners
     - 6.8 ps
     - 10.2 ps
   * - port_buffers
     - 170 ports
     - 2 ports
   * - clock pin slew at TT
     - 130 ps on 11 pins
     - pass
   * - run time (-j 4, machine shared)
     - 35 min
     - 34 min

Not run
-------

The sign-off timing runs did not judge the GDS; drc, lvs, power and ir were
not run on any of these layouts.
