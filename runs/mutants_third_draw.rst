Mutants 14 and 109: probe build of the bench
============================================

The review of the sign-off listed two mutants that no port shows: 14 (the
core reset synchronizer's first stage stuck at 1, so the core leaves reset one
``clk`` edge early) and 109 (``u_apb.gate_open`` stuck at 1, so the APB unit's
core-side root gate never closes). The specification now states both
behaviours ("Sakaraha-ECC specification", sections Clocks, resets and modes,
and Power): the synchronized reset rises on the second edge after the reset
pin falls and falls on the fourth after it rises, and from 16 ``clk`` cycles
after the block becomes quiet no root gate passes an edge.

Cause
-----

Mutant 14 was a survivor of the first draw only. The runt reset case, added
to ``+test=core_reset`` after that draw, catches it at the ports: with the
first stage stuck, a pulse shorter than a cycle gives a one-cycle reset that
the gated registers never see. The second and third whole runs drew it again
and caught it there. Mutant 109 changes no port beyond a crossing that the
interface bounds from above only, so only a check inside the design can see it.

The first attempt put a ``bind`` to ``reset_sync`` and to the clock gate cell
into the main bench. The sign-off command's design check refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 29 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/bench_probes.sv:152 bind reset_sync, tb/bench_probes.sv:159 bind ICGx1_ASAP7_75t_R

Fix
---

- The binds and their checkers went into ``tb/bench_probes.sv``. The bench
  calls them only when it is built with ``BENCH_PROBES``. The sign-off
  configuration runs that build as an extra bench (``+test=workload``,
  ``latency``, ``core_reset``, ``apb_reset``), which the sign-off command
  counts for coverage and mutants but not at a release. The main bench still
  sees the ports only.
- The reset checker counts edges of each domain's clock from every edge of
  its reset pin. The root gate monitor counts the edges that every clock gate
  cell passes. The bench checks the 15 root gates over quiet windows that lie
  inside waits it already had, and over 200 cycles at the end of every run,
  once ``STATUS`` bits 0 to 2 read 0. The main bench gains only that last
  ``STATUS`` read and 216 cycles at the end of each run.
- Both mutations, made by hand in scratch copies of the RTL, fail every run of
  the probe build. The main bench fails mutant 14 at the runt reset and passes
  mutant 109. Mutant 14's patch is listed as a fault of the sign-off
  configuration; mutant 109's is not (see Faults).

Run
---

``signoff run signoff/sakaraha_ecc.toml --only lock,design,bench,gatesim,mutants,coverage -j 6``
on commit 97f54fb, into its own output folder, took 30 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        16 of 16 items passed, 1226 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  coverage     3 of 3 items passed, 1705 s
           note: lines: 99.6% by the design's own bench alone, which is what binds at a release
           note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1805 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL sakaraha_ecc (not signed off): 6 passed; not run: ...

The draw was the same as that of the second and third whole runs.

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run
     - this run
   * - mutants caught, all modules
     - 30 of 30 (100%), 2 proved equivalent
     - 30 of 30 (100%), 2 proved equivalent
   * - mutants caught, control
     - 19 of 20 (95%), 1 set aside
     - 20 of 20 (100%), 1 set aside; 95% by the main bench alone
   * - mutant 14
     - caught by ``test=core_reset``
     - caught by ``test=core_reset``
   * - mutant 109
     - survived
     - caught by the probe build's ``test=apb_reset``
   * - line and branch coverage
     - 99.6%, 99.6%
     - 99.6%, 99.6%
   * - bench figures
     - latency 34, interval 41.14
     - latency 34, interval 41.14; power phases at the same times

Mutant 109 failed the probe build's first run:

.. code-block:: text

   root gates: 15 found, reset synchronizers: 0
   ERROR at 1670.253 ns (apb_reset): root gate shut (end of run): sakaraha_ecc_tb.dut.u_apb.u_root_gate.u_icg.u_gate_monitor passed 200 clk edges in 200 quiet cycles, expected 0

On the RTL (the coverage check) every probe run passed with ``root gates: 15
found, reset synchronizers: 2``, and 2 to 34 resets checked a run. In the
mutant netlists the reset synchronizers are flattened, so the reset check is
inert there and the root gate check alone applies.

Faults
------

Both patches ran in the faults check of another run on the same commit
(output folder ``build/signoff/faults``). Mutant 14's patch failed
``bench`` at ``run/test=core_reset`` (the runt reset). Mutant 109's patch
stopped the mutant check before its draw, because the probe build's
``test=workload`` failed with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1153 s
           error run: with no mutant on, run test=workload of sakaraha_ecc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2 errors

The faults check then had to run a clean mutant check as well, at one job,
for comparison. It had not ended after 34 minutes and was stopped. Mutant
109's patch was taken out of the sign-off faults: it fails only the probe
build, which runs inside the mutant and coverage checks alone, so as a fault
it adds two whole mutant checks to every whole run, and at a release, where
the probe build does not count, it would not be caught. The patch stays in
``tests/faults`` with the failing lines above as its record.

Open
----

- At a release the sign-off command counts the main bench alone, so mutant
  109 is a survivor there (19 of 20 in control logic, above the bar of 14).
- The probe build does not run at gate level, and the final netlist as the
  sign-off command flattens it has no clock gate cell instance, so neither
  check applies to it.
- Whether a root gate closes as early as it could while traffic runs is not
  checked.
