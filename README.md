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

![Routed layout of release 1.3, cells coloured by unit](runs/layout.png)

The picture (`make layout-picture`) is release 1.3's routed block, whose final
DEF is byte for byte that of the whole sign-off run of commit cc7cd88
("Release 1.3" in runs/); release 1.2's is in that commit's tree. Cells are
coloured by unit (a logic cell without a unit in its name takes that of the
nearest named cell it connects to). The 19 SRAM macros are outlined (lane
buffers in the south band, the queue's three in the middle gap) and signal pins
are black. Wires, the power grid, the M7 reservation, fillers and taps are not
drawn. `make ir-map` draws the same run's static drop on VDD and VSS,
`runs/ir_map.png`.

## Release

Release 1.2, commit 1127e0a, is the released version, and main's head is not
released. Release 1.2 is rebuilt from a clean checkout of its commit with
`make signoff`. From a clean clone of 1127e0a, with `SIGNOFF_FLAGS=--record`,
it gave `SIGNOFF PASS sakaraha_ecc: 30 passed`, and the release run passed on
a later build (`runs/release_1_2.rst`). A parent's view is in "Sakaraha-ECC
integration notes". Earlier releases, the plans tried for the open item and
CI's run times are in `runs/history.rst`.

## Status

Main's head carries release 1.3, in which each lane hands its 192-bit outer
syndrome vector to the queue in three 64-bit beats. The lanes' 1,536-wire
vector bus caused release 1.2's congestion in the queue's channel, and the new
bus has 512 wires. A clean clone of commit cc7cd88 gave `SIGNOFF PASS
sakaraha_ecc: 30 passed` with `make signoff SIGNOFF_FLAGS=--record`, and every
own script passed (`runs/release_1_3.rst`). Its first global route leaves 9
gcell edges over capacity (257 in 1.2), and its wires are 899,867 um against
1.2's 1,067,528. CI (`.ci/run`, empty HOME) passed on a clean clone of commit
2239235 in 22 minutes 42 seconds.

Release 1.3 is not released. Its release run has not been made, because a
parent would see the output ports' outputs with +0.4 ps of setup slack where
release 1.2 gave +24.8 ps, and no port group may be worse than in 1.2. The
plan's proof of the regions' densities also stays open, with 9 entries in
regions planned above 60.6% (`floorplan:regions_proof` in `tb/pending`,
judged by the project's floorplan check, not by the sign-off command).

## Targets and results

Sources for release 1.2: **M** is the whole sign-off run of `make signoff`
from a clean clone of commit 61932b2 (release 1.2's layout), **O** the
project's own scripts in it, **F** the flow's reports of that build and **R**
the release run on it (all in `runs/release_1_2.rst`). For release 1.3: **N**
is the whole run of `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit cc7cd88, **P** the own scripts in it and **G** the flow's reports
of that build (`runs/release_1_3.rst`). Release 1.3 has no release run yet.

| target | limit | release 1.2 | release 1.3, not released | source |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 678 ps; for 1.3 no worse than release 1.2 (+15.6 ps) | setup slack +15.6 ps (worst of all modes and corners); flow +7.8 ps | +15.9 ps, inside decoder 0; flow +9.1 ps | M, F / N, G |
| core reset input, bound of one period | 678 ps | recovery slack +34.4 ps | +52.9 ps | M / N |
| hold, fast corner | 0 ps; for 1.3 no worse than release 1.2 (+10.9 ps) | +10.9 ps; flow +11.2 ps | +12.9 ps; flow +13.3 ps | M, F / N, G |
| every port group from a parent's view | 0 ps at slow and fast | lowest +13.3 ps (setup, output-port inputs) and +11.3 ps (hold, APB inputs) | lowest +0.4 ps (setup, output-port outputs) and +13.7 ps (hold, APB inputs) | O / P |
| scan shift, 100 MHz | 10 ns | setup slack +5.75 ns | +5.78 ns | M / N |
| clock tree | slew 60 ps, port registers within 33.9 ps (5% of the period) of the mean | 31.0 ps; 19.9 ps (clk, slow) | 31.3 ps; 22.8 ps (clk, slow) | M / N |
| clock arrival that the port budgets count from | reported | clk 313.4 ps slow, 203.4 ps fast (mean at the port registers) | clk 294.3 ps slow, 186.0 ps fast | M / N |
| decode latency, no contention | 40 cycles | 34 cycles | 37 cycles | M / N |
| frame interval, every frame in error | 54.4 cycles | 41.14 cycles | 41.36 cycles | M / N |
| static IR drop at 1.25x full load | 3% (2.4% at full load); for 1.3 no higher than release 1.2 (0.735% VDD, 0.777% VSS) | 0.735% VDD, 0.777% VSS at full load (an estimate) | 0.735% VDD, 0.776% VSS at full load (an estimate) | M, O / N, P |
| power at full load, typical corner | reported | 154.0 mW, each macro at its Liberty power plus the specification's figure (an estimate) | 153.9 mW (an estimate) | M / N |
| full-load standard-cell power | for 1.3 no higher than release 1.2 (42.495 mW) | 42.495 mW | 41.096 mW | O / P |
| idle standard-cell power | 15% of full load | 2.9% (1.25 of 42.5 mW), no macro enabled | 3.2% (1.32 of 41.1 mW), no macro enabled | O / P |
| partial-load standard-cell power | 35% of full load | 17.7% (7.51 of 42.5 mW) | 17.5% (7.19 of 41.1 mW) | O / P |
| flops behind clock gates | 90% | 99.1% | 99.1% | O / P |
| SLVT cells | 28% | 15.5% | 15.9% | O / P |
| starting utilization, outline | 62%, 2:1 | 61.8%, 300.78 x 150.39 um (45,234 um2, goal 45,240) | 61.8%, 300.78 x 150.39 um | F, M / G, N |
| units in their regions | the plan's ceilings and shares | every region within its ceiling, 93 to 99.9% of each unit's cells inside; densities not proven by a clean global route, open | lanes' ceiling moved to 69% (lane 1 at 68.9%), every region within its ceiling; 9 entries in regions planned above 60.6%, open | F / G |
| signal layers, M7 reservation | M1 to M7, a third of M7 | M7 top, 33.7% of M7 tracks in 24 stripes, no power shape or via in them | routing check passes; the M7 share was not read for this layout | F / G |
| cells | ceiling 170,000 (plan 85,000) | 103,800 synthesized, 126,235 placed and routed | 103,495 synthesized, 124,645 placed and routed | M, O / N, P |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | M / N |
| scan chains | 16 | 15 on clk at 1,138 to 1,141 flops, 1 on apb_pclk; shift simulation passes | 16 chains, 17,176 scan flops; shift simulation passes | F, O / G, P |
| BIST on the final netlist | pass | passes in gate-level simulation | passes in gate-level simulation | M / N |
| line and branch coverage | 90% | 99.6%, 99.6% | 99.6%, 99.6% | M / N |
| mutants caught | 85%, control 70% | 100%, 100% with the probe build; control 95% by the main bench alone, which binds at a release | 96.7%, control 95% (29 of 30, 19 of 20; two survivors in the queue) | M, R / N |
| planted faults | each caught | 10 of 10 | 12 of 12 | M, R / N |
| committed LEF and Liberty | equal to the rebuilt views | 4 of 4 | 4 of 4 | M, R / N |
| timing models against the flat block | within 5 ps | within 0.53 ps at every corner | within 0.45 ps at every corner | O / P |

## Known weaknesses

- About one three-bit row error in eight is miscorrected, a property of the
  inner code ("Sakaraha-ECC specification").
- Release 1.2's global route leaves 257 gcell edges over capacity (6 in release
  1.0), most in the queue's channel, and its wires are 32% longer than 1.0's.
  Release 1.3 leaves 9, near the lane band's top edge.
- Release 1.3's output ports' outputs have +0.4 ps of setup slack from a
  parent's view (1.2: +24.8 ps), on `read_select` to `out_tdata[253]` of port
  1. A parent counts output budgets from the reference register's early clock
  arrival, which release 1.3's faster tree moved 17.9 ps earlier
  ("Release 1.3" in runs/).
- Two mutants of release 1.3's queue survive the sign-off's mutant check (the
  write register's enable stuck on, the tag array's address compare
  inverted). A checker bound into the queue catches both on the RTL, but the
  mutant check mutates a flattened copy that it does not reach
  ("Sakaraha-ECC verification", Release 1.3's draw).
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
