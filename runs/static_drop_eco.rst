Static drop by ECO
==================

Release 1.1's whole sign-off run missed one goal: the static drop at full
load was 0.904% on VSS against release 1.0's 0.893% on its worst rail, and
the own IR map's ceiling of 0.858% on VSS failed with it ("Release 1.1").
This record gives the cause, the two flow-level attempts that were rejected,
the supply ECO that was adopted, and the whole sign-off run of the layout
that it gives.

Cause
-----

Read from release 1.1's sign-off grid analysis (its instance currents and
the node voltages of each rail), with two diagnostic replays of that same
analysis in a scratch folder, on the same instance power, with one change
each. The replays are a diagnostic only; the figures that decide are the
whole run's below. The scratch folders were on a build machine that has
since been replaced and are not kept.

- A lane buffer's macro draws the most current of any instance, about
  6.6 mW each at full load in the sign-off grid analysis: 4.11 mW of Liberty
  power at the workload's activity plus the 2.5 mW every-cycle figure that
  the locked limits add to each such macro ("Release 1.2"). Its supply pins
  are M4 rails, which reach the core grid's M6 only through the macro
  grid's M5 straps, at the core's pitch of 2.16 um. Lane 7's lower macro's
  pins read 6.06 mV on VSS. Zeroing the power of every standard cell near
  that macro took it only to 5.78 mV: the macro's own current through its
  straps sets the drop. Halving the macros' strap pitch to 1.08 um on the
  same layout took it to 5.44 mV.
- The worst VSS pin, 6.33 mV, was a clock leaf buffer at the east end of a
  row beside lane 5's macro (x = 213.84 um): the row's last core M5 strap
  stands at 212.43 um and the row ends at 214.43 um, so the buffer drew its
  current along the M1 and M2 rails alone. 170 clock cells stood at such
  row ends, more than half a strap pitch beyond the outermost strap of a
  supply.

Rejected attempts at the flow's grid stage
------------------------------------------

Both were judged on a full flow run, with ``signoff run --only slack`` and
the replayed drop analysis.

- Macro straps at 1.08 um from the grid stage on, and the clock stage told
  to keep clock cells off row ends: sign-off setup +14.7 ps and hold
  +10.5 ps, but full-load standard-cell power 45.03 mW against the bound of
  42.532 mW, SLVT 19.1%, two clock cells back at row ends after repair, and
  global-route overflow of 364 to 473 edges. The placement is not release
  1.1's: with M5 denser over the lanes the placer and repair took another
  path. Rejected on power.
- The same with the queue's three macros kept at 2.16 um, to free the
  channel: sign-off setup +10.4 ps, under release 1.0's +14.3 ps. Rejected
  on setup. The overflow in decoder 0's region comes from vertical edges at
  y = 87 um over the queue's channel (x = 131 to 146 um): lane-band nets to
  the queue climb into the north band, because M6 over the lane macros is
  the only horizontal layer there.

The supply ECO
--------------

The ECO stage (``make eco``) now begins with a supply ECO on the routed
database, before its timing repair: the grid is built again with the
macros' M5 straps at 1.08 um (the core's stay at 2.16 um), the signal nets
that the new straps cross lose their wires, the clock cells at row ends
move inward onto legal sites with every other cell held, and the router
routes them again. The placement, the clock tree and every other wire are
release 1.1's, so timing and power move only by the rerouted nets. The
supply grid is one procedure shared by the grid stage and the ECO
("Sakaraha-ECC specification", Routing, grid and drop), and the grid and routing
stages' DEFs were seen to be byte for byte release 1.1's.

In the whole run's build:

.. code-block:: text

   eco: 245 M5 straps added over the macros to 538
   eco: 692 signal nets cross the new straps
   eco: 170 clock cells moved off 3107 row ends
   eco: 688 crossed nets lost their wires
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report: setup +7.8 ps, hold +11.2 ps (release 1.1: +6.9
and +11.2 ps).

The own figures (``make own-figures``) now count clock cells at row ends
beyond half a strap pitch and fail on any. On release 1.1's final database
the check failed with 170 such cells, as it should; on the ECO's layout it
reads 0.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
1127e0a, with an empty build folder, eight flow threads and ``-j 4``:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sakaraha_ecc: 30 passed; not applicable: frozen, antenna, levels, record
   VDD Worstcase IR drop: 5.14e-03 V, 0.73 %   (lane 7's lower buffer macro)
   VSS Worstcase IR drop: 5.44e-03 V, 0.78 %   (lane 7's lower buffer macro)

The own scripts on the same build all passed (SCAN SHIFT, POWER FIGURES,
IR MAP, RESET XCHECK, OWN FIGURES, MODEL CHECK); the lowest port group from
a parent's view is +13.25 ps (slow setup, output-port inputs).

Against release 1.1's whole run:

- setup +15.6 ps (1.1: +14.5), hold +10.9 ps (1.1: +10.8);
- drop 0.73% VDD, 0.78% VSS (1.1: 0.79%, 0.90%);
- cells 126,235 (1.1: 126,191), SLVT 15.5%, gated flops 99.1%;
- partial load 17.7%, idle 2.9% of full load; full-load cell power within
  the bound of 42.532 mW (POWER FIGURES PASS).

No release run (``--release``) was made on this layout in the session of
this run, for lack of time. A later whole run from a clean clone of commit
61932b2 on a new build machine gave the same figures, and the release run
followed on that build ("Release 1.2").
