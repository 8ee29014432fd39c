Release 1.4
===========

Release 1.4 mends two faults of the RTL and the bump model of the static
drop, in one layout: a functional ECO on release 1.2's routed database
("Sakaraha-ECC specification", section Functional ECO). Unless a line says
otherwise, the runs below were made at eight threads on one build machine
on 2026-12-23 and 24, and their build folders were not kept.

The two faults
--------------

- ``STATUS`` read 0x00 for one read at the end of every BIST run: busy fell
  on the APB side a cycle before ``done_seen`` and the result were set, and
  the two synchronizers may resolve a cycle apart as well. Bit 2 is now busy
  stretched by two ``apb_pclk`` cycles (``busy_tail``).
- A lane disabled within a frame took the whole next frame when the frame
  ended with ``lane_tlast`` before its beat 271, or ended its long discard,
  and the next beat was offered at once: ``lane_tready`` is a register
  computed from the beat in the input register, so the ``lane_tlast`` was
  seen only after the next beat had been taken. While its enable is clear
  the lane now drops ``lane_tready`` in the cycle after every beat it takes
  (``ready_q`` takes ``ready_next & (enable | ~ready_q)``), which keeps the
  pins off the path. The root gate still opens on ``ready_next``.

The APB and lane unit benches hold the new cases. On the RTL before the
mend the APB bench gave ``BENCH FAIL 136 mismatches`` and the lane bench 12
errors (``short frame: disabled lane took a beat 1 cycles after
lane_tlast``); a stretch of one stage gave 26 mismatches. ``make unit`` runs
every unit bench, and CI runs it ("Sakaraha-ECC verification", Unit
testbenches).

The bump model
--------------

The sign-off's feed points had been written for a checkerboard at 25 um, 36
bumps of each rail, at the first floorplan's die. At the requirements'
50 um pitch with VDD and VSS alternating, the 300.78 x 150.39 um die holds a
6 x 3 array, 9 bumps of each rail. ``scripts/power_sources.tcl`` now places
that array and reads the final database, and ``make check-power-sources``
fails when the configuration's table differs from what the database gives
(seen failing on the old table: ``power sources: FAIL
signoff/sakaraha_ecc.toml's [power] sources differ from the final database's
(9 VDD and 9 VSS bumps, 72 and 72 points)``). ``make signoff`` and CI run it.

At the array the drop of release 1.2's grid exceeded the limit. The worst
pins are the lower buffer macros of lanes 7 and 0, in the south corners,
whose current crosses up to 65 um of M8 to a bump of its rail. The table
gives the sign-off's grid analysis of one layout (a layout of the new RTL
from synthesis, sign-off run ``try1``), replayed with only the M8 and M9
straps changed, and the flow's final setup of the ECO's layout with the same
straps. The replays are a diagnostic; the figures that decide are the
sign-off runs below.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - drop VDD / VSS at full load
     - flow's final setup (ps)
   * - 1.6 um every 10 um (release 1.2)
     - 1.6 um every 10 um
     - 3.09% / 3.43% (the sign-off run itself)
     - 7.6
   * - 1.6 um every 10 um
     - 2 um every 6 um
     - 2.29% / 2.48%
     - 7.5
   * - 2 um every 10 um
     - 2 um every 6 um
     - 2.11% / 2.29%
     - 7.3
   * - 1.6 um every 8 um
     - 2 um every 6 um
     - 2.28% / 2.08%
     - 7.2
   * - 2 um every 8 um (adopted)
     - 2 um every 6 um
     - 2.11% / 1.90%
     - 6.9
   * - 2 um every 6 um
     - 2 um every 6 um
     - 1.74% / 1.76%
     - 5.7

M9 at 2 um every 6 um is as dense as the layer allows (a strap is at most
2 um wide, 1 um from the next). M8 lies over the M7 signal wires and adds to
their capacitance: with M8 every 6 um a sign-off run of the ECO's layout
read +14.06 ps of setup, under release 1.0's +14.3 ps. M8 every 8 um keeps
0.3% under the limit at 0.9 ps of flow setup against release 1.2's grid.

The layout
----------

A layout of the new RTL from synthesis (ECO=none) gave +4.4 ps of setup and
+9.7 ps of hold at sign-off (run ``try1``), under release 1.0's bounds: its
worst paths are ``out_tready``'s, each with three hold buffers. The RTL
change is 15 cells, so it was made as a functional ECO on release 1.2's
routed database instead. Make builds that database again in ``build/start``
from the RTL with ``eco/rtl.patch`` taken back out, checked file for file
against release 1.2's RTL; its final DEF is release 1.2's byte for byte
(MD5 ee3bd2d6e48cde08f42f4cb813c85c11).

- A first patch put the lane's new term on ``ready_next``, which also feeds
  the root gate register, after the ready cone: lane 7's ``ready_q`` read
  -80 ps and the root gate registers down to -91 ps, through the enable's
  path from ``u_apb``. With the term on ``ready_q``'s reset gate alone (an
  OA211 in place of the AND2) lane 7 read -15.4 ps. The term now comes in on
  the reset gate's other input through an OA21, whose inputs are registers,
  and the flow's final setup was +7.6 ps against release 1.2's +7.8 ps.
- Each lane's enable is taken from the buffered copy nearest the gate in its
  own ready cone; lane 3's has the register's polarity and gets an inverter.
- ``busy_tail[1:0]`` are scan registers on the busy synchronizer's clock and
  scan enable, stitched into the chain between the synchronizer and the
  register after it.
- Grid: ``pdngen`` builds the grid again with the new M8 and M9 straps. M1
  to M6 are unchanged, and 24 M7 straps reach further to the outermost M8
  straps, in the same places.

Equivalence of the final netlist with the RTL passes, and the ``frozen``
check (ports, pins, outline, placement) passes against the start.

Sign-off run of the ECO's layout
--------------------------------

``signoff run signoff/sakaraha_ecc_eco.toml --only
slack,power,ir,frozen,equiv`` (run ``eco2``, 19 minutes):

::

    PASS  frozen       4 of 4 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  slack        42 of 42 items passed, 571 s
    PASS  power        4 of 4 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1159 s
    figures: power_mw=153.99 period_ns=0.678 setup_slack_ns=0.015024 hold_slack_ns=0.010914

The drop is 2.0856% on VDD (14.6 mV at lane 7's lower buffer macro) and
1.8993% on VSS (13.3 mV at lane 0's). Setup is +15.0 ps, 0.6 ps under
release 1.2's +15.6 ps, on the same worst path (lane 7's accumulator to
``u_queue.u_mem0``), whose wires to the queue run on M6 and M7 under the
denser M8. Hold is +10.9 ps, as in release 1.2.

The IR goal and the own IR map's ceilings, which were release 1.0's figures
at four times the bumps, move to this run's (2.09%, and 2.09% and 1.90% a
rail). The setup and hold goals stay at release 1.0's.
