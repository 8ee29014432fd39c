Release 1.0
===========

Release 1.0 is commit 9f9702d: the layout of the frozen RTL (commit cdbafa7)
with the hand-off views, the planted faults, the probe build of the bench and
the decoders' region planned at 60.6%. Both runs below started from a fresh
clone of that commit, beside the locked limits, with an empty build folder.

``make signoff``
----------------

``make signoff`` rebuilt synthesis, the flow to the final database, the GDS
and the views (four and a half minutes at eight threads), ran the whole
sign-off (``signoff run signoff/sakaraha_ecc.toml -j 4``) and then the
project's own scripts. It ended with status 0 after 7,696 s (2 h 8 min). The
final DEF was byte for byte that of the third whole run and of CI's clean
builds (MD5 21c3031f4ad0a71f4a9515d271d34ded).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 280 s
   PASS  crossings    6 of 6 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  electrical   13 of 13 items passed, 2063 s
   PASS  parasitics   3 of 3 items passed, 2069 s
   PASS  slack        42 of 42 items passed, 2074 s
   PASS  corners      11 of 11 items passed, 2074 s
   PASS  placement    4 of 4 items passed, 3697 s
   PASS  macros       11 of 11 items passed, 3884 s
   PASS  rtl          6 of 6 items passed, 3894 s
   PASS  coverage     3 of 3 items passed, 4059 s
   PASS  power        4 of 4 items passed, 4354 s
   PASS  bench        16 of 16 items passed, 4444 s
   PASS  ir           2 of 2 items passed, 4762 s
   PASS  routing      6 of 6 items passed, 4834 s
   PASS  exceptions   3 of 3 items passed, 4882 s
   PASS  constrained  19 of 19 items passed, 4882 s
   PASS  clocks       16 of 16 items passed, 4883 s
   PASS  sdc          21 of 21 items passed, 4884 s
   PASS  gatesim      24 of 24 items passed, 5089 s
   PASS  drc          3 of 3 items passed, 5723 s
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5846 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 1425 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

The project's own scripts, on the final database of the same build:

.. code-block:: text

   SCAN SHIFT PASS
   window                    ns  cells mW   share  limit  macros, Liberty mW  macros, enables mW
   full_load         635-  1274    42.532  100.0%                     67.521              13.720
   partial_load     1958-  2552     7.370   17.3%    35%              18.406               4.902
   idle             2625-  2896     1.193    2.8%    15%               2.449               1.900
   macros enabled in the idle window: 0 of 19
   POWER FIGURES PASS
   VDD: worst drop 6.25 mV (0.89%) over 242440 pins
   VSS: worst drop 6.00 mV (0.86%) over 242440 pins
   IR MAP PASS
   RESET XCHECK PASS
   FIGURE utilization_pct 70.0
   FIGURE cells 122060
   FIGURE slvt_share_pct 13.3
   FIGURE gated_flop_share_pct 99.1
   OWN FIGURES PASS
   clk: registers after input ports              296    323.7    337.3    349.9     26.2
   clk: registers before output ports            823    325.1    331.6    345.2     20.1
   clk: macro clock pins                          22    280.3    318.0    358.9     78.6
   CLOCK REPORT DONE
   MODEL CHECK PASS

The figures that matter, against the third whole run (commit c133b1a):

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run
     - ``make signoff`` of release 1.0
   * - setup slack, worst of modes and corners
     - +14.3 ps
     - +14.3 ps
   * - hold slack, fast corner
     - +10.2 ps
     - +10.2 ps
   * - recovery on ``rst_n``
     - +41.3 ps
     - +41.3 ps
   * - scan shift setup
     - +5.76 ns
     - +5.76 ns
   * - port skew, ``clk``, slow
     - 17.8 ps
     - 17.8 ps
   * - static IR drop, VDD and VSS
     - 0.89%, 0.86%
     - 0.89%, 0.86%
   * - power, typical corner
     - 154.1 mW
     - 154.1 mW
   * - coverage, lines and branches
     - 99.6%, 99.6%
     - 99.6%, 99.6%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 100% (95% by the main bench alone)
   * - faults
     - none listed
     - 10 of 10 caught
   * - committed views
     - none listed
     - 4 of 4 equal to the rebuilt ones
   * - die area goal
     - not in the limits
     - 45,234 um2 (at most 45,240)
   * - latency, frame interval
     - 34 cycles, 41.14 cycles
     - 34 cycles, 41.14 cycles

The layout is the same, so every layout figure is the same. Three results
differ from the third whole run, and each follows from the changes since:
the control mutants are all caught because the probe build catches mutant
109, the faults check has ten faults to plant, and the rebuilt check has four
committed views to compare. The die area goal is new in the locked limits.
The floorplan check's decoders' region rule passes at 60.6% since the
specification plans the region there ("Decoders' region density").

The whole run took 121 minutes (18:02:54 to 20:04:06) against the third's
88. Its faults check builds and runs the bench nine times more, and another
faults run of our own (two jobs, low priority) shared the machine for the
whole run's first 46 minutes, and a CI run from a clean clone for 39
minutes of its second hour. The own scripts took 2 min 26 s after it.

Release run
-----------

``signoff run signoff/sakaraha_ecc.toml --release -j 4 --out
build/signoff/release`` ran next on the same build, with nothing else on the
machine. It took 5,060 s (84 minutes) and its report holds ``"release":
true``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  slack        42 of 42 items passed, 1901 s
   PASS  bench        16 of 16 items passed, 2272 s
   PASS  coverage     3 of 3 items passed, 2752 s
   PASS  power        4 of 4 items passed, 2999 s
   PASS  routing      6 of 6 items passed, 3041 s
   PASS  ir           2 of 2 items passed, 3227 s
   PASS  gatesim      24 of 24 items passed, 3448 s
   PASS  drc          3 of 3 items passed, 3831 s
   PASS  mutants      2 of 2 items passed, 4043 s
           note: survivor 109 (control): rtl/ecc_apb.sv:167: u_apb.gate_open stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 997 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: frozen, antenna, levels

(The other checks passed as in ``make signoff``; only some lines are shown.)
Every figure equals that of ``make signoff`` but the control mutants: at a
release the sign-off command counts the main bench alone, so mutant 109
survives and the control figure is 95% (19 of 20), as in the third whole
run. Nothing is open: there is no ``signoff/pending``.
