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

The left picture (`make layout-picture`) is release 1.4's routed block: the
cells of each unit in their own colour (a logic cell without a unit in its
name takes that of the nearest named cell it connects to), the 19 SRAM macros
outlined (lane buffers in the south band, the queue's three in the middle
gap) and the signal pins in black. Wires, the power grid, the M7 reservation,
fillers and taps are not drawn. The right picture (`make ir-map`) is the
static drop on VDD and VSS at the 50 um bump array. Both come from the whole
run of `make signoff` on a clean clone of commit 7faf149
(`runs/release_1_4.rst`).

## Release

Release 1.4 is the released version: commit 8e24bcc, which holds the
design, layout scripts and sign-off configuration of commit 7faf149 and the
record that its whole sign-off wrote. Its release run (`signoff run
signoff/sakaraha_ecc_eco.toml --release`) passed on the build of that whole
sign-off ("Release run" in `runs/release_1_4.rst`). Release 1.2 (commit
1127e0a) was the released version before it.

Release 1.4 is release 1.2's routed database (commit 1127e0a) with a
functional ECO of 15 cells that mends two RTL faults, STATUS reading neither
BIST busy nor done at the end of a run and a disabled lane taking one more
frame, with the supply grid's M8 and M9 straps built again for VDD and VSS
bumps alternating at 50 um, and with 4,330 SLVT logic cells that have setup
slack to spare swapped in place for their RVT twins. `make signoff` builds
release 1.2's layout again in `build/start` and applies the ECO (`eco/`);
`ECO=none` lays the RTL out from synthesis instead. A parent's view and the
changes from 1.2 are in "Sakaraha-ECC integration notes". Earlier releases,
the plans tried for the open item and CI's run times are in
`runs/history.rst`.

## Status

