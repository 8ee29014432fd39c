# Sakaraha-ECC

Sakaraha-ECC is the read decoder of a tensor-product BCH code for eight flash
channels, hardened as one flat block, `sakaraha_ecc`, in ASAP7 at 1.475 GHz
(678 ps at the slow corner). Eight 32-bit AXI4-Stream lanes bring 1 KB frames
of 68 rows of 128 bits. Each row gives a 16-bit syndrome of a double-error
correcting BCH code over GF(2^8), which is folded into the twelve outer
syndromes of a six-error code over GF(2^16). Two outer decoders solve the key
equation (19 processing elements, one iteration a cycle), walk the rows and
hand each bad row's error syndrome to a closed-form row solver. Two 128-bit
AXI4-Stream ports stream the corrected rows and a status beat. Configuration,
counters and March C- BIST of the 19 SRAM macros are on APB.

| routed layout, cells coloured by unit | static IR drop at full load |
|---|---|
| ![Routed layout](runs/layout.png) | ![IR map](runs/ir_map.png) |

The left picture (`make layout-picture`) is release 1.2's routed block: the
cells of each unit in their own colour (a logic cell without a unit in its
name takes that of the nearest named cell it connects to), the 19 SRAM macros
outlined (lane buffers in the south band, the queue's three in the middle
gap) and the signal pins in black. Wires, the power grid, the M7 reservation,
fillers and taps are not drawn. The right picture (`make ir-map`) is the
static drop on VDD and VSS. Both come from the whole run of commit 1127e0a,
and the whole run of commit 61932b2 drew the same IR map byte for byte
(`runs/release_1_2.rst`).

## Release

Release 1.2, commit 1127e0a, is the released version, and main's head
carries its design: the RTL, layout scripts, tests, views and sign-off
configuration are those of release 1.2. Since commit d4f759c the floorplan
check judges the plan's proof on the first global route, as the plan
defines it. Release 1.2 is rebuilt from a clean checkout of its commit, or
of main, with `make signoff`. From a clean clone of 1127e0a, with
`SIGNOFF_FLAGS=--record`, it gave `SIGNOFF PASS sakaraha_ecc: 30 passed`,
and the release run passed on a later build (`runs/release_1_2.rst`). A
parent's view is in "Sakaraha-ECC integration notes". Earlier releases, the
plans tried for the open item and CI's run times are in `runs/history.rst`.

## Status

Release 1.2 is signed off, with one item of the layout plan open in
`tb/pending`, judged by the project's floorplan check and not by the
sign-off command: its first global route leaves 257 gcell edges over
capacity, and 63 of the router's 223 entries lie in regions planned above
60.6%, so the plan's densities are not proven. On main's head, `make
signoff` from a clean clone of commit d4f759c gave `SIGNOFF PASS
sakaraha_ecc: 31 passed` with the record matched in all 23 figures, its
final DEF byte for byte release 1.2's, and every own script passed; the
release run on that build gave `SIGNOFF PASS sakaraha_ecc: 31 passed` ("Main
at release 1.2 again" in `runs/release_1_2.rst`). CI (`.ci/run`, empty
HOME) passed on a clean clone of commit 2cd6726 in 20 minutes 46 seconds.

Release 1.3 (commit 6ea110b) moved each lane's syndrome vector to the queue
in three 64-bit beats. It passed a whole sign-off from a clean clone of
commit cc7cd88 and cut the first route's entries to 9, 1 of them in such a
region, but it is not released: the proof stayed open on every plan tried,
and a parent would see the output ports' outputs at +0.4 ps of setup
against release 1.2's +24.8 ps ("Release 1.3" in runs/).

## Targets and results

