Third whole sign-off run: SIGNOFF PASS
======================================

The third whole sign-off run ran as ``signoff run signoff/sakaraha_ecc.toml
-j 4`` (no ``--record``, its own output folder) on the checkout of commit
c133b1a, on the same layout as the second run (the frozen RTL of cdbafa7,
rebuilt from a clean build folder by the flow, whose final DEF came out
byte for byte the same in a second clean build). It took 88 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed
   SIGNOFF PASS sakaraha_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled its recorded value in ``runs/signoff.csv`` (setup slack
0.014314 ns, hold slack 0.010194 ns, power 154.12 mW, 103,800 synthesized
cells, 807,660 um of wire). The mutant draw was the same as the second run's:
30 of 30 caught, and 19 of 20 of the control set, whose survivor is 109
(``u_apb.gate_open`` stuck at 1), listed in "Sakaraha-ECC verification".

Five checks had nothing to judge: no view is listed for ``rebuilt`` and
nothing for ``frozen``, the kit has no antenna rules, the block holds no
hardened partition (``levels``), and the project lists no fault of its own
(``faults``). The notes of the second run (estimates of power and IR drop,
sampled DRC windows, no device-level LVS deck, black-box macros) hold here
too.

``signoff/pending`` still lists one figure of our own that the sign-off
command does not judge, the decoders' region density (60.6% against 60%).
