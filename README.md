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
fixed setting) in a die of 5370.0 x 2317.14 um (12.44 mm2), at 52.48% routed utilization. The
layout is that of the flow at commit 9d1ee0f, the RTL and testbench of Release 1.2 with the flow
and settings of Release 1.1 (see [Release 1.2](runs/release_1_2.rst)).

**Release 1.2: the full sign-off run with `--record` gave SIGNOFF PASS** (29 passed; frozen,
rebuilt, levels, faults and record not applicable). The release run, in a clean clone with its
own build folder, gave **SIGNOFF PASS** (30 passed; frozen, rebuilt, levels and faults not
applicable; record 29 of 29 within bands), and its DEF and netlist equal the working checkout's
byte for byte. Every script after it passed with the figures of the full run except the
soft-reset check in its first form, which judged the core reset's paths into the host band
buffer, whose full halves a core reset discards; make therefore exited 1. The check in its
present form (commit 899de28), which judges each soft reset on its own, passes on the same layout
and runs in the clone and in the working checkout (see [Release 1.2](runs/release_1_2.rst)).

Release 1.2 mends three faults of the RTL against the interface and restores the lane decode
rate at the 96-byte bound:

- A WRITE_BAND transfer cut after a pixel byte no longer holds host_rdy low while the other half
  of the host band buffer holds a band.
- The soft-reset bits of CONTROL reach the core through two-stage synchronizers on clk_core, so
  every soft-reset assertion follows a clk_core edge. `make soft_reset_timing` fails on the
  layout of Release 1.1 and passes on this one.
- panel_pclk runs from the release of rst_n on, through core soft resets and BIST, with no runt
  pulse.
- The workload judges both lanes on bands whose every tile codes in exactly 96 bytes. The lanes
  gave 0.773 and 0.918 pixels a cycle on the RTL of Release 1.1, and give 0.966 and 0.963 after a
  change of the lane's fetch rule (goal 0.95).

Each has a test that fails on the RTL of Release 1.1 and passes on that of Release 1.2. The
interface and specification were corrected in eight further places where they were wrong or
left the outcome open. RTL was frozen at commit d58db30 and changed for Release 1.1 at 117d6e3
and for Release 1.2 at bf75faa and 9d1ee0f, each for the reasons that its run record gives.

`runs/signoff.csv` holds the figures of the full run with `--record` on this layout, made in the
working checkout and committed as 5d44cc3. The release run compares its figures with that
record.

`fbc_chip` is flat: it has no hardened partition, so there is no hierarchy to time flat, and the
sign-off run's timing is the chip's.

Open (each stands in the [pending list](signoff/pending) where a check fails):

- The sign-off mutant check kills 27 of 30 mutants (90.0%) and 19 of 20 control mutants, against
  28 of 30 and 20 of 20 in Release 1.0. Three survivors are proved equivalent at their units'
  ports (`make mutant-proofs`, `make mutant-tile-proof`) and the fourth, a clock gate's scan
  enable held low, shows only in scan shift of the netlist (`make scan-shift-mutant`), so no
  bench test can raise the figure.
- The kit's extra-rule DRC tables were not run on the Release 1.2 GDS. They passed on the GDS of
  Release 1.1, whose fill and outline this layout shares.
- The bench's two runs take about 57 s together on this machine, above the 40 s that sign-off
  advises; the long-test testbench repeats about 90 lines of the chip testbench's harness.
- The insertion delay rose from 2.536 ns to 3.400 ns at the slow corner (limit 3.5 ns), at a
  register of lane 0's output word behind its clock gate. Why the tree grew was not traced.

## Release 1.2

Release 1.2 carries the three RTL repairs and the lane change into one new layout, the flow at
commit 9d1ee0f on the outline, flow and settings of Release 1.1 (see [Release
1.2](runs/release_1_2.rst)). The record was made by the full run with `--record` in the working
checkout (committed as 5d44cc3). The release run was made in a clean clone of the project, built
at commit 9d1ee0f and pulled to 5d44cc3 before the run, which changed no input of the layout; its
DEF and netlist equal the working checkout's byte for byte (SHA-256 `7f33bd31...` and
`d8e5d0f0...`).

