# Lindesberg-FBC

Lindesberg-FBC is a frame-buffer compression controller for a 1024x600 industrial HMI panel on
IHP SG13G2. A host writes RGB888 bands over a DDR Quad SPI port, a tile encoder codes each 32x4
tile losslessly (reversible color transform, the shorter of two predictors, or raw), two
HyperBus channels store the tiles in two 64 Mbit HyperRAMs, and two decode lanes refresh the
panel at 60 Hz over a 24-bit parallel RGB port. The chip is one flat block, `fbc_chip`, with 91
pads around the core `fbc_core`, 14 SRAM macros and about 43,000 cells.

![Filled GDS of fbc_chip](runs/fbc_chip.png)

The design is described in the [specification](doc/specification.rst), its ports and
registers in the [interface](doc/interface.rst), the board-level notes and the pad plan in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst). Runs are recorded in the [run table](runs/README.rst).

## Status

The chip is laid out on the outline of Release 1.1: a core of 4629.6 x 1576.26 um (417 rows, a
fixed setting) in a die of 5370.0 x 2317.14 um (12.44 mm2), at 52.49% routed utilization. The
layout is that of the flow at commit e429289, with the same GDS fill as Release 1.0 (see
[Release 1.1](runs/release_1_1.rst)).

**Release 1.1: `make signoff` with the release run, from a clean clone, gave SIGNOFF PASS** (30
checks passed; frozen, rebuilt, levels and faults not applicable; record 27 of 27 within bands),
and the project's scripts after it all passed: the fast-corner power and IR run, EM, IR, TopMetal2
spacing, clock trunk, insertion delay, port skew, utilization and floorplan checks, both
duty-cycle extremes, scan shift, the four-state reset and memory BIST on the final netlist, and
the four timing-annotated simulations; make ended with exit 0 (see [Release
1.1](runs/release_1_1.rst)). The clone rebuilt the DEF and netlist of the working checkout byte
for byte, and its figures equal the record's. Every Release 1.1 target is met except two that the
locked testbench holds open: the mutant kill rate and the branch coverage, each slightly below
Release 1.0's (see Open below). The kit's extra-rule DRC tables, which the release run leaves out,
ran in a sign-off run of their own on the final GDS and passed with no marker, table 0 included,
which had never run to its end on this die before.

`runs/signoff.csv` holds the figures of the full run with `--record` on the same layout, made in
the working checkout at commit e429289 and committed as ab2a140 (SIGNOFF PASS, 29 passed). The
release run compares its figures with that record. Release 1.0's record was made with the lock of
its day, whose die area goal had a minimum of 12,640,000 um2; the present lock keeps its maximum
of 12,780,000 um2 and has no minimum.

RTL was frozen at commit d58db30. Release 1.1 changed it once, at commit 117d6e3, for the reasons
that Release 1.0's records gave: 64.3 mW of core power at the typical corner, most of it in
registers that hold and in their clock network, and 55,079 cells at the first synthesis, against
the specification's estimate of about 32,000. No RTL changed since.

`fbc_chip` is flat: it has no hardened partition, so there is no hierarchy to time flat, and the
sign-off run's timing is the chip's.

Closed on the Release 1.1 layout, in the full run with `--record`, the release run from a clean
clone and the project's scripts after each:

- Setup and hold in func, shift and bist at the slow, typical and fast corners with extracted
  parasitics and 5% OCV, clocks (port skew and port budgets), electrical limits, routing,
  antennas, the power grid, power and IR, LVS, macros, equivalence, RTL and gate-level
  simulation, crossings, bench, coverage, mutants, constraints, exceptions, goals, DRC (main
  tables) and, in the release run, the recorded figures.
- Core power at the peak window is 43.2 mW at the typical corner and 52.4 mW at the fast one, 32%
  below Release 1.0's 63.4 and 77.0 mW (run l: 64.3 and 78.3 mW), against the Release 1.1 targets
  of 54.6 and 66.5 mW.
- 43,236 cells at the first synthesis with NUM_PREDICTORS = 2, 11,843 fewer than Release 1.0's
  55,079, with no function cut (see [first synthesis](runs/first_synthesis.rst)).
- Each clock-gated unit is proved equivalent at its ports to its Release 1.0 form with the test
  enable low, and a control with a wrong enable fails (`make gating-proofs`, see
  [clock-gating proofs](runs/clock_gating_proofs.rst)).
