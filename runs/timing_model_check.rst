Timing models against the flat block
====================================

The hand-off timing models (``views/sakaraha_ecc_{slow,typ,fast}.lib``) are
written by ``make views``, one corner a session, from the final database with
its extracted parasitics. ``make check-model`` shows that each one times the
block's ports as the flat block does. For each corner it runs two sessions:

- the flat block: the final database, the SPEF that ``make views`` extracted
  for that corner, and the constraints;
- the model: the Liberty model and the abstract LEF, instantiated in a parent
  module with the block's ports, under the same constraints.

It then takes the worst setup and hold slack of each port group on both sides
and fails when a group is missing or unconstrained on one side, when a slack
cannot be read, or when the two differ by more than 5 ps. Every port but the
two clocks is in exactly one group.

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - ``lane_in``, ``lane_out``
     - ``lane_tvalid``, ``lane_tdata``, ``lane_tlast``; ``lane_tready``
   * - ``port_in``, ``port_out``
     - ``out_tready``; ``out_tvalid``, ``out_tdata``, ``out_tlast``,
       ``out_tuser``, ``out_tid``
   * - ``apb_in``, ``apb_out``
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``; ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - ``scan_in``, ``scan_out``
     - ``scan_in``, ``scan_en``, ``test_mode``; ``scan_out``
   * - ``reset``
     - ``rst_n``, ``apb_presetn`` (recovery only)

Constraints on both sides
-------------------------

Both sessions read the constraints that the models are written under: the
functional SDC with ``scan_en`` free (so the scan ports are timed at the core
clock) and ``test_mode`` held at 0. The input drivers, output loads, clock
uncertainty and 5% derates are applied on both sides as the SDC gives them.
Nothing is counted twice, because the model holds none of them: its delay arcs
(clock to output) carry no derate and take the parent's, and its setup and
hold arcs already hold the block's own derates, which a cell delay derate does
not touch. A model written from the SDC with the input drivers came out byte
for byte the same as the released one (below), so the drivers never enter it.

Two changes are made on both sides alike:

- The SDC counts each port budget from the clock arrival at one register near
  the mean, which the model has no pin for. Each budget is taken instead from
  the clock edge at the port, moved by that register's arrival in the flat
  session (late for input ``-max`` and output ``-min``, early for the others).
  At the slow corner the register is ``g_lane[0].u_lane.row_low[47]``, at
  279.2 ps early and 332.9 ps late on ``clk``.
- The one-period bound on ``rst_n`` and ``apb_presetn`` ignores the clock's
  latency, and a model cannot hold such a bound: its reset arcs are recovery
  checks against the clock. The bound is lifted, so that both sides show the
  recovery check. Removal is cut by the SDC on both sides.

Tolerance
---------

The model's own error comes from interpolating its tables in input slew and
output load, and from the lumped pin capacitance that a driver sees in place
of the port's net. On this block it stays under 1 ps at every corner. The
faults that matter are larger: a clock driver counted into every arc is
reported at about 25 ps on ASAP7 in the sign-off tool's notes on closing, and
the sign-off record allows a slack to move by 2% of the period (13.6 ps)
between runs. We take 5 ps, five times the model error seen and a fifth of
the driver fault.

Result
------

``make check-model`` on the final database in the build folder, with the
views of ``make views`` that are committed in ``views/``, gave ``MODEL CHECK
PASS``. Slacks are in ps. The typical corner, left out below, agrees as well.
Its largest difference, 0.75 ps on ``lane_out`` setup, is the largest of all.