| step | result |
|---|---|
| `make signoff SIGNOFF_ARGS=--record` (working checkout, 9d1ee0f) | **SIGNOFF PASS**, 29 passed, 5 not applicable; the fast power and IR run, the own checks, duty cycle, netlist and timing-annotated simulations pass, except the first form of the soft-reset check, which failed on the core reset's paths into the host band buffer; its present form (899de28) passes on the same run |
| `make signoff SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release` (clean clone) | layout rebuilt equal to the working checkout's; **SIGNOFF PASS**, 30 passed, 4 not applicable, record 29 of 29 within bands; every script after it passes with the figures of the full run but the first form of the soft-reset check, as in the full run; make exited 1 for it. At f380820, `make own-checks` in the clone passes on the same run, the soft-reset check included (none failed, exit 0, 267 s) |
| `make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release` (clean clone) | 32 views, 689.0 MB, [manifest](runs/handoff_manifest.txt) renewed; see [hand-off](doc/handoff.rst) |
| `.ci/run` (clean clone, empty HOME) | passed in 17.6 minutes at 899de28 beside the release run, and in 15.8 minutes at dfebaa6, after which only the README changed |
| `make long-tests` (9d1ee0f) | all four directed runs pass (24 s to 72 s each) |
| `make mutant-proofs`, `make mutant-proof-control`, `make mutant-proof-take_byte_pulled_low` (9d1ee0f) | both proofs pass on the Release 1.2 RTL and both controls fail |
| `make scan-shift-mutant NETLIST=build/layout/final.v` (working checkout) | scan shift catches the tied clock gate on the final netlist (8 faults, chain 1 broken) and passes on the untouched copy |
| `make gating-proofs` | not rerun: it compares each gated unit with its Release 1.0 form and holds at commit fdd8543; the host band writer and scanout have changed function since |
| `make drc-extra` | not run on the Release 1.2 GDS |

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

Figures of Release 1.2 come from the full run with `--record` on the flow at 9d1ee0f (record
committed as 5d44cc3) and the project's scripts on it, unless a row names another run. Release
1.1's come from its full run at e429289, which its release run matched.

