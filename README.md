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

![Routed layout](runs/layout.png)

The picture (`make layout-picture`, the layout of runs S2 and S3 below) shows the routed
block: the lane band with its 16 buffer macros
and the queue's three macros in the south, the decoders in the north, and the
M7 stripes reserved for the host-data bus.

## Status

The block is **signed off**: the third whole sign-off run gave `SIGNOFF
PASS sakaraha_ecc: 29 passed` (commit c133b1a, `runs/signoff_third.rst`),
with every recorded figure equal to `runs/signoff.csv`. One figure of our own,
which the sign-off command does not judge, stays open (below).

The layout is that of the frozen RTL (commit cdbafa7), built by the flow from
a clean build folder. The second whole sign-off run (commit eb43955, with
`--record`, `runs/signoff_second.rst`) passed every check but the record's
own pending row, which it made needless by writing `runs/signoff.csv`; the
row was removed. The project's own scripts (`make signoff`'s second half)
pass on the same layout: scan shift through all 16 chains, the four-state
reset check, the three power figures, the IR map, utilization, Vt mix and
clock gating, and the clock insertion and skew report. `make ci` (through
`.ci/run`, with an empty HOME) passed from a clean clone of commit 1dbf8ba in
37 min 21 s, and its final DEF was byte for byte the one signed off.

Open items:

- `floorplan_decoders_region` (`signoff/pending`, a figure of our own): the
  decoders' region is 60.6% full at placement against the 60% that the
  specification plans. Region, blockage and column changes missed it; one
  site of padding on every decoder cell met it (59.1%) but took the core
  reset input from +39.7 to +5.2 ps and the core's worst path from +11.2 to
  +7.6 ps at the flow's final stage, so the floorplan stays without it
  (`runs/decoders_region.rst`).

Flat timing across a hierarchy does not apply: `sakaraha_ecc` is one flat
level, so its sign-off timing is already flat.

Known weaknesses: about one three-bit row error in eight is miscorrected
(a property of the inner code, see "Sakaraha-ECC specification"); two
mutants survive that no port can show (the core reset synchronizer's first
stage, from an earlier draw, and the APB unit's core-side root gate held open,
which survived the second whole run's draw); see "Sakaraha-ECC verification".
The power and IR figures are estimates: the macros have typical views only
and their power is the specification's figure, and the activity comes from a
simulation without cell delays. The DRC deck ran on 100 of the die's 496
windows, and ASAP7 has no LVS deck (metal and vias were traced to the cells'
pins); the SRAM stand-ins are black boxes.

## Targets and results

Figures name their source: **S2** is the second whole sign-off run (commit
eb43955, `runs/signoff_second.rst`), **S3** the third (commit c133b1a,
`runs/signoff_third.rst`), **O** the project's own scripts on the same layout
(`runs/signoff_second.rst`), **F** the flow's own reports of that layout
(`runs/runs.rst`). All are of one layout, the frozen RTL's.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps | setup slack +14.3 ps (worst of all modes and corners); flow +11.2 ps | S2, S3, F |
| core reset input, bound of one period | 678 ps | recovery slack +41.3 ps | S2, S3 |
| hold, fast corner | 0 ps | +10.2 ps; flow +7.2 ps | S2, S3, F |
| scan shift, 100 MHz | 10 ns | setup slack +5.76 ns | S2, S3 |
| clock tree | slew 60 ps, port registers within 33.9 ps (5% of the period) of the mean | 26.0 ps; 17.8 ps (clk, slow) | S2, S3 |
| clock insertion at the port registers and macros | reported | clk mean 337.3 ps (input registers), 331.6 (output registers), 318.0 (macros, spread 78.6), slow corner | O |
| decode latency, no contention | 40 cycles | 34 cycles | S2, S3 |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | S2, S3 |
| static IR drop at 1.25x full load | 3% (2.4% at full load) | 0.89% VDD, 0.86% VSS at full load (an estimate) | S2, S3 |
| power at full load, typical corner | reported | 154.1 mW, macros at the specification's figures | S2, S3 |
| idle standard-cell power | 15% of full load | 2.8% (1.19 of 42.5 mW) | O |
| partial-load standard-cell power | 35% of full load | 17.3% (7.37 of 42.5 mW) | O |
| flops behind clock gates | 90% | 99.1% | O |
| SLVT cells | 28% | 13.3% | O |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um | F |
| decoders' region at placement | 60% | 60.6% (open) | F |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes, no power shape or via in them | F |
| cells | ceiling 170,000 (plan 85,000) | 103,800 synthesized, 122,060 placed and routed | S2, S3, O |
| router violations, DRC, LVS | none | 0, pass, pass | S2, S3 |
| scan chains | 16 | 15 on clk at 1,138 to 1,142 flops, 1 on apb_pclk; shift simulation passes | F, O |
| BIST on the final netlist | pass | passes in gate-level simulation | S2, S3 |
| line and branch coverage | 90% | 99.6%, 99.6% | S2, S3 |
| mutants caught | 85%, control 70% | 100% (30 of 30), 95% (19 of 20) | S2, S3 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, code and decoding, interface, design review, verification, integration notes |
| `model/` | reference model of the code and the decoder (Python) |
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f`) |
| `tb/` | top-level testbench, unit benches, macro simulation models |
| `tests/` | test inputs the project writes (`tests/cases/`) and the four-state reset check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts by stage: setup, floorplan, power grid, placement, clock, routing, ECO, final, views |
| `scripts/` | the project's own checks: floorplan and scan targets, flow reports, scan shift, power figures, IR map, Vt and gating figures |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with their versions and which runs each step |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off: only `SIGNOFF PASS`
signs a level off), the tools listed in `tools/README.rst`, OpenROAD and
KLayout for pictures and the GDS merge, Verilator, Python 3 and GNU make.
The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`.

- `make ci` is the test command. It runs the sign-off command's lock, design,
  bench and mutant checks, the flow at full size through detailed routing and
  the ECO, the flow report check, `signoff run --early` on the placed DEF, the
  equivalence check of the last netlist against the RTL, and the floorplan and
  scan check. `.ci/run` installs what it needs and calls it.
- `make signoff` rebuilds the level from a clean checkout to GDS and runs the
  whole sign-off and the project's own checks.
- `make views` writes the hand-off views (GDS, LEF, Liberty by corner, netlist,
  SPEF, SDC).
- `python3 model/ecc_model.py --self-test` checks the reference model.

Build results go to `build/`, which may be a link to a cache folder.
