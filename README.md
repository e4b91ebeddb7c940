# Lindesberg-FBC

Lindesberg-FBC is a frame-buffer compression controller for a 1024x600 industrial HMI panel on
IHP SG13G2. A host writes RGB888 bands over a DDR Quad SPI port, a tile encoder codes each 32x4
tile losslessly (reversible color transform, the shorter of two predictors, or raw), two
HyperBus channels store the tiles in two 64 Mbit HyperRAMs, and two decode lanes refresh the
panel at 60 Hz over a 24-bit parallel RGB port. The chip is one flat block, `fbc_chip`, with 91
pads around the core `fbc_core`, 14 SRAM macros and about 55,000 cells.

![Filled GDS of fbc_chip](runs/fbc_chip.png)

The design is described in the [specification](doc/specification.rst), its ports and
registers in the [interface](doc/interface.rst), the board-level notes and the pad plan in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst). Runs are recorded in the [run table](runs/README.rst).

## Status

The chip is laid out on the specification's outline: a core of 4629.6 x 1625.4 um, whose height
is a fixed setting, in a die of 5370.0 x 2366.28 um (12.71 mm2), at 51.8% routed utilization
(see [closure on the 52% outline](runs/outline_52.rst)). The layout is that of the flow at
commit 7a3b951 (run p of the closure record), with the GDS fill of commit 5757c9f.

**Release 1.0: `make signoff` with the release run, from a clean clone of commit f5cd038, gave
SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults not applicable), and the
project's scripts after it all passed (see [Release 1.0](runs/release_1_0.rst)). The clone
rebuilt run p's DEF and netlist byte for byte. `runs/signoff.csv` holds the figures of run p's
full run with `--record`, which failed only drc on one Metal5 density window before the fill put
Metal5 over the SRAMs; the release run matched them. The kit's extra-rule DRC table 0, which the
sign-off run leaves out, has not run to its end: see Open below.

RTL is frozen at commit d58db30. From there on an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check. No RTL changed since.

`fbc_chip` is flat: it has no hardened partition, so there is no hierarchy to time flat, and the
sign-off run's timing is the chip's.

Closed on the 52% layout, in the release run from a clean clone, the full run of run p and the project's scripts after them:

- Setup and hold in func, shift and bist at the slow, typical and fast corners with extracted
  parasitics and 5% OCV, clocks (port skew and port budgets), electrical limits, routing,
  antennas, the power grid, power and IR, LVS, macros, equivalence, RTL and gate-level
  simulation, crossings, bench, coverage, mutants, constraints, exceptions, goals, DRC (main
  tables) and the recorded figures.
- Core clock insertion delay 2.442 ns at the slow corner (3.751 ns before the tree was balanced
  behind the clock gates), and the HyperBus port registers 0.079 ns from the clock's mean.
- Both clk duty-cycle extremes keep at least 50 ps: the worst setup of any path is +0.067 ns
  (45%, fast) and +0.187 ns (45%, slow).
- Supply EM and static IR at 1.25 times the peak power with the SRAMs' datasheet access power, at
  the typical and the fast corner (see [EM and IR](runs/em_ir.rst) and the
  [supply EM sign-off note](doc/em_signoff.rst)); `make em_supply_bad` shows the EM script failing
  at a cut TopMetal1 limit and refusing currents that do not fit the layout.
- Routed utilization 51.8% (0.5-point band), clock trunk at twice the minimum width on all 9
  segments, TopMetal2 wide-line spacing, scan shift through the four chains, the four-state reset
  simulation and memory BIST of all 14 macros on the final netlist.
- The kit's extra-rule DRC tables 1 to 5 find no marker on the refilled GDS of Release 1.0 (a
  `make drc-extra` run that ended in error on table 0 alone); the three Slt.c.TM2 markers of the
  earlier layout are gone with the split pad straps.
- Memory BIST and scan shift on the final netlist with SDF at the slow and fast corners (see
  [timing-annotated simulations](runs/sdf_sims.rst)). The scan testbench now drives scan_in
  inside the tester window and allows for chains that start on a falling edge, which was the
  cause of the slow corner's missing flip-flop on the previous layout.
- The lane-1 `band_zero` mutant is proved equivalent at the lane's outputs, and the tile
  reader's `pixel_count` mutant at the encoder's ports while `test_mode` or `scan_en` is low
  (`make mutant-tile-proof`, about 23 minutes; see [mutants](runs/mutants.rst)). The four directed
  chip runs of `make long-tests` pass (see [long tests](runs/long_tests.rst)).