| target (specification, Release 1.1) | Release 1.2 | Release 1.1 | run |
|---|---|---|---|
| core clock 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.313 ns (func, bist), +0.663 ns (shift) | +0.225 ns (func, bist), +1.268 ns (shift) | full sign-off run |
| hold, 50 ps uncertainty, slow and fast | +0.070 ns (fast), +0.277 ns (slow), every mode | +0.084 ns (fast), +0.227 ns (slow) | full sign-off run |
| HyperBus output delay 4.5 ns, input 5.5 ns per half-cycle | met in sign-off slack at 50% duty; at 45%/55% clk duty the worst setup of any path +0.291/+0.291 ns slow, +0.132/+1.132 ns fast | +0.202/+0.202 ns slow, +0.156/+1.156 ns fast | `make duty_cycle` |
| panel output delay 9 ns against pclk | met in sign-off slack | met | full sign-off run |
| host input delay 4 ns per half-cycle; ring 40 ns in, 45 ns out | met in sign-off slack | met | full sign-off run |
| core clock insertion delay at most 3.5 ns | 3.400 ns slow, 2.144 ns typical, 1.417 ns fast, rising edge at the pad | 2.536 ns slow, 1.602 ns typical, 1.081 ns fast | `make insertion_delay` |
| port-register skew | HyperBus port registers 0.160 ns from the clock's mean (slow) | 0.141 ns | `make port_skew` |
| core utilization 52% | 52.48% routed; core 4629.6 x 1576.26 um, die 5370.0 x 2317.14 um (12,443,042 um2, limit 12,780,000) | 52.49%, the same outline | `make utilization`, sign-off goals |
| core power at the peak window 15% below Release 1.0 (54.6 mW typical, 66.5 mW fast) | 43.0 mW typical, 52.2 mW fast | 43.2 mW typical, 52.4 mW fast | sign-off power, `make signoff-ir-fast` |
| static IR drop at most 2% at 1.25 times peak power | 0.39% at the fast corner (5.2 mV of 1.32 V) and typical (4.7 mV of 1.2 V), at 1.25 x 119.9 / 98.4 mW with the SRAMs' datasheet power | 0.34% at both corners | `make ir_peak`, [EM and IR](runs/em_ir.rst) |
| supply EM at 70% of the LEF's DC limits, 1.25 times peak power | worst 38% of the derated limit at 1.25 times the fast corner's peak power (a Metal1 cell pin), rail wires 27%, vias 3.6%, pad connections 4.8%, 0 of 1,097,841 items over; largest pad share 26.5% | worst 44%, 0 of 1,099,517 items over, largest pad share 25.3% | `make em_supply`, [EM and IR](runs/em_ir.rst) |
| clock trunk at least twice minimum width | 2x on all 27 routed segments of the 3 trunk nets | 2x on all 10 routed segments | `make clock_trunk_width` |
| TopMetal2 wide-line spacing | closest 5.000 um | closest 5.000 um | `make tm2_spacing` |
| about 32,000 cells (NUM_PREDICTORS 2 to 6); Release 1.1: 8,000 fewer than Release 1.0 | 43,499 cells with NUM_PREDICTORS = 2, 11,580 fewer than Release 1.0's 55,079 | 43,236 cells | sign-off size, [first synthesis](runs/first_synthesis.rst) |
| refresh never underflows | `FIGURE underflows 0`, raw band margin 6.55 us | the same | bench, test=workload |
| lane decode rate at least 0.95 pixels per cycle, on bands of tiles coded in at most 96 bytes | 0.966 (lane 0) and 0.963 (lane 1) on bands of tiles coded in exactly 96 bytes; the goal takes 0.963 | 0.98, lane 0 alone, on a band whose longest tile was 74 bytes; 0.773 and 0.918 on the 96-byte bands | bench, test=workload |
| four balanced scan chains | 4,172 / 4,172 / 4,172 / 4,171 flip-flops, shifted on the final netlist, with SDF at the slow and fast corners | 4,170 / 4,170 / 4,169 / 4,169 | `make scan_shift_sim`, `make sdf-sims` |
| memory BIST of all 14 macros on the final netlist | 14 macros in 827 us, with and without SDF at the slow and fast corners; a fault on macro 9 is reported | 14 macros in 827 us, with and without SDF | `make netlist-sims`, `make sdf-sims` |
| mutant kill rate and coverage no lower than Release 1.0 (28 of 30, 20 of 20; lines 99.351%, branches 98.274%) | mutants 27 of 30 (90.0%), control 19 of 20 (95%), open (see Status); lines 99.357%, branches 98.283% (744 of 757) | 27 of 30, 19 of 20; lines 99.352%, branches 98.271% | sign-off mutants and coverage |
| final GDS signed off, supply EM signed off | SIGNOFF PASS in the release run from a clean clone; the supply EM script passes at the typical and fast corners; the extra-rule tables not run on this GDS | SIGNOFF PASS in the release run from a clean clone; supply EM passes at both corners; extra-rule tables, table 0 included, without marker | release run, `make drc-extra` |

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
| `make signoff` | everything from a clean checkout to the GDS, the full sign-off run, then power and IR at the fast corner, the project's own scripts and the netlist simulations (about 2 hours 20 minutes on eight threads beside other runs once the GDS is built, for the release run of Release 1.2); `SIGNOFF_ARGS=--record` renews the recorded figures and `SIGNOFF_ARGS=--release` makes it the release run |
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
with an empty HOME, `.ci/run` passed in 15.8 minutes on 15 cores at commit dfebaa6, and in 17.6
minutes at 899de28 beside the release run of Release 1.2 (earlier runs took 9.3 to 9.9 minutes beside lighter loads; see
[sign-off checks in CI](runs/signoff_ci.rst) for the first ones). `make handoff` needs a finished
sign-off run of the layout and the own reports made after it; the views of Release 1.2 were made
from the release run in a clean clone, and their manifest is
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
