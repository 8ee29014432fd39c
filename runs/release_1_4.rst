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

Whole sign-off of commit d292cb6
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
d292cb6 with an empty build folder, on a new build machine, from 02:23 to
04:23 on 2026-12-24, with CI running beside it for its first 19 minutes.
The sign-off command passed every check (``SIGNOFF PASS sakaraha_ecc: 31
passed; not applicable: antenna, levels, record``), with setup +15.024 ps
and hold +10.914 ps, but one of the project's own scripts failed::

    POWER FIGURES FAIL: full-load standard-cell power is 42.541 mW, above 42.532 mW

The bound is release 1.0's figure. Release 1.2's database (the start), with
its own netlist on the same bench, reads 42.495 mW. By the power report's
groups the rise of 46 uW is mostly switching power: 24 uW on logic nets and
16 uW on clock nets, the rest internal power of the clock cells and
registers, while leakage stays within 0.1 uW. The M7 wires of those nets lie
under the denser M8 straps. The record of that run was not kept.

The leakage stage
-----------------

The stage (``eco/leakage.tcl``; "Sakaraha-ECC specification", Functional
ECO) was built on that build, each try read at the flow's own extraction
(setup and hold in ps, leakage of the logic cells at the typical corner
without activity, 141.1 uW before the stage):

.. list-table::
   :header-rows: 1

   * - try
     - cells to RVT
     - setup
     - hold
     - logic leakage (uW)
     - result
   * - all SLVT cells whose outputs have 100 ps, given back under 60 ps
     - 3,569
     - 6.23
     - not read
     - not read
     - the stage's setup check failed: a swapped cell's new input capacitance
       loads a net of a nearly critical path
   * - the same, and none on a net under 40 ps
     - 3,321
     - 6.86
     - 4.9
     - not read
     - 2,600 of the candidates were clock buffers, whose pins carry the clock
       gates' setup slack; ``apb_pclk``'s were swapped and its scan shift
       lost 6 ps of hold. Cells with a pin on a clock net are left alone
       since, and the stage checks hold
   * - the same without clock cells
     - 933
     - 6.86
     - 11.16
     - 133.5
     - too few: the swap of a whole group takes several cells of a path
       under the floor together, and both go back
   * - one cell at a time, the most slack first, from 45 ps, floor 30 ps,
       none on a net under 30 ps
     - 4,734
     - 6.71
     - 11.16
     - 101.2
     - lane 7's worst path lost 0.15 ps: a swapped cell on a side input of
       ``_110862_`` raised the slew that the timer takes as the worst over
       its inputs from 40.04 to 40.84 ps
   * - the same, and none driving a cell whose outputs have under 30 ps
       (adopted)
     - 4,330
     - 6.86
     - 11.16
     - 104.3
     - the power figures read 42.351 mW (``POWER FIGURES PASS``)

A sign-off run of the adopted stage, ``signoff run
signoff/sakaraha_ecc_eco.toml --only frozen,slack,electrical,power,ir,corners``
(run ``vt1``, 19 minutes), passed every check it ran: setup +15.024 ps and
hold +10.914 ps, as before the stage, and a drop of 2.08% on VDD and 1.90%
on VSS. The ``frozen`` check passes with the cells' new masters, since no
cell moves. The stage takes about a minute, and its choice is the same in
every run at the same thread count (4,330 cells in each of three runs).

Whole sign-off of commit 7faf149
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
7faf149 with an empty build folder, from 05:17 to 07:27 on 2026-12-24, with
CI running beside it for its first 21 minutes. A first call on the same
clone with ``SIGNOFF_FLAGS="--record --release"`` had built the layout and
views and run the own scripts, but the sign-off command refused the pair of
options at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); the run below started again from
an empty build. The leakage stage swapped the same 4,330 cells. The sign-off
command's summary lines, in the order they came::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  frozen       4 of 4 items passed, 353 s
    PASS  crossings    6 of 6 items passed, 592 s
    PASS  lvs          7 of 7 items passed, 719 s
    PASS  equiv        6 of 6 items passed, 1217 s
    PASS  electrical   13 of 13 items passed, 1493 s
    PASS  parasitics   3 of 3 items passed, 1495 s
    PASS  slack        42 of 42 items passed, 1499 s
    PASS  corners      11 of 11 items passed, 1499 s
    PASS  grid         7 of 7 items passed, 1559 s
    PASS  rtl          6 of 6 items passed, 2627 s
    PASS  macros       11 of 11 items passed, 3283 s
    PASS  coverage     3 of 3 items passed, 3359 s
    PASS  bench        16 of 16 items passed, 3572 s
    PASS  power        4 of 4 items passed, 3845 s
    PASS  exceptions   3 of 3 items passed, 3937 s
    PASS  clocks       16 of 16 items passed, 3938 s
    PASS  constrained  19 of 19 items passed, 3938 s
    PASS  sdc          21 of 21 items passed, 3939 s
    PASS  routing      6 of 6 items passed, 3980 s
    PASS  ir           2 of 2 items passed, 4164 s
    PASS  gatesim      24 of 24 items passed, 4303 s
    PASS  drc          3 of 3 items passed, 4852 s
    PASS  mutants      2 of 2 items passed, 4973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1552 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable: antenna, levels, record