Release 1.4 is signed off and released. `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of commit 7faf149 with an empty build folder gave `SIGNOFF
PASS sakaraha_ecc: 31 passed; not applicable: antenna, levels, record`,
renewed `runs/signoff.csv`, rebuilt the views (equal to those committed), and
every own script passed ("Whole sign-off of commit 7faf149" in
`runs/release_1_4.rst`). The release run on that build, at commit 8e24bcc,
gave `SIGNOFF PASS sakaraha_ecc: 32 passed; not applicable: antenna, levels`
under the release bars, with the record matched in all 23 figures ("Release
run"). CI (`.ci/run`, empty HOME) passed on a clean clone of commit 7faf149
in 21 minutes 24 seconds.

Open:

- One item of the layout plan stays open in `tb/pending`, judged by the
  project's floorplan check and not by the sign-off command: release 1.2's
  first global route, which release 1.4 keeps, leaves 257 gcell edges over
  capacity, and 63 of the router's 223 entries lie in regions planned above
  60.6%, so the plan's densities are not proven.

Release 1.3 (commit 6ea110b) moved each lane's syndrome vector to the queue
in three 64-bit beats. It passed a whole sign-off but is not released: the
proof stayed open on every plan tried, and a parent would see the output
ports' outputs at +0.4 ps of setup against release 1.2's +24.8 ps
("Release 1.3" in runs/).

## Targets and results

Figures name their source: **M** is the whole sign-off run of `make
signoff` from a clean clone of commit 7faf149 (release 1.4), **O** the
project's own scripts in the same `make signoff`, and **F** the flow's own
reports of that build (all in `runs/release_1_4.rst`). Release 1.2's and
1.3's are in `runs/release_1_2.rst` and `runs/release_1_3.rst`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps; no worse than release 1.0 (+14.3 ps) | setup slack +15.0 ps (worst of all modes and corners; release 1.2 +15.6 ps); flow +6.9 ps | M, F |
| core reset input, bound of one period | 678 ps | recovery slack +33.5 ps | M |
| hold, fast corner | 0 ps; no worse than release 1.0 (+10.2 ps) | +10.9 ps; flow +11.2 ps | M, F |
| every port group from a parent's view | 0 ps at slow and fast | lowest +12.9 ps (setup, output-port inputs) and +11.4 ps (hold, APB inputs) | O |
| scan shift, 100 MHz | 10 ns | setup slack +5.75 ns | M |
| clock tree | slew 60 ps, port registers within 33.9 ps (5% of the period) of the mean | 30.9 ps; 19.9 ps (clk, slow) | M |
| clock arrival that the port budgets count from | reported | clk 314.1 ps slow, 203.9 ps fast (mean at the port registers) | M |
| decode latency, no contention | 40 cycles | 34 cycles | M |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | M |
| static IR drop at 1.25x full load | 3% (2.4% at full load) | 2.084% VDD, 1.898% VSS at full load, with 9 VDD and 9 VSS bumps alternating on a 6 x 3 array at 50 um pitch (an estimate) | M, O |
| power at full load, typical corner | reported | 153.8 mW, each macro at its Liberty power plus the specification's figure (an estimate) | M |
| full-load standard-cell power | no higher than release 1.0 (42.532 mW) | 42.351 mW | O |
| idle standard-cell power | 15% of full load | 2.8% (1.20 of 42.35 mW), no macro enabled | O |
| partial-load standard-cell power | 35% of full load | 17.6% (7.43 of 42.35 mW) | O |
| flops behind clock gates | 90% | 99.1% | O |
| SLVT cells | 28% | 12.0% | O |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um (45,234 um2, goal 45,240) | F, M |
| units in their regions | the plan's ceilings and shares | release 1.2's placement: every region within its ceiling, 93 to 99.9% of each unit's cells inside; 63 entries of the first global route in regions planned above 60.6%, so the densities are not proven, open | F |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes, no power shape or via in them | F |
| cells | ceiling 170,000 (plan 85,000) | 103,731 synthesized, 126,250 placed and routed (release 1.2's 126,235 and the ECO's 15; 4,330 swapped to RVT in place) | M, O |
| router violations, DRC, LVS | none | 0, pass, pass | M |
| scan chains | 16 | 15 on clk at 1,138 to 1,141 flops, 1 on apb_pclk; shift simulation passes | F, O |
| BIST on the final netlist | pass | passes in gate-level simulation | M |
| line and branch coverage | 90% | 99.6%, 99.6% | M |
| mutants caught | 85%, control 70% | 96.7% (29 of 30), control 95% (19 of 20); 96.7% and 90% by the main bench alone, which binds at a release | M |
| planted faults | each caught | 10 of 10 | M |
| committed LEF and Liberty | equal to the rebuilt views | 4 of 4 | M |
| timing models against the flat block | within 5 ps | within 0.60 ps at every corner | O |

## Known weaknesses

- About one three-bit row error in eight is miscorrected, a property of the
  inner code ("Sakaraha-ECC specification").
- The global route leaves 257 gcell edges over capacity (6 in release 1.0),
  most in the queue's channel, where the lanes' 1,536-wire vector bus meets
  the queue, and the wires are 32% longer than release 1.0's.
- The long decoder disable and the held status beat are planted faults with
  gaps in their checks ("Sakaraha-ECC verification", Not checked).
- At the 50 um bump array the block's drop at 1.25 times full load is about
  2.6% of the supply, which leaves about 0.4% (2.7 mV) for the package and
  the chip's grid above the bumps.
- Setup at sign-off is +15.0 ps against release 1.2's +15.6 ps: the denser
  M8 straps add capacitance to the M7 wires of the lanes' vectors to the
  queue, the worst path.
- Mutants 23 (the disabled lane's term) and 93 (a gather slot table) of the
  draw on release 1.4's RTL survive the top-level testbench, which is locked.
  Unit benches catch both, but the sign-off command's mutant check does not
  run them. Control mutant 108 (the APB unit's root gate held open) survives
  the main bench too; the bench's probe build catches it, which does not
  count at a release, so the release run reads 90% of control mutants. The
  BIST status case emulates two synchronizers resolving a cycle apart by
  skewing done against busy ("Sakaraha-ECC verification", Unit
  testbenches).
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
  runs every unit testbench (`make unit`), the sign-off command's lock,
  design, bench, mutant and coverage checks, the flow at full size through
  the start's routing and ECO and the patch and leakage stages, the check
  of the bump feed points against the final database (`make check-power-sources`),
  `signoff run --early` on the placed DEF, the equivalence check of the last
  netlist against the RTL, and the floorplan and scan check.
- `make signoff` rebuilds the level from a clean checkout to GDS and runs the
  whole sign-off and the project's own checks. `SIGNOFF_FLAGS=--record`
  renews `runs/signoff.csv`.
- `make views` writes the hand-off views (GDS, LEF, Liberty by corner,
  netlist, SPEF, SDC), and `make update-views` copies the abstract and the
  timing models into `views/`.
- `make check-model` checks the timing models against the flat block, and
  `python3 model/ecc_model.py --self-test` checks the reference model.
- `make power-sources` writes the bump feed points into the sign-off
  configuration from the final database, and `make eco-files` writes the
  ECO's RTL patch and the start's checksums from release 1.2's commit.

The documents are in `doc/`, the RTL in `rtl/` (`rtl/files.f`), the
testbenches in `tb/`, the test inputs and planted faults in `tests/`, the SDC
by mode in `constraints/`, the layout scripts by stage in `flow/`, the
project's own checks in `scripts/`, the functional ECO in `eco/`, the
sign-off configurations and the locked limits in `signoff/` and the records
of the runs in `runs/`.
