Cell figures of the routed database, and two bad databases
==========================================================

``make own-figures`` reads the final routed database and prints three of the
specification's figures as ``FIGURE`` lines, which it also writes to
``build/figures/own_figures.txt``:

- utilization, as cells, taps and macros over the core area
- the SLVT share of the cells, at most 28%
- the share of flops whose clock pin is driven by a clock gate through clock
  buffers and inverters alone, at least 90%

Fillers, decaps and taps are left out of the cell count. Tie cells and hold
buffers are counted, because they are cells that serve the function.

Result on the final database
----------------------------

.. code-block:: text

   FIGURE utilization_pct 70.9
   FIGURE cells 125128
   FIGURE slvt_cells 19105
   FIGURE slvt_share_pct 15.3
   FIGURE flops 15268
   FIGURE gated_flops 15146
   FIGURE gated_flop_share_pct 99.2
   core 41885.4 um2, cells 17561.1 um2, taps 177.8 um2, macros 11938.1 um2
   OWN FIGURES PASS

The 122 flops without a gate are 72 registers of the APB unit, the 26 flops of
the crossing synchronizers, the 8 of the two reset synchronizers and two in
each lane on the ungated clock (16).

Bad inputs
----------

Both are copies of the routed stage's database, changed in the layout tool and
written to ``build/fault/figures``.

.. list-table::
   :header-rows: 1

   * - database
     - change
     - result
   * - all SLVT
     - every RVT logic cell that has an SLVT twin swapped to it (86,957 cells)
     - fails: ``SLVT cells are 82.4% of cells, above 28%``
   * - port flops ungated
     - the clock pin of every scan flop of the two ports (5,660) moved to ``clk``
     - fails: ``62.1% of flops are behind a clock gate, below 90%``

.. code-block:: text

   make CHECK_DB=build/fault/figures/all_slvt.odb FIGURES=build/fault/figures/own_figures.txt own-figures

Not covered
-----------

Whether a gate ever closes is not judged here. The power figures show that
(see "Power of the three phases, and two bad netlists").
