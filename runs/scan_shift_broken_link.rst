Scan shift simulation and a broken chain link
=============================================

``make scan-sim`` writes the netlist of the final routed database, traces each
chain from ``scan_in[n]`` through the ``SI`` pins (and any buffers and
inverters between them) to ``scan_out[n]``, and then shifts a different
pseudo-random pattern into all 16 chains at once in shift mode (``test_mode``
and ``scan_en`` high, ``clk`` and ``apb_pclk`` at 100 MHz). Every chain must
give back its pattern after exactly its traced length, inverted once for each
``SDFHx1`` (QN only) and inverter on the way, for the 64 or more bits that leave
it. The simulator runs the kit's cell models with our models of the clock gate
and the macros, in four states from an unknown start.

Result on the final database
----------------------------

The trace found the 16 chains and all 15,264 scan flops on them (1,010 to
1,014 flops on ``clk``, 100 on ``apb_pclk``). The shift fails on every chain:

.. code-block:: text

   chain 0 length 1010 inverted 0: 68 of 68 bits wrong, first at shift 1010 (read x)
   ...
   chain 15 length 100 inverted 0: 978 of 978 bits wrong, first at shift 100 (read x)
   SCAN SHIFT FAIL: see build/scan/final/scan_shift.log

The cause is in the netlist, not the testbench. Of the 2,404 clock gates, 2,389
are the fine gates that synthesis inferred, and their ``SE`` pin is tied low by
a ``TIELOx1`` cell. Only the root gates have ``SE`` on ``scan_en``. In shift
mode a fine gate therefore passes the clock only where its functional enable
happens to be high, which breaks the specification's rule that clock gates
pass the clock when ``scan_en`` is high. From an unknown start the enables are
unknown, so the flops behind them never load and the chains read ``x``.

The failure is not an artefact of the unknown start. The same netlist run once
in two states from a random start (seed 7) failed on all 16 chains as well,
with about half the bits wrong on each, because every gate whose enable came
up low held its flops:

.. code-block:: text

   chain 0 length 1010 inverted 0: 38 of 68 bits wrong, first at shift 1012 (read 0)
   chain 15 length 100 inverted 0: 508 of 978 bits wrong, first at shift 102 (read 1)

To see that the check passes once this is mended, we ran it on a copy of the
same netlist with the ``SE`` pin of those 2,389 gates joined to ``scan_en``.
All 16 chains then passed (``SCAN SHIFT PASS``). The design itself is not
changed here. The gates must get ``scan_en`` in synthesis or at scan
insertion, and the check stays failed until then.

Bad inputs
----------

Two faults were put into a copy of the routed stage's netlist with the gates
mended as above, which passes.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - result
   * - gates mended
     - none
     - pass, all 16 chains
   * - broken link
     - ``SI`` of ``g_lane[7].u_lane.row_low[46]``, the 500th flop of chain 3, moved to a ``TIELOx1`` output
     - fails in the trace: ``chain 3 after 499 flops (net _006062_) reaches nothing``
   * - shift off in one flop
     - ``SE`` of the same flop moved to a ``TIELOx1`` output, chain intact
     - fails in the simulation: ``chain 3 length 1010 inverted 0: 44 of 69 bits wrong``

.. code-block:: text

   make CHECK_STAGE=route GATE_NETLIST=build/fault/scan/broken_link.v scan-sim

The second fault cannot be seen by tracing, so it shows that the shift itself
is judged, bit by bit.

Not covered
-----------

The check does not time the shift. Shift-mode timing is the sign-off
command's. Capture is not simulated, and the chains are not checked against
the balance and domain rules, which the floorplan and scan check holds.
