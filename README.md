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

The picture (`make layout-picture`, layout of run S below) shows the routed
block: the lane band with its 16 buffer macros
and the queue's three macros in the south, the decoders in the north, and the
M7 stripes reserved for the host-data bus.

## Status

The block is **not signed off**. The first whole sign-off run (commit
55572b1, RTL of 6cf840b) gave `SIGNOFF FAIL` with 24 checks passing, among them
slack in both modes at every corner, DRC, LVS, equivalence, crossings,
gate-level simulation, power and IR drop. Its four failures were an
unlisted unread APB input group (now listed with its reason), two pending
rows that had nothing left under them (removed) and the record file, which
waits for a whole run on the final layout. The RTL changed after that run
(review fixes, then RTL freeze at commit cdbafa7), and the layout of the frozen
RTL has been through `make ci` (flow, early sign-off, equivalence, floorplan
and scan check, function checks) but not yet through a whole sign-off run.

Open items (`signoff/pending`):

- `sakaraha_ecc:record`: `runs/signoff.csv` waits for a whole run with
  `--record` on the final layout.
- `floorplan_decoders_region`: the decoders' region is 60.6% full at
  placement against the 60% planned; four floorplan changes missed it.

Flat timing across a hierarchy does not apply: `sakaraha_ecc` is one flat
level, so its sign-off timing is already flat. Clock skew and insertion delay
at the port registers and the macros come from the sign-off `clocks` check
(port skew 18 ps, latency 301 ps in run S); no script of our own reports them
separately yet.

Known weaknesses: about one three-bit row error in eight is miscorrected
(a property of the inner code, see "Sakaraha-ECC specification"); two
mutants survive that no port can show (the core reset synchronizer's first
stage and the APB unit's root gate held open); see "Sakaraha-ECC
verification".

## Targets and results

Figures name their source: **S** is the first whole sign-off run (commit
55572b1, `runs/signoff_first.rst`), **C** is `make ci` on commit 329a05b (RTL
at freeze), **O** is the project's own checks on the layout of run S.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps | setup slack +19.9 ps (S); flow +11.2 ps (C) | S, C |
| hold, fast corner | 0 ps | +10.6 ps (S); flow +7.2 ps (C) | S, C |
| scan shift, 100 MHz | 10 ns | setup slack +5.88 ns (S) | S |
| decode latency, no contention | 40 cycles | 34 cycles | C |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | C |
| static IR drop at 1.25x full load | 3% (2.4% at full load) | 0.70% worst rail, at the mean power of the whole workload run, not its full-load phase (the window is set to full load since); an estimate, as the SRAM views are typical only | S |
| idle standard-cell power | 15% of full load | 2.7% (1.15 of 42.6 mW, typical corner) | O |
| partial-load standard-cell power | 35% of full load | 17.0% (7.23 of 42.6 mW) | O |
| flops behind clock gates | 90% | 99.1% | O |
| SLVT cells | 28% | 14.1% | O |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um | C |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes | C |
| cells | ceiling 170,000 (plan 85,000) | 103,485 synthesized, 121,685 placed | S |
| router violations, DRC, LVS | none | 0, pass, pass | S |
| scan chains | 16 | 16 (15 on clk at 1,138 to 1,142 flops, 1 on apb_pclk at 100), shift simulation passes | C, O |
| BIST on the final netlist | pass | passes in gate-level simulation | S |
| line and branch coverage | 90% | 99.6%, 99.6% | C |
| mutants caught | 85%, control 70% | 96.7%, 95% | C |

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
