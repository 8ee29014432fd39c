Floorplan check on a turned macro
=================================

The floorplan and scan check (``scripts/check_floorplan.tcl``) was run once on
a layout that breaks one of its rules, to see it fail there.

We took the placed DEF of the first layout of the full RTL
(``build/flow/place/sakaraha_ecc.def``, see "First layout of the full RTL") and
changed one line: lane 2's lower buffer from ``FN`` (mirrored, pins facing its
strip) to ``N``.

.. code-block:: text

   - g_lane\[2\].u_lane.u_buf_lo.u_ram fakeram_256x64 + FIXED ( 65520 2160 ) FN ;
   - g_lane\[2\].u_lane.u_buf_lo.u_ram fakeram_256x64 + FIXED ( 65520 2160 ) N ;

.. code-block:: text

   make check-floorplan CHECK_DEF=build/flow/fault/turned_macro.def

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - placed DEF
     - turned macro
   * - lane 2 lo orientation
     - ``pass: lane 2 lo orientation MY (MY wanted)``
     - ``FAIL: lane 2 lo orientation R0 (MY wanted)``
   * - north band at 60% or less
     - FAIL, 60.8%
     - FAIL, 60.8%
   * - chains balanced within 10%
     - FAIL, spread 90.1%
     - FAIL, spread 90.1%
   * - exit status
     - 1 (2 failed)
     - 1 (3 failed)

The turned macro is the one new failure, and the script exits with 1. The two
failures that the placed DEF already has are open items of that run, not of
this test.

Not covered
-----------

Only the orientation rule was faulted. The other rules (pin sides, halos, M7
stripes, chains) were not given a bad input of their own.

Rerun after the rule changes
----------------------------

The chain balance now holds only the fifteen chains of ``clk`` (the APB
clock's one chain is printed and exempt), the north band rule became the
decoders' region rule (the band less its 40 um west column), and a rule with a
key passes as pending while ``signoff/pending`` lists that key. We made the
same one-line change to the placed DEF of the ``make ci`` run from a clean
build and ran the check again.

.. list-table::
   :header-rows: 1

   * - item
     - placed DEF
     - turned macro
   * - lane 2 lo orientation
     - ``pass: lane 2 lo orientation MY (MY wanted)``
     - ``FAIL: lane 2 lo orientation R0 (MY wanted)``
   * - decoders' region at 60% or less
     - pending, 61.0% (``floorplan_decoders_region``)
     - pending, 61.0%
   * - clk chains balanced within 10%
     - pass, 1,138 to 1,143 flops
     - pass, 1,138 to 1,143 flops
   * - exit status
     - 0
     - 1 (1 failed)

The turned macro is again the one failure. The new chain rule and the pending
key were not given a bad input of their own.
