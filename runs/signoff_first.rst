First whole sign-off run
========================

The whole sign-off ran once on a routed layout, with ``signoff run
signoff/sakaraha_ecc.toml -j 4`` on commit 55572b1 (RTL of commit 6cf840b, the
layout that ``make ci`` built from it). It took 80 minutes on this machine. It
ran in a separate checkout with no lock folder beside it, so ``lock`` was not
compared there; ``make ci`` compares it.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
         fail unread_input: 24 unread inputs not listed under [[allow]] ...
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
   PASS  corners      11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sakaraha_ecc ...
   SIGNOFF FAIL sakaraha_ecc (not signed off): 24 passed; failed: structure, slack, electrical, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +19.9 ps
   * - hold slack (func, FF)
     - +10.6 ps
   * - clock latency, skew
     - 301 ps, 37 ps
   * - static IR drop (worst rail)
     - 0.70% (4.9 mV), at the mean power of the whole workload run
       (full, partial and idle phases)
   * - power at the workload (typical corner)
     - 98.3 mW, of which 79.5 mW macros (estimate: typical-only views)
   * - synthesized, placed cells
     - 103,485, 121,685
   * - die, core
     - 300.24 x 150.12 um, 43,145 um2
   * - utilization
     - 70.3%
   * - router violations, DRC, LVS
     - 0, pass, pass (metal traced to the cells' pins; the kit has no LVS deck)

Failures and what followed
--------------------------

- ``structure``: the word-aligned APB address bits and the write-data bits
  above CTRL's ten are unread. They are now listed under ``[[allow]]`` with
  that reason.
- ``slack`` and ``electrical``: the layout met setup (+19.9 ps, the lane wake
  path that had missed by 1.5 ps now passes) and every port has its buffer, so
  the two pending rows had nothing under them. They are removed.
- ``power`` and ``ir`` passed, but the configuration gave no window, so they
  were judged at the mean power of the whole workload run rather than its
  full-load phase. The window is now the full-load phase.
- ``record``: ``runs/signoff.csv`` must come from a whole run with
  ``--record``. This run's layout is not the one of the final RTL, so the row
  waits for the next whole run and stands in ``signoff/pending``.

Not checked by this run: the bench cases added after commit 55572b1 (they ran
in ``make ci``), and the layout of the later RTL, whose flow figures are in
"Runs".

The project's own checks ran on the same layout (``make scan-sim own-figures
power-figures reset-xcheck ir-map``), all passing:

.. code-block:: text

   chain 15 length 100 inverted 0: 1107 of 1107 bits out
   SCAN SHIFT PASS
   FIGURE slvt_share_pct 14.1
   FIGURE gated_flop_share_pct 99.1
   FIGURE full_load_cell_power_mw 42.642
   FIGURE partial_load_share_pct 17.0
   FIGURE idle_share_pct 2.7
   RESET XCHECK PASS
   IR MAP PASS: build/picture/sakaraha_ecc_ir.png from sign-off grid analysis

The IR map is kept as ``runs/ir_map.png``.
