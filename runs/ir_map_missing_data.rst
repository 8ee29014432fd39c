IR map without sign-off data, and from our own grid analysis
============================================================

``make ir-map`` draws the static IR drop of VDD and VSS as one picture
(``build/picture/sakaraha_ecc_ir.png``), binned at 2 um with the worst pin of
each bin, on one colour scale for both rails. By default it reads the voltage
files of the whole sign-off run (``build/signoff/sakaraha_ecc/ir``), which is
the map that is handed over. With ``IR_SOURCE=own`` it runs a grid analysis of
its own first, and the caption says which source was used.

Missing data
------------

No whole sign-off run had been made on this layout, so the default source was
empty and the target failed:

.. code-block:: text

   IR MAP FAIL: no build/signoff/sakaraha_ecc/ir/VDD.voltage.csv

A missing, empty or unparsed voltage file fails the target in the same way.

Our own analysis of the final database
--------------------------------------

``make ir-map IR_SOURCE=own`` takes the full-load activity of ``make
power-figures`` (typical corner), the flow's extracted parasitics and the bump
feed points of the sign-off configuration's ``[power]`` table (288 on VDD, 276
on VSS), each as a 1 um source on its M9 strap.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.7 V
   * - VDD
     - 5.52 mV
     - 0.79%
   * - VSS
     - 5.34 mV
     - 0.76%

Total power in that analysis was 106 mW, of which 67.6 mW is the macros' by
their Liberty view. That is the workload's full load once, not the 1.25 times
full load with the specification's macro powers at which the sign-off command
judges the drop, so these figures are no sign-off result and the picture is
an estimate.

Two weaknesses showed in the analysis log:

- The technology LEF gives no resistance for M8 and M9. The analysis guessed
  0.3125 ohm per square for both from their sizes (M7 is 0.401).
- On each rail, 19 macro supply pins have metal that no wire or via of the
  grid joins, at most 11.1% of the pin's area (``u_queue.u_mem1.u_ram``). The analysis took that metal as joined to the nearest reached metal
  inside the macro, which a sign-off may not count.

Not covered
-----------

The map shows static drop only. Current density is not drawn, and the rails are
not judged against a limit here.