Figures name their source: **M** is the whole sign-off run of `make
signoff` from a clean clone of commit 61932b2 (release 1.2's layout), **O**
the project's own scripts in the same `make signoff`, **F** the flow's own
reports of that build, and **R** the release run on the same build (all in
`runs/release_1_2.rst`). The whole run of commit 1127e0a gave the same
figures. Release 1.3's are in `runs/release_1_3.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps; no worse than release 1.0 (+14.3 ps) | setup slack +15.6 ps (worst of all modes and corners); flow +7.8 ps | M, F |
| core reset input, bound of one period | 678 ps | recovery slack +34.4 ps | M |
| hold, fast corner | 0 ps; no worse than release 1.0 (+10.2 ps) | +10.9 ps; flow +11.2 ps | M, F |
| every port group from a parent's view | 0 ps at slow and fast | lowest +13.3 ps (setup, output-port inputs) and +11.3 ps (hold, APB inputs) | O |
| scan shift, 100 MHz | 10 ns | setup slack +5.75 ns | M |
| clock tree | slew 60 ps, port registers within 33.9 ps (5% of the period) of the mean | 31.0 ps; 19.9 ps (clk, slow) | M |
| clock arrival that the port budgets count from | reported | clk 313.4 ps slow, 203.4 ps fast (mean at the port registers) | M |
| decode latency, no contention | 40 cycles | 34 cycles | M |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | M |
| static IR drop at 1.25x full load | 3% (2.4% at full load); no higher than release 1.0 (0.893% VDD, 0.858% VSS) | 0.735% VDD, 0.777% VSS at full load (an estimate) | M, O |
| power at full load, typical corner | reported | 154.0 mW, each macro at its Liberty power plus the specification's figure (an estimate) | M |
| full-load standard-cell power | no higher than release 1.0 (42.532 mW) | 42.495 mW | O |
| idle standard-cell power | 15% of full load | 2.9% (1.25 of 42.5 mW), no macro enabled | O |
| partial-load standard-cell power | 35% of full load | 17.7% (7.51 of 42.5 mW) | O |
| flops behind clock gates | 90% | 99.1% | O |
| SLVT cells | 28% | 15.5% | O |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um (45,234 um2, goal 45,240) | F, M |
| units in their regions | the plan's ceilings and shares | every region within its ceiling, 93 to 99.9% of each unit's cells inside; 63 entries of the first global route in regions planned above 60.6%, so the densities are not proven, open | F |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes, no power shape or via in them | F |
| cells | ceiling 170,000 (plan 85,000) | 103,800 synthesized, 126,235 placed and routed | M, O |
| router violations, DRC, LVS | none | 0, pass, pass | M |
| scan chains | 16 | 15 on clk at 1,138 to 1,141 flops, 1 on apb_pclk; shift simulation passes | F, O |
| BIST on the final netlist | pass | passes in gate-level simulation | M |
| line and branch coverage | 90% | 99.6%, 99.6% | M |
| mutants caught | 85%, control 70% | 100%, 100% with the probe build; control 95% by the main bench alone, which binds at a release | M, R |
| planted faults | each caught | 10 of 10 | M, R |
| committed LEF and Liberty | equal to the rebuilt views | 4 of 4 | M, R |
| timing models against the flat block | within 5 ps | within 0.53 ps at every corner | O |

## Known weaknesses

- About one three-bit row error in eight is miscorrected, a property of the
  inner code ("Sakaraha-ECC specification").
- The global route leaves 257 gcell edges over capacity (6 in release 1.0),
  most in the queue's channel, where the lanes' 1,536-wire vector bus meets
  the queue, and the wires are 32% longer than release 1.0's.
- The long decoder disable and the held status beat are planted faults with
  gaps in their checks ("Sakaraha-ECC verification", Not checked).
- Power and IR figures are estimates from typical macro views and a simulation
  without cell delays. Sign-off adds the specification's every-cycle figure to
  each macro's Liberty power, so its drop is on the high side.
- The DRC deck runs on 100 of the die's 496 windows. ASAP7 has no LVS deck
  (metal and vias are traced to the cells' pins), and the SRAM stand-ins are
  black boxes.

## Tools and commands

The project needs the machine's `signoff` command, which is the sign-off (only
`SIGNOFF PASS` signs a level off), the tools listed in `tools/README.rst`,
OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 and
GNU make. `tools/` holds all that names a particular tool. The ASAP7 platform
of OpenROAD-flow-scripts is read from `$FLOW_HOME`, and build results go to
`build/`, which may be a link to a cache folder.

- `make ci` is the test command that `.ci/run` calls, with an empty HOME. It
  runs the sign-off command's lock, design, bench, mutant and coverage checks,
  the flow at full size through routing and the ECO, `signoff run --early` on
  the placed DEF, the equivalence check of the last netlist against the RTL,
  and the floorplan and scan check.
- `make signoff` rebuilds the level from a clean checkout to GDS and runs the
  whole sign-off and the project's own checks. `SIGNOFF_FLAGS=--record`
  renews `runs/signoff.csv`.
- `make views` writes the hand-off views (GDS, LEF, Liberty by corner,
  netlist, SPEF, SDC), and `make update-views` copies the abstract and the
  timing models into `views/`.
- `make check-model` checks the timing models against the flat block, and
  `python3 model/ecc_model.py --self-test` checks the reference model.

The documents are in `doc/`, the RTL in `rtl/` (`rtl/files.f`), the
testbenches in `tb/`, the test inputs and planted faults in `tests/`, the SDC
by mode in `constraints/`, the layout scripts by stage in `flow/`, the
project's own checks in `scripts/`, the sign-off configuration and the locked
limits in `signoff/` and the records of the runs in `runs/`.
