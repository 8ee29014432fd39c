Four-state reset check without the core reset
=============================================

``make reset-xcheck`` runs the four-state reset testbench
(``tests/reset_xcheck_tb.sv``) on the RTL with our models of the clock gate and
the macros. It passes only when the simulator exits cleanly and the testbench
prints ``RESET XCHECK PASS``. The testbench holds both resets for 20 APB cycles
from an unknown start and then requires that no control output is unknown (see
"Sakaraha-ECC verification", section "Four-state reset check").

The bad input is the testbench's own ``+skip_core_reset``, which leaves
``rst_n`` high throughout:

.. code-block:: text

   make reset-xcheck RESET_XCHECK_ARGS=+skip_core_reset

.. list-table::
   :header-rows: 1

   * - run
     - last lines
     - make exit status
   * - plain
     - ``RESET XCHECK PASS``
     - 0
   * - ``+skip_core_reset``
     - ``ERROR STATUS reads 0000000X after reset``, ``RESET XCHECK FAIL: 661 errors``
     - 2 (the simulator exits with 1 on the testbench's ``$error``)

The first failing lines name the outputs that stay unknown:

.. code-block:: text

   ERROR core at 80.004 ns: lane_tready xxxxxxxx out_tvalid xx out_tlast xx out_tuser xxxx out_tid xxxxxx

Not covered
-----------

The check runs on the RTL only, not on the netlist. An APB reset left out was
not tried as a bad input.
