History of releases and CI runs
===============================

Releases 1.0 and 1.1
--------------------

Release 1.0 is commit 9f9702d and signed off with nothing open. Release 1.1
is commit f96185c, the frozen RTL of commit cdbafa7 laid out with every unit
held to a region by the data flow: the output stages under their pins on the
north edge, the decoders in the north band, each lane beside its macros, each
gather between its lanes and its output stage, and the queue by its macros.
Each release is rebuilt from a clean checkout of its commit with
``make signoff`` ("Release 1.0" and "Release 1.1").

Release 1.2
-----------

Release 1.2 is commit 1127e0a. It is release 1.1's layout with a supply ECO
on the routed database: the macros' M5 straps at 1.08 um in place of
2.16 um, and 170 clock cells moved off row ends beyond the straps' reach
("Static drop by ECO"). A parent that times the block from its models sees
every port group meet its budget, so it needs no margin of its own. The clock
pin is on the south edge, and the timing models are new ("Sakaraha-ECC
integration notes", Changes from 1.1).

Its whole sign-off, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 1127e0a, gave ``SIGNOFF PASS sakaraha_ecc: 30 passed`` and wrote the
record. On a new build machine, ``make signoff`` from a clean clone of commit
61932b2 (the same layout scripts) with an empty build folder gave
``SIGNOFF PASS sakaraha_ecc: 31 passed``, the record matched in all 23
figures, and every own script passed. The release run on that build,
``signoff run signoff/sakaraha_ecc.toml --release``, gave ``SIGNOFF PASS
sakaraha_ecc: 31 passed`` under the release bars, with the record matched
again ("Release 1.2"). The whole run of commit 61932b2 drew the IR map of
commit 1127e0a's whole run byte for byte.

Release 1.2 was released with its plan's proof open (below) because it
serves the parent better than release 1.0: every port group meets its budget
from a parent's view (1.0's output ports missed by 9.5 ps), at equal or
better setup, hold, drop and full-load power. What it gives up against 1.0
is the plan's proof, 257 gcell edges over capacity at global route against
6, wires 32% longer, the flow's own final setup (+7.8 ps against +11.2 ps,
though sign-off reads +15.6 against +14.3), and 6.9 ps of the core reset's
recovery slack (+34.4 ps against +41.3 ps).

Release 1.4
-----------

Release 1.4 is commit 8e24bcc: the design, layout scripts and sign-off
configuration of commit 7faf149 with the record its whole sign-off wrote. It
is release 1.2's routed database with a functional ECO of 15 cells that
mends two RTL faults (STATUS between BIST busy and done, and a disabled lane
taking one more frame), the supply grid's M8 and M9 straps built again for
VDD and VSS bumps alternating at 50 um, and 4,330 SLVT logic cells with
setup slack to spare swapped in place for RVT ("Release 1.4").

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 7faf149
gave ``SIGNOFF PASS sakaraha_ecc: 31 passed`` and wrote the record, with
every own script passing. The release run on that build, at commit 8e24bcc,
gave ``SIGNOFF PASS sakaraha_ecc: 32 passed`` under the release bars, with
the record matched in all 23 figures. Against release 1.2 it keeps the
latency (34 cycles) and the frame interval (41.14 cycles) and the plan's
open proof; setup is +15.0 ps against +15.6 ps (the denser M8 straps over
the worst path's M7 wires), hold +10.9 ps as before, and the drop 2.08% on
VDD and 1.90% on VSS with 9 bumps a rail on the 50 um array, where release
1.2's 0.73% and 0.78% were read with 36 feed points a rail on a 25 um
checkerboard.
Release 1.3 (commit 6ea110b) was not released ("Release 1.3").

Plans tried for the regions' proof
----------------------------------

Release 1.2's open item, ``floorplan:regions_proof``, is the plan's own
test of its densities. Three plans each of the queue and of the gathers were
routed ("Placement by regions"). The congestion gathers along the queue's
west channel. Of the router's 372 entries in release 1.2's build, 302 lie at
x = 120 to 150 um, around the channel (x = 131 to 146 um), 37 of them in the
north band just above it. A trial read the cause: nets from the lane band to
the queue climb into the north band, because M6 over the lane macros is the
only horizontal layer ("Static drop by ECO"). Traced to their units, the nets
there serve mostly the queue's logic and the four lanes beside the gap
("Release 1.2").

A fourth plan kept global placement out of the channel's north end with a
soft blockage. Its five trials cut the entries in the plan's regions from 102
to 32 at best, but none reached zero (the gathers' regions kept 9 to 72), and
the three run to the end lost 5 to 7 ps of the flow's final setup. Sign-off's
slack check read +7.9 ps on one of them, under the +14.3 ps goal, so the plan
was not adopted ("Placement by regions").

CI run times
------------

CI passed at each commit below in the time given. From 37c399f on, the
function checks run with seven jobs.

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - conditions
   * - 69f50a6
     - 28 min 47 s
     - clean clone, other runs sharing the machine. The layout half took
       about 13 minutes and the mutant check bound the run.
   * - 0e768d0
     - 39 min 24 s
     - clean clone, other runs sharing the machine, the probe build running
       inside the mutant and coverage checks. The layout half took about
       13 minutes and the mutant check bound the run.
   * - 37c399f
     - 987 s (16 min 27 s)
     - seven jobs for the function checks
   * - 1127e0a
     - 1,863 s (31 min)
     - clean clone, empty HOME
   * - 2ba51d9
     - 1,232 s (20 min 32 s)
     - clean clone, empty HOME
   * - c321518
     - 927 s (15 min 27 s)
     - clean clone, empty HOME
   * - 2239235
     - 1,362 s (22 min 42 s)
     - clean clone, empty HOME, a layout trial running beside it; the first run with the unit benches and the lane stall check
   * - 2cd6726
     - 1,246 s (20 min 46 s)
     - clean clone, empty HOME, main back at release 1.2's design, a whole sign-off running beside it
   * - 040ba72
     - 1,107 s (18 min 27 s)
     - clean clone, empty HOME, release 1.4's ECO from a fresh start build, with make unit; a whole sign-off running beside it
   * - d292cb6
     - 1,131 s (18 min 51 s)
     - clean clone, empty HOME, on a new build machine; the whole sign-off of release 1.4 running beside it
   * - 7faf149
     - 1,284 s (21 min 24 s)
     - clean clone, empty HOME, with release 1.4's leakage stage; a whole sign-off running beside it
   * - a254238
     - 1,286 s (21 min 26 s)
     - clean clone, empty HOME, release 1.4 as released (records and documents changed since 7faf149)
