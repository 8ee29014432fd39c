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

The left picture (`make layout-picture`) is the routed block of release 1.2:
the cells of each unit in their own colour, the 19 SRAM macros outlined
(lane buffers in the south band, the queue's three in the middle gap) and the
signal pins in black. Logic cells without a unit in their name take the unit
of the nearest named cell they connect to. Wires, the power grid, the M7
reservation, fillers and taps are not drawn. The right picture (`make ir-map`)
is the drop on VDD and VSS from the whole sign-off run's grid analysis. Both
come from the whole run of commit 1127e0a ("Static drop by ECO" in runs/);
the whole run of commit 61932b2 drew the same IR map byte for byte
(`runs/release_1_2.rst`).

## Release 1.2

Release 1.2 is commit 1127e0a. It is release 1.1's layout (commit f96185c:
the frozen RTL of commit cdbafa7 laid out with every unit held to a region
by the data flow, the output stages under their pins on the north edge, the
decoders in the north band, each lane beside its macros, each gather between
its lanes and its output stage, the queue by its macros) with a supply ECO on
the routed database: the macros' M5 straps at 1.08 um in place of 2.16 um,
and 170 clock cells moved off row ends beyond the straps' reach ("Static drop
by ECO" in runs/). A parent that times the block from its models sees every
port group meet its budget, so it needs no margin of its own; the clock pin
is on the south edge, and the timing models are new ("Sakaraha-ECC
integration notes", Changes from 1.1).

Its whole sign-off, `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of 1127e0a, gave `SIGNOFF PASS sakaraha_ecc: 30 passed` and wrote the record.
On a new build machine, `make signoff` from a clean clone of commit 61932b2
(the same layout scripts) with an empty build folder gave `SIGNOFF PASS
sakaraha_ecc: 31 passed`, the record matched in all 23 figures, and every
own script passed. The release run on that build, `signoff run
signoff/sakaraha_ecc.toml --release`, gave `SIGNOFF PASS sakaraha_ecc: 31
passed` under the release bars, with the record matched again
(`runs/release_1_2.rst`).

Release 1.1 stays at commit f96185c and release 1.0 at commit 9f9702d; each
is rebuilt from a clean checkout of its commit with `make signoff`
("Release 1.1" and "Release 1.0" in runs/).

## Status

Release 1.2 is **signed off**: every sign-off check passes at the
requirements' targets and at the goals that bound it at release 1.0's
figures, and its release run passes. One item of the layout plan stays
open in `tb/pending`; its key is the project's own, which the sign-off
command does not judge, and the project's floorplan check reports it as
pending:

- The plan's densities are not proven by its own test: every region but the
  queue's is planned above release 1.0's fullest (60.6%), and the routed
  layout leaves gcell edges over capacity in them (64 in the decoders', 35 in
  the gathers', 3 in the lanes'), though the router ends with no violation
  and every timing check meets its goal. Three plans each of the queue and
  of the gathers were routed ("Placement by regions" in runs/). The
  congestion gathers along the queue's west channel: of the router's 372
  entries in release 1.2's build, 302 lie at x = 120 to 150 um, around the
  channel (x = 131 to 146 um), 37 of them in the north band just above it.
  A trial read the cause: nets from the lane band to the queue climb into
  the north band, because M6 over the lane macros is the only horizontal
  layer ("Static drop by ECO" in runs/). Traced to their units, the nets
  there serve mostly the queue's logic and the four lanes beside the gap
  ("Release 1.2" in runs/). A fourth plan kept global placement out of the
  channel's north end with a soft blockage. Its five trials cut the entries
  in the plan's regions from 102 to 32 at best, but none reached zero (the
  gathers' regions kept 9 to 72), and the three run to the end lost 5 to
  7 ps of the flow's final setup. Sign-off's slack check read +7.9 ps on one
  of them, under the +14.3 ps goal, so the plan was not adopted ("Placement
  by regions" in runs/).

Release 1.2 is released in spite of it because it serves the parent better
than release 1.0: every port group meets its budget from a parent's view
(1.0's output ports missed by 9.5 ps), at equal or better setup, hold, drop
and full-load power. What it gives up against 1.0 is
the plan's proof above, 257 gcell edges over capacity at global route
against 6, wires 32% longer, the flow's own final setup (+7.8 ps against
+11.2 ps, though sign-off reads +15.6 against +14.3), and 6.9 ps of the
core reset's recovery slack (+34.4 ps against +41.3 ps). Release 1.0 signed
off with nothing open.

Known weaknesses, listed with their runs in the documents:

- About one three-bit row error in eight is miscorrected, a property of the
  inner code ("Sakaraha-ECC specification").
- The router's global route leaves 257 gcell edges over capacity, most in
  the queue's channel and over the macros' pin edges, against 6 in release
  1.0; the wires are 32% longer.
- The flow's own final setup (+7.8 ps) is below release 1.0's (+11.2 ps),
  though sign-off reads +15.6 ps; sign-off's worst path runs from lane 7's
  accumulator to the queue's first macro.
- Two planted faults show gaps in their checks: the long decoder disable
  misses a fault on lanes whose frames never reach the head of the frame
  order while both decoders are off, and the held status beat's fault is
  caught by other runs too ("Sakaraha-ECC verification", Not checked).
- Power and IR figures are estimates: the macros have typical views only,
  and the activity comes from a simulation without cell delays. Sign-off
  counts each macro at its Liberty power at the workload's activity plus
  the specification's every-cycle figure, which the limits add (about
  6.6 mW for a lane buffer where the requirements count 2.5 mW), so its
  drop is on the high side.
- The DRC deck runs on 100 of the die's 496 windows, and ASAP7 has no LVS
  deck (metal and vias are traced to the cells' pins); the SRAM stand-ins are
  black boxes.

## Targets and results

Figures name their source: **M** is the whole sign-off run of `make
signoff` from a clean clone of commit 61932b2 (release 1.2's layout), **O**
the project's own scripts in the same `make signoff`, **F** the flow's own
reports of that build, and **R** the release run on the same build (all in
`runs/release_1_2.rst`). The whole run of commit 1127e0a gave the same
figures.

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
| units in their regions | the plan's ceilings and shares | every region within its ceiling, 93 to 99.9% of each unit's cells inside; densities not proven by a clean global route, open | F |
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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, code and decoding, interface, design review, verification, integration notes |
| `model/` | reference model of the code and the decoder (Python) |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | top-level testbench, unit benches, macro simulation models (a locked copy) and `tb/pending`, the open items |
| `tests/` | test inputs the project writes (`tests/cases/`), the four-state reset check and the planted faults (`tests/faults/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, clock, routing, ECO, final, views |
| `scripts/` | the project's own checks: floorplan and scan targets, flow reports, scan shift, power figures, IR map, Vt and gating figures, clock report, timing models against the flat block and against an older release |
| `signoff/` | sign-off configuration and the locked limits; open items stand in `tb/pending` |
| `views/` | the released abstract (LEF) and timing models (Liberty, slow, typical and fast), generated by `make views` |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions and which runs each step |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off: only `SIGNOFF PASS`
signs a level off), the tools listed in `tools/README.rst`, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3 and GNU make.
The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`.

- `make ci` is the test command. It runs the sign-off command's lock,
  design, bench, mutant and coverage checks side by side with the layout
  half: the flow at full size through detailed routing and the ECO, the flow
  report check, `signoff run --early` on the placed DEF, the equivalence check
  of the last netlist against the RTL, and the floorplan and scan check.
  `.ci/run` installs what it needs and calls it, with an empty HOME. From
  clean clones, with other runs sharing the machine, it passed in 28 min 47 s
  at commit 69f50a6 and in 39 min 24 s at commit 0e768d0, whose probe build
  runs inside the mutant and coverage checks; the layout half took about
  13 minutes and the mutant check bound both. With seven jobs for the
  function checks, CI passed in 987 s (16 min 27 s) at commit 37c399f, and
  in 1,863 s (31 min) from a clean clone of commit 1127e0a, in 1,232 s
  (20 min 32 s) from a clean clone of commit 2ba51d9 and in 927 s (15 min
  27 s) from a clean clone of commit c321518, each with an empty HOME.
- `make signoff` rebuilds the level from a clean checkout to GDS and runs the
  whole sign-off and the project's own checks; `SIGNOFF_FLAGS=--record`
  renews `runs/signoff.csv`.
- `make views` writes the hand-off views (GDS, LEF, Liberty by corner,
  netlist, SPEF, SDC), and `make update-views` copies the abstract and the
  timing models into `views/`.
- `make check-model` times each timing model in a parent against the flat
  block.
- `python3 model/ecc_model.py --self-test` checks the reference model.

Build results go to `build/`, which may be a link to a cache folder.
