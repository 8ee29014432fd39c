First function sign-off run
===========================

The function checks ran on the first RTL that passed the top-level bench
(commit 6c2ae48), with ``signoff run signoff/sakaraha_ecc.toml --only
lock,design,bench,mutants,coverage -j 4``. It took 24 minutes of wall time on
this machine.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        14 of 14 items passed, 790 s
   PASS  coverage     3 of 3 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 1425 s
   figures: ... bench_frame_interval_cycles=40.98 bench_decode_latency_cycles=33

The bench's Verilator build takes most of the bench check's time. The bench
runs themselves take about 6 s together.

Mutants
-------

Of the 30 mutants drawn over all modules, 28 were caught and one was proved
equivalent. Of the 20 in control logic, 17 were caught and one was set aside
by the check's rule (it changes only a RAM's idle pins). Five survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it shows
   * - 8
     - ``bist_check && mismatch`` stuck at 0 in a buffer wrapper
     - no bench run sees a BIST failure
   * - 14
     - first stage of the core reset synchronizer stuck at 1
     - no run times the core reset's release to the cycle
   * - 90
     - ``!frame_drop`` stuck at 1 in a lane's slot bookkeeping
     - no run sends a frame that starts and ends on the same beat
   * - 96
     - ``in_valid`` stuck at 1 in a lane's root-gate enable
     - changes only when the lane's clock runs
   * - 103
     - ``~in_valid & ~discard`` stuck at 0 in a lane's ready logic
     - not yet analysed

Each survivor is taken up by a better test; their outcome is in
"Sakaraha-ECC verification".
