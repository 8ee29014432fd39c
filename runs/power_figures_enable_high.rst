Power of the three phases, and two bad netlists
===============================================

``make power-figures`` runs the testbench's ``+test=workload`` on the netlist of
the final routed database, at the 678 ps clock. The run prints the start and
end of its three phases, and three more runs of the same test write the
activity of each phase (SAIF), cut at the phase's end. The activity is given to
every cell pin from its net, and the power is taken at the typical corner (TT,
0.7 V, 25 C) on the flow's extracted parasitics. Standard-cell power is the
total less the macros. The check fails when partial load is above 35% or idle
above 15% of full load, or when any macro enable (``ce_in``, ``ren_in``,
``wen_in``) is high or unknown in the idle phase. It also fails when a phase's
activity does not span its window, or when any pin of the database gets no
activity from the run.

Result on the final database
----------------------------

The workload passed on the netlist (``BENCH PASS``) with the same phase times
as on the RTL, and all 467,125 pins were annotated in each phase. The database
had 125,128 cells (see "Cell figures of the routed database, and two bad
databases").

.. list-table::
   :header-rows: 1

   * - phase
     - window (ns)
     - standard cells (mW)
     - share of full load
     - limit
     - macros, Liberty (mW)
     - macros, by enables (mW)
   * - full load
     - 635 to 1,274
     - 38.11
     - 100%
     -
     - 67.58
     - 13.63
   * - partial load
     - 1,956 to 2,550
     - 6.69
     - 17.6%
     - 35%
     - 18.40
     - 4.88
   * - idle
     - 2,621 to 2,892
     - 1.05
     - 2.7%
     - 15%
     - 2.45
     - 1.90

No macro enable was high in the idle phase (0 of 19). The macro figures are
estimates. The macros have a typical view only, and that view charges every
clock edge at full energy whatever the enable, so the Liberty figure is an
upper bound while the macro clock runs. The second figure weights the
specification's per-macro powers (2.5 mW and 1.5 mW accessed every cycle,
0.1 mW disabled) by the share of the phase with an enable high.

Bad inputs
----------

Both are copies of the netlist of an earlier final database (132,879 cells),
run against a copy of that unchanged database, so only the activity changes.

.. list-table::
   :header-rows: 1

   * - netlist
     - change
     - result
   * - earlier final
     - none
     - pass: partial 17.4%, idle 2.9%, no macro enabled in idle
   * - enable high
     - ``ce_in`` of ``g_lane[0].u_lane.u_buf_lo.u_ram`` on a ``TIEHIx1`` output
     - fails: ``1 macros enabled in the idle window, such as g_lane[0].u_lane.u_buf_lo.u_ram``
   * - root gates open
     - ``ENA`` of all 15 root clock gates on a ``TIEHIx1`` output
     - fails: partial 40.4% (17.08 of 42.32 mW), idle 31.1% (13.15 mW)

.. code-block:: text

   make CHECK_DB=build/fault/power/base/sakaraha_ecc.odb CHECK_SPEF=build/fault/power/base/sakaraha_ecc.spef \
        GATE_NETLIST=build/fault/power/base/enable_high.v POWER=build/fault/power/enable_high power-figures

The workload still passed on both bad netlists, so each failure came from the
power check itself. The second case also shows how much of the idle budget
rests on the root gates: idle standard-cell power rose elevenfold with them
held open.

An earlier try of the second case read a routed database that the flow had
rebuilt while the simulations ran. 199,577 of 468,075 pins then found no
activity, and the script still printed figures. It now fails unless every pin
of the database takes its activity from the run.

Not covered
-----------

Power is at the typical corner only, and glitches are not counted because the
netlist runs without delays. The phases are short (271 to 639 ns), so the
figures hold for the workload's own traffic pattern and no other.
