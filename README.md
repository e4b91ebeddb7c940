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

The first full pass is made: the flow runs from synthesis to a routed, filled GDS with seal ring,
and the sign-off command has run in func, shift and bist at the slow, typical and fast corners.
Its full run on the final layout, decks included, ends in **SIGNOFF PASS**, and every script of
the project's own passes on that layout. The kit's extra-rule DRC tables were left out, as the
command's release run leaves them out over 10,000 cells. The release run (`signoff run
--release`, which allows nothing open) also ends in SIGNOFF PASS, with 30 checks (see
[trunk width](runs/trunk_width.rst)). The items under Open below stay open. No sign-off check
or own script fails under them, so the sign-off [pending list](signoff/pending) holds no row.

RTL is frozen at commit d58db30. From there on an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check.

`fbc_chip` is flat: it has no hardened partition, so there is no hierarchy to time flat, and the
sign-off run's timing is the chip's.

Closed:

- Every sign-off check of the function, logic, layout and timing groups passes on the routed
  layout: bench, coverage, mutants, gate-level simulation, equivalence with the synthesized
  netlist and the RTL, structure, crossings, placement, macros, grid, routing (no router
  marker), antenna, power, IR drop, corners, parasitics, slack in every mode and corner, clocks,
  electrical limits, SDC, constraints and exceptions (runs of the [first pass](runs/first_pass.rst)).
- The project's own scripts pass on the routed layout: supply EM at 1.25 times peak power against
  70% of the LEF's limits, static IR at 1.25 times peak power, TopMetal2 wide-line spacing, core
  utilization, insertion delay and port-register skew at three corners, the 45% and 55%
  duty-cycle timing, scan shift through the four chains on the final netlist, the four-state
  reset simulation and memory BIST of all 14 macros on the final netlist. No mode's constraints
  set a clock-path slew limit, so the clock-slew script reports N/A.
- `make signoff` ran as one command on the final layout, its GDS already built (see
  [trunk width](runs/trunk_width.rst)): SIGNOFF PASS with 29 checks passed, LVS and DRC among them. The kit's main, front-end, well and
  density tables found no marker but the 1,084 Pad.fR markers where the kit's bond pads meet
  their I/O cells, which the command does not count. The own scripts and netlist simulations
  that follow in the target all passed. The layout before the trunk stage passed the same way
  (see [first pass](runs/first_pass.rst)).
- The clock trunk is routed at twice the minimum width on all 19 segments from the pad to the
  first branch, the pin-access stubs included, which a stage after the ECO draws under the
  trunk rule.
- A clean clone, built with `make route gds`, gives the judged layout byte for byte (DEF and
  netlist; the GDS up to its date fields).
- The south-edge pad order of the previous part is recorded as the pad plan in the integration
  notes.

Open:

- The kit's extra-rule DRC tables were not run on the final GDS. On an earlier GDS of the same
  pass, tables 1, 2, 3 and 5 found no marker, while tables 0 and 4 were stopped by the run's
  time-out (table 4 after 101 minutes in one rule).
- Mutant survivors: two (`dec_lane.v` `band_zero`, `enc_tile_reader.v` `pixel_count`) are
  judged equivalent at the pins by reading the RTL, which the sign-off proof did not finish. The
  bench's runs take 26 to 29 s together on a quiet machine and up to 45 s under load (44 s and
  43 s in the CI runs of commits 83fb25b and ce6b9cf), against the bench check's 40 s. Three counterexamples of the
  ownership models (a lane late at blanking, BIST between blanking start and the swap, a late
  frame start) each need another frame and do not fit the bench's 40 s; a damaged length-table
  entry cannot be made from the pins.
- The netlist simulations run at zero delay; speed rests on static timing. Supply EM and IR were
  judged at the power of sign-off's typical corner, and the SRAMs' Liberty gives the 14 macros only
  0.32 mW together at the peak window (see [EM and IR](runs/em_ir.rst)).
- Routed utilization is 54.4% against the specification's 52%, inside the floorplan check's
  three points.

Figures below come from the layout of the flow at commit 0c581be, its `make signoff` run (the
[trunk width](runs/trunk_width.rst) run, sign-off and the project's scripts), unless a row names
another run. The layout before the trunk stage (commit 131fb0e) gave the same figures.

## Targets

| target (specification) | measured | run |
|---|---|---|
| core clock 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.289 ns (func, bist), +1.504 ns (shift), routed, extracted | [first pass](runs/first_pass.rst), second run |
| hold, 50 ps uncertainty, slow and fast | +0.099 ns (fast), +0.250 ns (slow), every mode | [first pass](runs/first_pass.rst), second run |
| HyperBus output delay 4.5 ns, input 5.5 ns per half-cycle | write setup +0.95 ns slow, +0.63 ns fast, hold +1.45 ns; read capture setup +0.73 ns slow, hold +0.16 ns fast (sign-off, 50% duty); at 45%/55% clk duty the worst setup of any path +0.15/+0.003 ns slow, +0.07/+1.07 ns fast | [clock tree](runs/clock_tree.rst), `make duty_cycle` |
| panel output delay 9 ns against pclk | met in the sign-off slack | [first pass](runs/first_pass.rst) |
| host input delay 4 ns per half-cycle; ring 40 ns in, 45 ns out | met in the sign-off slack | [first pass](runs/first_pass.rst) |
| core clock insertion delay at most 3.5 ns | 3.161 ns slow, 2.017 ns typical, 1.366 ns fast, rising edge at the pad | `make insertion_delay` |
| core utilization 52% | 54.4% routed (53.4% at detailed placement), core 4629.6 x 1553.6 um, die 5370.0 x 2294.5 um; 52% routed would need a core of 4629.6 x 1624.9 um in a die of 5370.0 x 2365.7 um | `make utilization` |
| static IR drop at most 2% at 1.25 times peak power | 1.06% (VDD 12.7 mV, VSS 9.6 mV) at 1.25 x 113.7 mW, typical corner | [EM and IR](runs/em_ir.rst) |
| supply EM at 70% of the LEF's DC limits, 1.25 times peak power | worst 54% of the derated limit (a Metal1 rail), vias 4.5%, pad connections 14.6%, 0 of 1,127,393 items over | [EM and IR](runs/em_ir.rst) |
| clock trunk at least twice minimum width | 2x on all 19 routed segments, pin-access stubs included | [trunk width](runs/trunk_width.rst), `make clock_trunk_width` |
| about 32,000 cells (NUM_PREDICTORS 2 to 6) | 55,079 cells with NUM_PREDICTORS = 2 | [first synthesis](runs/first_synthesis.rst) |
| refresh never underflows | `FIGURE underflows 0`, raw band margin 6.55 us | bench, test=workload |
| lane decode rate at least 0.95 pixels per cycle | 0.98 on a band of tiles coded in 74 bytes at most | bench, test=workload |
| four balanced scan chains | 4,170 / 4,170 / 4,169 / 4,169 flip-flops, shifted on the final netlist | `make scan_shift_sim` |
| final GDS signed off, supply EM signed off | SIGNOFF PASS of the full run (29 checks, decks included, extra-rule tables left out as at release); supply EM script passes; release run SIGNOFF PASS (30 checks) | [trunk width](runs/trunk_width.rst) |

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
| `make signoff` | everything from a clean checkout to the GDS, the full sign-off run, then the project's own scripts and netlist simulations (about two hours on 14 threads once the GDS is built) |
| `make own-checks`, `make duty_cycle`, `make netlist-sims` | the project's own scripts alone |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint checks on the placed design |
| `make picture` | a picture of the routed layout; `make gds-picture` draws the GDS |
| `make model` | the Murphi models of the frame-store ownership protocol (outside CI, about 7 minutes) |

Everything is built under `build/`, which may be a link to a scratch disk. From a clean clone
with an empty HOME, `.ci/run` passed in 17.2 minutes on 15 cores at commit 83fb25b, beside a
sign-off run, in 17.2 minutes at commit ce6b9cf and in 16.4 minutes at commit fce8832 (see [sign-off checks in CI](runs/signoff_ci.rst)).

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