Open (each stands in the [pending list](signoff/pending) where a check fails):

- The kit's extra-rule DRC table 0 (`make drc-extra`, the front-end rules run flat on one
  thread) has never run to its end on this die: stopped by hand after 3.5 hours on the GDS
  before the refill, killed by the out-of-memory killer after 73 minutes beside the release run,
  and still running after 3 hours 24 minutes, alone, in a third run when this was written (its
  other tables, front end, back end, wells and density found no marker).
- The bench check's runs took 22.8 s and 31.4 s, and can still pass 40 s on a heavily loaded
  machine.
- The long-test testbench repeats about 90 lines of the chip testbench's harness.

Figures below come from the full sign-off run of run p, whose figures the release run matched,
the fast-corner `power,ir` run and the project's scripts on it, unless a row names another run.

## Release 1.0

Release 1.0 is commit f5cd038: the layout of the flow at 7a3b951 (run p) with the Metal5 fill of
5757c9f, and a make-file change that lets the scripts after sign-off read the run named by
`SIGNOFF_OUT`. From a fresh clone of it with an empty build folder:

| step | result |
|---|---|
| `make signoff SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release` | synthesis, flow, fill and GDS rebuilt (DEF and netlist equal to run p's); **SIGNOFF PASS**, 30 passed, 4 not applicable, record 27 of 27 within bands; then the fast power and IR run, own checks, duty cycle, netlist and timing-annotated simulations all pass; exit 0 |
| `make long-tests` | all four directed runs pass (21 s to 64 s each) |
| `make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release` | 32 views, 762.7 MB, [manifest](runs/handoff_manifest.txt) renewed; see [hand-off](doc/handoff.rst) |

Later commits change only documents and the mutant proof scripts, which are no part of the
layout or the sign-off run. Each target's figure and its run are in the table below; the figures
of the release run, its scripts and run p agree (see [Release 1.0](runs/release_1_0.rst)). The
pending list has one row, the extra-rule DRC tables, whose table 0 is open.

## Targets

| target (specification) | measured | run |
|---|---|---|
| core clock 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.239 ns (func, bist), +1.537 ns (shift); routed, extracted | full sign-off run |
| hold, 50 ps uncertainty, slow and fast | +0.045 ns (fast), +0.170 ns (slow), every mode | full sign-off run |
| HyperBus output delay 4.5 ns, input 5.5 ns per half-cycle | met in sign-off slack at 50% duty; at 45%/55% clk duty the worst setup of any path +0.187/+0.190 ns slow, +0.067/+1.067 ns fast | `make duty_cycle`, [closure](runs/outline_52.rst) |
| panel output delay 9 ns against pclk | met in sign-off slack | full sign-off run |
| host input delay 4 ns per half-cycle; ring 40 ns in, 45 ns out | met in sign-off slack | full sign-off run |
| core clock insertion delay at most 3.5 ns | 2.442 ns slow, 1.540 ns typical, 1.036 ns fast, rising edge at the pad | `make insertion_delay` |
| core utilization 52% | 51.8% routed, core 4629.6 x 1625.4 um, die 5370.0 x 2366.28 um (12,706,924 um2, goal 12,640,000 to 12,780,000) | `make utilization`, sign-off goals |
| static IR drop at most 2% at 1.25 times peak power | 0.49% at the fast corner (6.5 mV of 1.32 V) and typical (5.9 mV of 1.2 V), at 1.25 x 145.0 / 119.0 mW with the SRAMs' datasheet power | [EM and IR](runs/em_ir.rst) |
| supply EM at 70% of the LEF's DC limits, 1.25 times peak power | worst 56% of the derated limit at 1.25 times the fast corner's peak power (a Metal1 cell pin), rail wires 34%, vias 5.0%, pad connections 7.2%, 0 of 1,158,405 items over; largest pad share 28.4% | [EM and IR](runs/em_ir.rst) |
| clock trunk at least twice minimum width | 2x on all 9 routed segments | `make clock_trunk_width` |
| about 32,000 cells (NUM_PREDICTORS 2 to 6) | 55,079 cells with NUM_PREDICTORS = 2 | [first synthesis](runs/first_synthesis.rst) |
| refresh never underflows | `FIGURE underflows 0`, raw band margin 6.55 us | bench, test=workload |
| lane decode rate at least 0.95 pixels per cycle | 0.98 on a band of tiles coded in 74 bytes at most | bench, test=workload |
| four balanced scan chains | 4,170 / 4,170 / 4,169 / 4,169 flip-flops, shifted on the final netlist, with SDF at the slow and fast corners | `make scan_shift_sim`, `make sdf-sims` |
| final GDS signed off, supply EM signed off | SIGNOFF PASS in the release run from a clean clone; the supply EM script passes at the typical and fast corners; the kit's extra-rule DRC tables 1 to 5 without marker, table 0 not run to its end | release run, `make drc-extra` |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
global placement with the project's constraint, floorplan and scan checks, the equivalence check
of the placed netlist against the RTL, and the early sign-off run on the placed design. Other
targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of `fbc_chip` |
| `make place` | floorplan, pad ring, power grid, scan swap, global placement, scan stitching, detailed placement, timing in every mode |
| `make route` | clock tree, global and detailed routing, routed repair, the ECO stage and the trunk stub stage, to `build/layout/final.def` |
| `make gds` | the chip's GDS: merge, seal ring, Activ, poly and metal fill |
| `make signoff` | everything from a clean checkout to the GDS, the full sign-off run, then power and IR at the fast corner, the project's own scripts and the netlist simulations (about three hours on 14 threads once the GDS is built); `SIGNOFF_ARGS=--record` renews the recorded figures and `SIGNOFF_ARGS=--release` makes it the release run |
| `make own-checks`, `make duty_cycle`, `make netlist-sims` | the project's own scripts alone |
| `make signoff-ir`, `make signoff-ir-fast` | sign-off's power and IR at the typical and the fast corner, for the EM and IR scripts |
| `make sdf-sims` | memory BIST and scan shift on the final netlist with SDF at the slow and fast corners |
| `make long-tests` | four directed chip runs outside the bench: a lane late at blanking, a late frame start, BIST between blanking and the swap, band completion across blanking |
| `make mutant-proofs` | the equivalence proof of the lane-1 `band_zero` mutant; `mutant-proof-control` must fail |
| `make mutant-tile-proof` | the equivalence proof of the tile reader's `pixel_count` mutant at the encoder's ports (about 23 minutes); `mutant-tile-proof-control` must fail |
| `make drc-extra` | the kit's extra-rule DRC tables on the final GDS, in a sign-off run of their own |
| `make handoff` | the hand-off views of the judged layout in `build/handoff`, and their manifest (see [hand-off](doc/handoff.rst)) |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint checks on the placed design |
| `make picture` | a picture of the routed layout; `make gds-picture` draws the GDS |
| `make model` | the Murphi models of the frame-store ownership protocol (outside CI, about 7 minutes) |

Everything is built under `build/`, which may be a link to a scratch disk. From a clean clone
with an empty HOME, `.ci/run` passed in 15.8 minutes on 15 cores at commit 03a2559 beside the
extra-rule DRC run, in 15.5 minutes at 93231e6, in 20.4
minutes at 4bf8bd5 beside the release run, the extra-rule DRC and the timing-annotated
simulations, and in 13.7 minutes at 3b7b439 (see [sign-off checks in CI](runs/signoff_ci.rst) for the earlier
runs). `make handoff` needs a finished sign-off run of the layout and the own reports made after
it; the views of Release 1.0 were made from the release run in a clean clone, and their manifest
is [runs/handoff_manifest.txt](runs/handoff_manifest.txt).

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in the [tools](tools/README.rst) folder, Verilator, OpenROAD (pictures), KLayout with its
Python module (GDS merge, fill and the TopMetal2 check), Python 3, `jq`, and for `make model` the
Murphi compiler rumur with a C compiler. Every command of the four implementation tools stands
in `tools/`; the constraints and the layout's Tcl stages keep to OpenROAD's commands.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; kit cells only in the wrappers |
| `tb/` | self-checking chip testbench with HyperRAM, panel, host and ring models; `tb/netlist/` holds the netlist simulations |
| `model/` | bit-exact reference model of the codec and frame store, and the case generator |
| `tests/cases/` | generated test inputs |
| `murphi/` | message-level and cycle-level models of the ownership protocol |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | the layout's stages and settings, the GDS merge and fill |
| `scripts/` | the project's own checks |
| `mk/` | make rules of the GDS, the own checks and the netlist simulations |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | synthesis script, tool commands and versions |
| `doc/` | specification, interface, integration notes, design review, supply EM sign-off note, hand-off notes |
| `runs/` | run table, run records, layout picture |