Figures of the run (``runs/signoff.csv`` and the run's report): setup
+15.024 ps (lane 7's accumulator to ``u_queue.u_mem0``, as before the leakage
stage), hold +10.914 ps, recovery +33.5 ps, scan shift +5.75 ns, power 153.80
mW, drop 2.0841% on VDD (14.6 mV at lane 7's lower buffer macro) and 1.898%
on VSS (13.3 mV at lane 0's), 4,330 cells resized, 15 added and none moved
against the start, clock slew 30.9 ps and port skew 19.9 ps, coverage 99.6%
of lines and branches, mutants 29 of 30 (survivor 23) and control 19 of 20
(survivor 93 by the main bench alone), faults 10 of 10. Every own script
passed::

    SCAN SHIFT PASS
    POWER FIGURES PASS      full load 42.351 mW, partial 17.6%, idle 2.8%
    IR MAP PASS
    RESET XCHECK PASS
    OWN FIGURES PASS        SLVT 12.0%, gated flops 99.1%, 126,250 cells
    CLOCK REPORT DONE
    MODEL CHECK PASS        models within 0.60 ps of the flat block

Release run
-----------

``signoff run signoff/sakaraha_ecc_eco.toml --release -j 4 --out
build/signoff/release`` ran on the same build in the same clone, brought
forward to commit 8e24bcc (which adds only records and documents, among them
the renewed ``runs/signoff.csv``), from 07:48 to 09:16 on 2026-12-24 under
version 1.6d of the sign-off command. It passes every check under the release
bars and matches the record in all 23 figures. Lines cut from its output::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 437 s
    PASS  slack        42 of 42 items passed, 1601 s
    PASS  power        4 of 4 items passed, 2627 s
    PASS  coverage     3 of 3 items passed, 2720 s
    PASS  ir           2 of 2 items passed, 2839 s
            note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 108 points of power.sources
    PASS  gatesim      24 of 24 items passed, 3044 s
    PASS  drc          3 of 3 items passed, 3536 s
    PASS  mutants      2 of 2 items passed, 3738 s
            note: survivor 23 (all): rtl/ecc_lane.sv:653: g_lane[0].u_lane.ready_q inverted in '~ready_q', in the logic of g_lane[0].u_lane.ready_q
            note: survivor 93 (control): rtl/ecc_port_gather.sv:128: g_port[1].u_gather.slot_hit[4] stuck at 0 in 'if (rst || slot_clear[t]) begin', in the logic of g_port[1].u_gather.table_rows
            note: survivor 108 (control): rtl/ecc_apb.sv:167: u_apb.gate_open stuck at 1
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       10 of 10 items passed, 1677 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sakaraha_ecc: 32 passed; not applicable: antenna, levels

    mutants   all       96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    coverage  lines     99.641 % (at least 90), 1109 of 1113 covered
    coverage  branches  99.598 % (at least 90), 496 of 498 covered
    ir        drop/VDD  2.0841 % (at most 2.4), 14.6 mV at g_lane[7].u_lane.u_buf_lo.u_ram
    ir        drop/VSS  1.898 % (at most 2.4), 13.3 mV at g_lane[0].u_lane.u_buf_lo.u_ram

Every other check (size, placement, design, structure, grid, crossings,
equiv, lvs, parasitics, electrical, corners, macros, rtl, bench,
constrained, exceptions, clocks, sdc, routing) passed as well, with setup
+15.024 ps and hold +10.914 ps as in the whole run. Under the release bars the
mutant check counts the main bench alone: besides mutants 23 and 93, which
unit benches catch ("Sakaraha-ECC verification", Draw on release 1.4's RTL),
control mutant 108, ``gate_open`` stuck at 1 (mutant 109 of earlier draws),
survives there; the probe build catches it, which counts in the whole run
but not at a release.

The one open item, the plan's proof (``floorplan:regions_proof`` in
``tb/pending``), has a key of the project's own, which the command does not
judge, so the release run's pass leaves it open, as for release 1.2.