- Core clock insertion delay 2.536 ns at the slow corner, and the HyperBus port registers 0.141 ns
  from the clock's mean; both clk duty-cycle extremes keep at least 50 ps (worst setup +0.156 ns,
  45% at the fast corner).
- Supply EM and static IR at 1.25 times the new peak power with the SRAMs' datasheet access
  power, taken again from the bench's access counts, at the typical and the fast corner (see
  [EM and IR](runs/em_ir.rst) and the [supply EM sign-off note](doc/em_signoff.rst)).
- Routed utilization 52.49% (0.5-point band, at its upper edge), clock trunk at twice the minimum
  width, TopMetal2 wide-line spacing, scan shift through the four chains, the four-state reset
  simulation and memory BIST of all 14 macros on the final netlist, and both again with SDF at the
  slow and fast corners.
- The lane-1 `band_zero` mutant and the burst packer's `take_byte` mutant are proved equivalent
  at their units' ports, the tile reader's `pixel_count` proof of Release 1.0 stands on unchanged
  RTL, and scan shift on the netlist catches the clock gate whose scan enable is tied low
  (`make mutant-proofs`, `make scan-shift-mutant`, see [mutants](runs/mutants.rst)). The four
  directed chip runs of `make long-tests` pass.
- The kit's extra-rule DRC tables 0 to 5, front end, back end, wells and density pass on the final
  GDS with no marker besides the 1,084 bond-pad markers that sign-off does not count, table 0
  included, which had never run to its end on this die before (`make drc-extra`, 2 hours 31
  minutes beside the full and release runs).

Open (each stands in the [pending list](signoff/pending) where a check fails):

- The sign-off mutant check kills 27 of 30 mutants (90.0%) and 19 of 20 control mutants, against
  28 of 30 and 20 of 20 in Release 1.0, and branch coverage is 98.271% against 98.274%. The
  survivors are answered by the proofs and the scan shift run above, and the same 13 branches stay
  uncovered, but the testbench is locked for this release, so no bench test can raise either
  figure.
- The routed floorplan check, which the release run's scripts used, did not flag a falling-edge
  flop behind a delayed rising-edge flop in a scan chain; the scan shift simulation caught such
  an order during Release 1.1. The check was changed after the release run, fails the layout that
  had that order and passes the final one (see [Release 1.1](runs/release_1_1.rst)).
- The bench check's runs can still pass 40 s on a heavily loaded machine, and the long-test
  testbench repeats about 90 lines of the chip testbench's harness.

## Release 1.1

Release 1.1 puts the register banks that burn power while they hold behind the chip's clock-gate
wrapper, proves each gated unit equivalent to its Release 1.0 form, and lays the smaller design
out on a 417-row core at the same width (see [Release 1.1](runs/release_1_1.rst)). Its layout is
the flow at commit e429289. The record was made by the full run with `--record` in the working
checkout (committed as ab2a140). The release run was made in a clean clone of the project,
built at commit 00cb4c5 and pulled to ab2a140 before the run, whose synthesis, flow, fill
and GDS were rebuilt after each pull that changed their inputs; its DEF and netlist equal the
working checkout's byte for byte (SHA-256 `04c7794c...` and `0c2974a0...`). Release 1.0
(commit f5cd038) stays rebuildable from its commit, whose flow and settings it carries.