.. code-block:: text

   corner group     check      flat     model model-flat  flat worst         model worst
   slow   lane_in   setup     27.71     27.64     -0.07  lane_tvalid[2]     lane_tvalid[2]
   slow   lane_in   hold      62.69     62.69     -0.00  lane_tvalid[2]     lane_tvalid[2]
   slow   lane_out  setup     16.06     15.46     -0.60  lane_tready[6]     lane_tready[6]
   slow   lane_out  hold     101.89    101.58     -0.32  lane_tready[7]     lane_tready[7]
   slow   port_in   setup     16.16     16.00     -0.16  out_tready[1]      out_tready[1]
   slow   port_in   hold      85.16     85.14     -0.01  out_tready[0]      out_tready[0]
   slow   port_out  setup     -8.96     -9.50     -0.53  out_tdata[175]     out_tdata[175]
   slow   port_out  hold      82.77     82.77     -0.00  out_tdata[146]     out_tdata[146]
   slow   apb_in    setup   1133.37   1133.35     -0.02  apb_paddr[5]       apb_paddr[5]
   slow   apb_in    hold      28.32     28.27     -0.05  apb_pwdata[3]      apb_pwdata[3]
   slow   apb_out   setup   1981.94   1981.49     -0.45  apb_pslverr        apb_pslverr
   slow   apb_out   hold     123.52    123.60      0.08  apb_prdata[18]     apb_prdata[18]
   slow   scan_in   setup     54.85     54.81     -0.03  scan_in[8]         scan_in[8]
   slow   scan_in   hold      43.11     43.06     -0.06  scan_in[15]        scan_in[15]
   slow   scan_out  setup     72.20     71.84     -0.36  scan_out[0]        scan_out[0]
   slow   scan_out  hold      57.40     57.22     -0.18  scan_out[7]        scan_out[7]
   slow   reset     setup    321.48    321.49      0.01  rst_n              rst_n
   slow   reset     hold       none      none         -
   fast   lane_in   setup    195.82    195.94      0.12  lane_tvalid[2]     lane_tvalid[2]
   fast   lane_in   hold      21.92     21.69     -0.23  lane_tvalid[0]     lane_tvalid[0]
   fast   lane_out  setup    138.26    137.79     -0.47  lane_tready[5]     lane_tready[5]
   fast   lane_out  hold      53.19     53.34      0.15  lane_tready[2]     lane_tready[2]
   fast   port_in   setup    183.11    183.24      0.13  out_tready[0]      out_tready[0]
   fast   port_in   hold      33.44     33.21     -0.23  out_tready[0]      out_tready[0]
   fast   port_out  setup    138.50    138.03     -0.47  out_tvalid[0]      out_tvalid[0]
   fast   port_out  hold      36.25     36.37      0.12  out_tdata[4]       out_tdata[4]
   fast   apb_in    setup   1782.07   1782.17      0.09  apb_paddr[5]       apb_paddr[5]
   fast   apb_in    hold       6.87      6.69     -0.18  apb_pwdata[3]      apb_pwdata[3]
   fast   apb_out   setup   2192.71   2192.22     -0.49  apb_pslverr        apb_pslverr
   fast   apb_out   hold      55.56     55.75      0.18  apb_prdata[18]     apb_prdata[18]
   fast   scan_in   setup    215.27    215.40      0.13  scan_in[10]        scan_in[10]
   fast   scan_in   hold      10.65     10.47     -0.18  scan_in[15]        scan_in[15]
   fast   scan_out  setup    185.81    185.32     -0.49  scan_out[0]        scan_out[0]
   fast   scan_out  hold      20.31     20.34      0.04  scan_out[11]       scan_out[11]
   fast   reset     setup    342.69    342.80      0.11  rst_n              rst_n
   fast   reset     hold       none      none         -
   MODEL CHECK PASS

Output ports seen from a parent
-------------------------------

The output groups at the slow corner are worse here than under the SDC as
written, because the register that the SDC counts from shares part of the
clock tree with the launching registers, and that common part earns
reconvergence credit. A parent's receiving register shares none of the
block's tree, so the model's figure is the one the parent will see.

.. list-table::
   :header-rows: 1

   * - slow corner, setup
     - SDC as written, SPEF read first
     - from the clock edge at the port
   * - ``port_out`` (``out_tdata[175]``)
     - +3.01 ps (12.0 ps of credit)
     - -8.96 ps
   * - ``lane_out``
     - +33.21 ps
     - +16.06 ps
   * - ``scan_out``
     - +93.56 ps
     - +72.20 ps

The register chosen as the reference, and with it the credit, also depends on
whether the SDC is read before or after the parasitics: read before them, as
in the flow's final stage, it is ``g_port[1].u_gather.landing[0][14]``, with
26.1 ps of credit and +17.88 ps on ``out_tdata[175]``. These are flat sessions
of our own on the layout's extraction, not the sign-off run, whose parasitics
are extracted afresh.

Bad models
----------

Each bad model was written by a scratch copy of the views script into a
scratch folder, then checked with ``make check-model MODEL_LIBS=DIR
MODEL_CHECK=DIR``, with the released abstract beside it.

- Written from the SDC with ``set_driving_cell`` on every input (drivers
  counted in): the three models are byte for byte the released ones, so the
  check passes on them. This fault does not arise with the layout tool's
  present version.
