Release 1.1
===========

Release 1.1 lays the frozen RTL (commit cdbafa7) out again with every unit
held to a region by the data flow ("Placement by regions"). Its whole
sign-off ran with ``make signoff PLACEMENT=regions SIGNOFF_FLAGS=--record``
from a fresh clone of commit 268e453, beside the locked limits, with an
empty build folder. The release commit takes that run's record, drops the
``PLACEMENT`` variable and moves the views into ``views/``; its flow rebuilds
the same final DEF byte for byte (MD5 61981cd3421d9d9fa76b19b0d22efe2b), so
the run stands for it.

``make signoff``
----------------

Synthesis, the flow to the final database, the GDS and the views took seven
minutes at eight threads; the whole run (``-j 4``) and the own scripts took
the rest of 116 min 36 s. The run ended with ``SIGNOFF FAIL`` on one goal,
the static drop, which the release lists in ``tb/pending``; every other
check passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  crossings    6 of 6 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 613 s
   PASS  placement    4 of 4 items passed, 1459 s
   PASS  macros       11 of 11 items passed, 1845 s
   PASS  rtl          6 of 6 items passed, 2894 s
   PASS  bench        16 of 16 items passed, 2918 s
   PASS  power        4 of 4 items passed, 3067 s
   PASS  electrical   13 of 13 items passed, 3094 s
   PASS  parasitics   3 of 3 items passed, 3096 s
   PASS  slack        42 of 42 items passed, 3100 s
   PASS  corners      11 of 11 items passed, 3100 s
   PASS  ir           2 of 2 items passed, 3316 s
   PASS  coverage     3 of 3 items passed, 3430 s
   PASS  exceptions   3 of 3 items passed, 4015 s
   PASS  constrained  19 of 19 items passed, 4015 s
   PASS  clocks       16 of 16 items passed, 4015 s
   PASS  sdc          21 of 21 items passed, 4016 s
   PASS  routing      6 of 6 items passed, 4098 s
   PASS  gatesim      24 of 24 items passed, 4172 s
   PASS  drc          3 of 3 items passed, 4748 s
   PASS  mutants      2 of 2 items passed, 4829 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail ir_drop_pct: 0.90371 (at most 0.89329)
   PASS  faults       10 of 10 items passed, 1612 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sakaraha_ecc (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, record

The own scripts on the same build:

.. code-block:: text

   SCAN SHIFT PASS
   POWER FIGURES PASS        full load 42.392 mW, partial 17.6%, idle 2.9%
   IR MAP FAIL: VSS drops 0.904%, above 0.858%
   RESET XCHECK PASS
   OWN FIGURES PASS          SLVT 15.4%, gated flops 99.1%, utilization 70.7%
   CLOCK REPORT DONE
   MODEL CHECK PASS          lowest group: port_in setup +12.8 ps (slow)

Release 1.0 against release 1.1
-------------------------------

Figures of the two whole sign-off runs (``make signoff``), their own scripts
and their flows, slow corner unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9f9702d)
     - release 1.1
   * - setup, worst of all modes and corners
     - +14.3 ps (``out_tready[1]`` to ``out_valid``)
     - +14.5 ps (decoder 1's row solver to gather 0)
   * - hold, fast corner
     - +10.2 ps
     - +10.8 ps
   * - core reset recovery
     - +41.3 ps
     - +41.3 ps
   * - worst port group from a parent's view, setup (slow) / hold (fast)
     - -9.5 ps (``port_out``) / +6.7 ps (``apb_in``)
     - +12.8 ps (``port_in``) / +11.3 ps (``apb_in``)
   * - output ports from a parent's view, setup (slow)
     - -9.5 ps
     - +27.4 ps
   * - lane outputs from a parent's view, setup (slow)
     - +15.5 ps
     - +33.4 ps
   * - mean clock arrival that the budgets count from (slow / fast)
     - 304.3 / 189.5 ps
     - 306.6 / 198.4 ps
   * - mean insertion at the output ports' registers (clock report)
     - 331.6 ps
     - 336.6 ps
   * - spread at the macros' clock pins
     - 78.6 ps
     - 78.2 ps
   * - port register skew (slow / fast)
     - 17.8 / 19.5 ps
     - 14.7 / 18.0 ps
   * - gcell edges over capacity, first global route
     - 6
     - 257
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - wire length
     - 807,659 um
     - 1,066,906 um
   * - cells placed and routed, cell area
     - 122,060, 18,202 um2
     - 126,191, 18,505 um2
   * - full-load standard-cell power (typical, own figures)
     - 42.532 mW
     - 42.392 mW
   * - clock tree power (whole run)
     - 17.0 mW
     - 15.9 mW
   * - partial load, idle (shares of full load)
     - 17.3%, 2.8%
     - 17.6%, 2.9%
   * - static drop at full load, VDD / VSS
     - 0.893% / 0.858%
     - 0.790% / 0.904%
   * - SLVT cells, gated flops
     - 13.3%, 99.1%
     - 15.4%, 99.1%

The clock tree took 1.1 mW less, as each unit's flops sit together behind
its gates; the longer wires between units took that back in the logic.

The macros' spread of 78.2 ps is release 1.0's. The tightest paths into the
macros are the queue's writes into its register file (+12.3 ps in the flow's
final report), out of them the BIST's fail flags (+28.2 ps), and hold into
them a lane buffer's write data at the fast corner (+15.5 ps). None binds the
block.

Static drop
-----------

The drop on VDD fell and the drop on VSS rose. The worst VSS pin is a clock
leaf buffer, ``clkbuf_leaf_10__018398_``, at the end of a row beside lane 5's
macro at (213.8, 14.0) um, with 6.33 mV; the next are the cells around it and
lane 7's lower macro's supply pins (6.06 mV, 0.866%). Release 1.0's worst VSS
pin was of the same kind, a leaf buffer at a row's end by the queue's channel
(6.01 mV), with lane 7's macro pins next (5.97 mV). The goal, release 1.0's
0.893% on its worst rail, fails, and so does the own map's ceiling of 0.858%
on VSS. It stays open in ``tb/pending``.

One attempt followed the run, on a copy of the build: a scripted ECO on the
routed database (``irfix``, in a scratch folder, not in the flow) moved that
buffer 6 um off the row's end, legalized it with every other cell locked, and
routed its two nets again (no router violation; the flow's final setup and
hold stayed +6.9 and +11.2 ps). ``signoff run --only ir`` on that layout read
0.865% on VSS, at lane 7's macro pin, and 0.790% on VDD: it meets the goal on
the worst rail but not the VSS ceiling of 0.858%, which lane 7's column of
cells beside that macro (62.5% full) holds up. It is not in this release,
because its own whole sign-off run did not fit in the session; the flow's ECO
stage would take it as a scripted step.

Release run
-----------

``signoff run signoff/sakaraha_ecc.toml --release -j 4 --out
build/signoff/release`` ran on the same build in the same clone, checked out
at commit a5ce854 (the release commit with its name in the documents), in
90 min 10 s. It fails on the one open item, which a release may not leave
open, and matches the record of the whole run in every figure:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3824 s
           note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   FAIL  goals        5 of 6 items passed, 0 s
           fail ir_drop_pct: 0.90371 (at most 0.89329) [open: static drop at full load 0.904% on VSS ...]
   PASS  faults       10 of 10 items passed, 1568 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL sakaraha_ecc (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

Under the release bars the mutant check counts the main bench alone: 100%
of the mutants and 95% of the control mutants (mutant 109 survives there, as
in release 1.0).