| step | result |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` (working checkout, e429289) | **SIGNOFF PASS**, 29 passed, 5 not applicable; then the fast power and IR run, own checks, duty cycle, netlist and timing-annotated simulations all pass (EM 40% typical, 44% fast; IR 0.34%; four timing-annotated runs with 0 timing-check violations after 20 ns) |
| `make signoff SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release` (clean clone) | layout rebuilt equal to the working checkout's; **SIGNOFF PASS**, 30 passed, 4 not applicable, record 27 of 27 within bands; every script after it passes with the figures of the full run; exit 0 |
| `make long-tests` (clean clone, 00cb4c5, same RTL and bench) | all four directed runs pass (13 s to 45 s each) |
| `make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release` (clean clone) | 32 views, 689.4 MB, [manifest](runs/handoff_manifest.txt) renewed; see [hand-off](doc/handoff.rst) |
| `make gating-proofs`, `make gating-proof-control` | all six units proved; the control fails with a trace from reset, as required |
| `make mutant-proofs`, `make scan-shift-mutant NETLIST=build/layout/final.v` | both mutant proofs pass and their controls fail; scan shift catches the tied gate on the final netlist (8 chain faults) |
| `make drc-extra` (working checkout, final GDS) | drc passed, 863 rules of the kit's extra-rule tables 0 to 5, front end, back end, wells and density, 0 markers besides the 1,084 bond-pad markers that sign-off does not count; table 0 ended after 2 hours 24 minutes (6.6 GB), 2 hours 31 minutes in all |

## Release 1.0

Release 1.0 is commit f5cd038: the layout of the flow at 7a3b951 (run p) with the Metal5 fill of
5757c9f. From a fresh clone of it, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS (30
passed, 4 not applicable, record 27 of 27 within bands), and every script after it passed; its
figures stand beside Release 1.1's in the table below (see [Release 1.0](runs/release_1_0.rst)).
Its record was made with the lock of its day.

## Targets

Figures of Release 1.1 come from the full run with `--record` at e429289 and the project's
scripts on it, which the release run matched, unless a row names another run. Release 1.0's come
from its release run and run p.

| target (specification, Release 1.1) | Release 1.1 | Release 1.0 | run |
|---|---|---|---|
| core clock 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.225 ns (func, bist), +1.268 ns (shift) | +0.239 ns (func, bist), +1.537 ns (shift) | full sign-off run |
| hold, 50 ps uncertainty, slow and fast | +0.084 ns (fast), +0.227 ns (slow), every mode | +0.045 ns (fast), +0.170 ns (slow) | full sign-off run |
| HyperBus output delay 4.5 ns, input 5.5 ns per half-cycle | met in sign-off slack at 50% duty; at 45%/55% clk duty the worst setup of any path +0.202/+0.202 ns slow, +0.156/+1.156 ns fast | +0.187/+0.190 ns slow, +0.067/+1.067 ns fast | `make duty_cycle` |
| panel output delay 9 ns against pclk | met in sign-off slack | met | full sign-off run |
| host input delay 4 ns per half-cycle; ring 40 ns in, 45 ns out | met in sign-off slack | met | full sign-off run |
| core clock insertion delay at most 3.5 ns | 2.536 ns slow, 1.602 ns typical, 1.081 ns fast, rising edge at the pad | 2.442 ns slow, 1.540 ns typical, 1.036 ns fast | `make insertion_delay` |
| port-register skew | HyperBus port registers 0.141 ns from the clock's mean (slow) | 0.079 ns | `make port_skew` |
| core utilization 52% | 52.49% routed; core 4629.6 x 1576.26 um, die 5370.0 x 2317.14 um (12,443,042 um2, limit 12,780,000) | 51.8%; core 4629.6 x 1625.4 um, die 5370.0 x 2366.28 um (12,706,924 um2) | `make utilization`, sign-off goals |
| core power at the peak window 15% below Release 1.0 (54.6 mW typical, 66.5 mW fast) | 43.2 mW typical, 52.4 mW fast | 63.4 mW typical, 77.0 mW fast (64.3 and 78.3 mW in run l) | sign-off power, `make signoff-ir-fast` |
| static IR drop at most 2% at 1.25 times peak power | 0.34% at the fast corner (4.5 mV of 1.32 V) and typical (4.1 mV of 1.2 V), at 1.25 x 120.2 / 98.6 mW with the SRAMs' datasheet power | 0.49% at the fast corner (6.5 mV of 1.32 V) and typical (5.9 mV of 1.2 V) | `make ir_peak`, [EM and IR](runs/em_ir.rst) |
| supply EM at 70% of the LEF's DC limits, 1.25 times peak power | worst 44% of the derated limit at 1.25 times the fast corner's peak power (a Metal1 cell pin), rail wires 34%, vias 3.4%, pad connections 4.6%, 0 of 1,099,517 items over; largest pad share 25.3% | worst 56% of the derated limit (fast, a Metal1 cell pin), 0 of 1,158,405 items over, largest pad share 28.4% | `make em_supply`, [EM and IR](runs/em_ir.rst) |
| clock trunk at least twice minimum width | 2x on all 10 routed segments | 2x on all 9 routed segments | `make clock_trunk_width` |
| TopMetal2 wide-line spacing | closest 5.000 um | closest 5.000 um | `make tm2_spacing` |
| about 32,000 cells (NUM_PREDICTORS 2 to 6); Release 1.1: 8,000 fewer than Release 1.0 | 43,236 cells with NUM_PREDICTORS = 2, 11,843 fewer | 55,079 cells | sign-off size, [first synthesis](runs/first_synthesis.rst) |
| refresh never underflows | `FIGURE underflows 0`, raw band margin 6.55 us | the same | bench, test=workload |
| lane decode rate at least 0.95 pixels per cycle | 0.98 on a band of tiles coded in 74 bytes at most | the same | bench, test=workload |
| four balanced scan chains | 4,170 / 4,170 / 4,169 / 4,169 flip-flops, shifted on the final netlist, with SDF at the slow and fast corners | the same lengths | `make scan_shift_sim`, `make sdf-sims` |
| memory BIST of all 14 macros on the final netlist | 14 macros in 827 us, with and without SDF at the slow and fast corners; a fault on macro 9 is reported | passed, with and without SDF | `make netlist-sims`, `make sdf-sims` |
| mutant kill rate and coverage no lower than Release 1.0 | mutants 27 of 30 (90.0%), control 19 of 20 (95%); lines 99.352%, branches 98.271% (open, see Status) | 28 of 30 (93.3%), 20 of 20; lines 99.351%, branches 98.274% | sign-off mutants and coverage |
| final GDS signed off, supply EM signed off | SIGNOFF PASS in the release run from a clean clone; the supply EM script passes at the typical and fast corners; the extra-rule tables, table 0 included, pass without marker | SIGNOFF PASS in the release run from a clean clone; supply EM passes at both corners; extra-rule tables 1 to 5 without marker, table 0 not run to its end | release run, `make drc-extra` |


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
| `make signoff` | everything from a clean checkout to the GDS, the full sign-off run, then power and IR at the fast corner, the project's own scripts and the netlist simulations (about 75 minutes on seven threads once the GDS is built, for Release 1.1); `SIGNOFF_ARGS=--record` renews the recorded figures and `SIGNOFF_ARGS=--release` makes it the release run |
| `make own-checks`, `make duty_cycle`, `make netlist-sims` | the project's own scripts alone |
| `make signoff-ir`, `make signoff-ir-fast` | sign-off's power and IR at the typical and the fast corner, for the EM and IR scripts |
| `make sdf-sims` | memory BIST and scan shift on the final netlist with SDF at the slow and fast corners |
| `make long-tests` | four directed chip runs outside the bench: a lane late at blanking, a late frame start, BIST between blanking and the swap, band completion across blanking |
| `make mutant-proofs` | the equivalence proofs of the lane-1 `band_zero` mutant and of the burst's `take_byte` mutant at the encoder's ports; `mutant-proof-control` and `mutant-proof-take_byte_pulled_low` must fail |
| `make gating-proofs` | the equivalence proofs of the six clock-gated units against their Release 1.0 RTL (about two minutes); `gating-proof-control` must fail |
| `make cells-by-unit` | synthesized cells per unit of the working tree and of Release 1.0 (`UNITS_REV`) |
| `make scan-shift-mutant NETLIST=path` | scan shift on two copies of a finished final netlist, one with the test pin of lane 0's slot 21 odd-word clock gate tied low; passes only if that copy shows chain faults and the other passes |
| `make mutant-tile-proof` | the equivalence proof of the tile reader's `pixel_count` mutant at the encoder's ports (about 23 minutes); `mutant-tile-proof-control` must fail |
| `make drc-extra` | the kit's extra-rule DRC tables on the final GDS, in a sign-off run of their own |
| `make handoff` | the hand-off views of the judged layout in `build/handoff`, and their manifest (see [hand-off](doc/handoff.rst)) |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint checks on the placed design |
| `make picture` | a picture of the routed layout; `make gds-picture` draws the GDS |
| `make model` | the Murphi models of the frame-store ownership protocol (outside CI, about 7 minutes) |

Everything is built under `build/`, which may be a link to a scratch disk. From a clean clone
with an empty HOME, `.ci/run` passed in 9.8 minutes on 15 cores at commit 6d015ff beside the
full sign-off run, in 9.6 minutes at 8db48ff beside the release run and the extra-rule DRC,
in 9.9 minutes at c14fe72, with the changed floorplan check, beside a flow run, in 9.7 minutes at
4789ba4, and in 9.3 minutes at 3446692, after which only this paragraph changed (see [sign-off
checks in CI](runs/signoff_ci.rst) for the earlier runs). `make handoff` needs a
finished sign-off run of the layout and the own reports made after it; the views of Release 1.1
were made from the release run in a clean clone, and their manifest is
[runs/handoff_manifest.txt](runs/handoff_manifest.txt).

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