- Written without the extracted parasitics, on estimated wires: ``MODEL CHECK
  FAIL``, every constrained group at every corner (51 FAIL lines), for example

  .. code-block:: text

     FAIL: slow lane_in setup: model -48.12 ps, flat 27.71 ps, -75.83 ps beyond 5.0 ps
     FAIL: slow port_out setup: model 167.80 ps, flat -8.96 ps, +176.77 ps beyond 5.0 ps
     FAIL: slow reset setup: model 233.89 ps, flat 321.48 ps, -87.58 ps beyond 5.0 ps
     MODEL CHECK FAIL

- Written without the 5% derates: ``MODEL CHECK FAIL`` with 24 FAIL lines, all
  on input groups, because only the setup and hold arcs hold the derate:

  .. code-block:: text

     FAIL: slow lane_in setup: model 53.25 ps, flat 27.71 ps, +25.54 ps beyond 5.0 ps
     FAIL: slow port_in hold: model 107.11 ps, flat 85.16 ps, +21.95 ps beyond 5.0 ps
     FAIL: fast lane_in hold: model 30.77 ps, flat 21.92 ps, +8.85 ps beyond 5.0 ps
     MODEL CHECK FAIL

  Three input hold groups moved by less than the tolerance and passed
  (``apb_in`` at the fast and typical corners, 3.5 and 4.6 ps, and
  ``scan_in`` at the fast corner, 4.0 ps).
- The fast model written in a session with both the slow and the fast corner
  loaded: the check passes, and it misses this fault. The model's minimum
  period on ``clk`` and ``apb_pclk`` took the slow corner's values (666.8 and
  954.5 ps, against 465.0 and 473.3 ps), and one hold table of
  ``out_tready[0]`` moved by up to 3.6 ps without changing the group's worst
  hold slack. The check compares port slacks only.

Not compared
------------

- The shift mode. No model represents it: the models are written with
  ``scan_en`` free, so the scan ports are timed at the core clock, which is
  stricter for setup than shift at 100 MHz. Scan ports are in every model.
- The one-period bound on the reset inputs, which no model holds (above). A
  parent must bound the reset's assertion skew itself.
- The clock pins' own checks in the model (minimum period and pulse width),
  the pins' capacitance and transition limits, and the clock insertion that
  the model reports.
- The abstract's geometry. The LEF serves only to link the parent, which shows
  that its pin names match the model's.
- Figures that rest on the SRAM macros' typical-only views are estimates at
  the slow and fast corners.

The typical model is compared as well, although the project signs off no
typical timing.

Views rebuilt
-------------

- After the typical corner was added to the flow's setup, a second build of
  the three models, the LEF, the SDC and the netlist from the same database,
  in a scratch folder, gave slow and fast models, LEF, SDC and netlist byte
  for byte equal to those of the earlier build, and a typical model equal to
  that of ``make views``. Its released copies equal the files in ``views/``.
- ``signoff run signoff/sakaraha_ecc.toml --only rebuilt``: ``PASS rebuilt 4
  of 4 items passed``. With one minimum period of the committed fast model
  changed from 473.25143 to 483.25143 and a comment line added to the
  committed LEF, it failed as it should, and passed again once
  ``make update-views`` had restored them:

  .. code-block:: text

     FAIL  rebuilt      2 of 4 items passed, 2 s
             fail views/sakaraha_ecc.lef: differs from build/flow/views/released/sakaraha_ecc.lef
             fail views/sakaraha_ecc_fast.lib: 1 entries differ from build/flow/views/released/sakaraha_ecc_fast.lib: sakaraha_ecc/apb_pclk/timing/rise_constraint/values (483.25143 against 473.25143)

The abstract's M7 stripes
-------------------------

The abstract was first written with every occupied layer covered whole, M7
included, so a parent's router would have kept the host-data bus out of the
stripes reserved for it. The views script now cuts the M7 obstruction into
the 25 spans between the block's 24 M7 blockages, which the floorplan check
shows to hold no wire, power shape or via of the block:

.. code-block:: text

   views: M7 obstruction cut around 24 reserved stripes into 25 spans
       LAYER M7 ;
        RECT  0.0000 0.0000 8.2400 150.3900 ;
        RECT  12.4640 0.0000 20.7200 150.3900 ;
        ...
        RECT  299.5040 0.0000 300.7800 150.3900 ;

The slow model written in the same session stayed byte for byte the same,
``make check-model`` passed again with the new abstract, and ``signoff run
--only rebuilt`` passed 4 of 4 with the new ``views/sakaraha_ecc.lef``. The
script stops with an error when the block has no M7 blockage or the abstract
has no single whole-die M7 obstruction to cut.
