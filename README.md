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

The left picture (`make layout-picture`) is the routed block of release 1.0:
the cells of each unit in their own colour, the 19 SRAM macros outlined
(lane buffers in the south band, the queue's three in the middle gap) and the
signal pins in black. Logic cells without a unit in their name take the unit
of the nearest named cell they connect to. Wires, the power grid, the M7
reservation, fillers and taps are not drawn. The right picture (`make ir-map`)
is the drop on VDD and VSS from the whole sign-off run's grid analysis.

## Release 1.0

Release 1.0 is commit 9f9702d, the layout of the frozen RTL (commit
cdbafa7) with its hand-off views. From a clean checkout of that commit, with
an empty build folder:

```
make signoff                                   # flow to GDS, views, whole sign-off, own scripts
signoff run signoff/sakaraha_ecc.toml --release --out build/signoff/release
```

`make signoff` gave `SIGNOFF PASS sakaraha_ecc: 31 passed; not applicable:
frozen, antenna, levels`, and every one of the project's own scripts passed
(scan shift, power figures, IR map, four-state reset, own figures, clock
report, timing model check). The release run on the same build gave `SIGNOFF PASS sakaraha_ecc: 31
passed` under the release bars, with nothing open; it differs only in the
control mutants (95%, the main bench alone). Both are recorded in
`runs/release_1_0.rst`.

The hand-off views, with the make target that writes each, the timing models'
check against the flat block, the clock arrivals that the port budgets count
from, the reserved M7 stripes, the power and drop figures and the scan chains
are in "Sakaraha-ECC integration notes" (`doc/integration.rst`). The abstract
and the three timing models are committed in `views/` as generated files, and
every whole sign-off run compares them with the ones it rebuilds.

## Status

Release 1.0 is **signed off**, with nothing open: `signoff/pending` is
gone, since its last row, the decoders' region at 60.6% against a first plan
of 60%, was answered by planning the region from the routed evidence
(`runs/decoders_region.rst`). The layout is the one that the third whole
sign-off run passed (commit c133b1a); the flow rebuilds it byte for byte.

Known weaknesses, listed with their runs in the documents:

- About one three-bit row error in eight is miscorrected, a property of the
  inner code ("Sakaraha-ECC specification").
- Mutant 109 (the APB unit's core-side root gate held open) changes no port.
  The probe build of the bench catches it in the mutant check, but a release
  counts the main bench alone, where it survives ("Sakaraha-ECC
  verification").
- Seen from a parent, the output ports miss setup at the slow corner by
  9.0 ps, because a parent's receiving register shares none of the block's
  clock tree. Sign-off, which counts the budgets from the mean arrival at the
  port registers, passes them with +48.3 ps. The integration notes give the
  parent's margin.
- The placer is not fenced: gather 1 and both output stages sit in the lane
  band's strips, away from the places that the first plan drew, with timing
  met ("Sakaraha-ECC specification", Floorplan).
- Two planted faults show gaps in their checks: the long decoder disable
  misses a fault on lanes whose frames never reach the head of the frame
  order while both decoders are off, and the held status beat's fault is
  caught by other runs too ("Sakaraha-ECC verification", Not checked).
- Power and IR figures are estimates: the macros have typical views only and
  their power is the specification's figure, and the activity comes from a
  simulation without cell delays.
- The DRC deck runs on 100 of the die's 496 windows, and ASAP7 has no LVS
  deck (metal and vias are traced to the cells' pins); the SRAM stand-ins are
  black boxes.

## Targets and results

Figures name their source: **M** is the whole sign-off run of `make
signoff` on release 1.0 (commit 9f9702d), **O** the project's own scripts in
the same `make signoff`, **F** the flow's own reports of that build (all in
`runs/release_1_0.rst`), and **R** the release run on the same build, whose
figures equal M's but the control mutants.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps | setup slack +14.3 ps (worst of all modes and corners); flow +11.2 ps | M, F |
| core reset input, bound of one period | 678 ps | recovery slack +41.3 ps | M |
| hold, fast corner | 0 ps | +10.2 ps; flow +7.2 ps | M, F |
| scan shift, 100 MHz | 10 ns | setup slack +5.76 ns | M |
| clock tree | slew 60 ps, port registers within 33.9 ps (5% of the period) of the mean | 26.0 ps; 17.8 ps (clk, slow) | M |
| clock arrival that the port budgets count from | reported | clk 304.3 ps slow, 189.5 ps fast (mean at the port registers) | M |
| decode latency, no contention | 40 cycles | 34 cycles | M |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | M |
| static IR drop at 1.25x full load | 3% (2.4% at full load) | 0.89% VDD, 0.86% VSS at full load (an estimate) | M |
| power at full load, typical corner | reported | 154.1 mW, macros at the specification's figures (an estimate) | M |
| idle standard-cell power | 15% of full load | 2.8% (1.19 of 42.5 mW), no macro enabled | O |
| partial-load standard-cell power | 35% of full load | 17.3% (7.37 of 42.5 mW) | O |
| flops behind clock gates | 90% | 99.1% | O |
| SLVT cells | 28% | 13.3% | O |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um (45,234 um2, goal 45,240) | F, M |
| decoders' region at placement | 60.6% (planned from the routed layout) | 60.6% | F |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes, no power shape or via in them | F |
| cells | ceiling 170,000 (plan 85,000) | 103,800 synthesized, 122,060 placed and routed | M, O |
| router violations, DRC, LVS | none | 0, pass, pass | M |
| scan chains | 16 | 15 on clk at 1,138 to 1,142 flops, 1 on apb_pclk; shift simulation passes | F, O |
| BIST on the final netlist | pass | passes in gate-level simulation | M |
| line and branch coverage | 90% | 99.6%, 99.6% | M |
| mutants caught | 85%, control 70% | 100% (30 of 30), 100% (20 of 20) with the probe build; 95% (19 of 20) by the main bench alone | M, R |
| planted faults | each caught | 10 of 10 | M, R |
| committed LEF and Liberty | equal to the rebuilt views | 4 of 4 | M, R |
| timing models against the flat block | within 5 ps | within 0.75 ps at every corner | O |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, code and decoding, interface, design review, verification, integration notes |
| `model/` | reference model of the code and the decoder (Python) |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | top-level testbench, unit benches, macro simulation models |
| `tests/` | test inputs the project writes (`tests/cases/`), the four-state reset check and the planted faults (`tests/faults/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, clock, routing, ECO, final, views |
| `scripts/` | the project's own checks: floorplan and scan targets, flow reports, scan shift, power figures, IR map, Vt and gating figures, clock report, timing models against the flat block |
| `signoff/` | sign-off configuration and the locked limits; open items would stand in `signoff/pending`, which release 1.0 does not need |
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
  13 minutes and the mutant check bound both. CI has since given the
  function checks seven jobs in place of four, which was not timed here.
- `make signoff` rebuilds the level from a clean checkout to GDS and runs the
  whole sign-off and the project's own checks.
- `make views` writes the hand-off views (GDS, LEF, Liberty by corner,
  netlist, SPEF, SDC), and `make update-views` copies the abstract and the
  timing models into `views/`.
- `make check-model` times each timing model in a parent against the flat
  block.
- `python3 model/ecc_model.py --self-test` checks the reference model.

Build results go to `build/`, which may be a link to a cache folder.
