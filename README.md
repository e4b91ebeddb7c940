# Lindesberg-FBC

Lindesberg-FBC is a frame-buffer compression controller for a 1024x600 industrial HMI panel on
IHP SG13G2. A host writes RGB888 bands over a DDR Quad SPI port, a tile encoder codes each 32x4
tile losslessly (reversible color transform, the shorter of two predictors, or raw), two
HyperBus channels store the tiles in two 64 Mbit HyperRAMs, and two decode lanes refresh the
panel at 60 Hz over a 24-bit parallel RGB port. The chip is one flat block, `fbc_chip`, with 91
pads around the core `fbc_core`, 14 SRAM macros and about 55,000 cells.

![Placed layout](runs/placed.png)

The design is described in the [specification](doc/specification.rst), its ports and
registers in the [interface](doc/interface.rst), the board-level notes and the pad plan in the
[integration notes](doc/integration.rst), and the review of the plan in the
[design review](doc/design_review.rst). Runs are recorded in the [run table](runs/README.rst).

## Status

The design is at its first placement: every unit is written and integrated, the testbench
passes, and the flow runs from synthesis through detailed placement with scan stitched. Nothing
has been routed, so **the design is not signed off**, and no sign-off run beyond the checks
below has been made. The open items, each with its figure or cause, stand in the
sign-off [pending list](signoff/pending).

Closed at this stage:

- The specification, interface, integration notes and review table in `doc/`, the bit-exact
  reference model, and the two Murphi models of the frame-store ownership protocol (`make model`),
  four of whose seven counterexamples are testbench cases, two of them in part.
- RTL of every unit at full size with two predictor lanes (the setting nearest the planned cell
  count at the first synthesis, see [First synthesis](runs/first_synthesis.rst)).
- The chip testbench passes both runs in the simulator and under the sign-off command's bench
  check, with 0 underflows under the peak workload and 0.98 pixels a cycle on a compressible band.
  Line and branch coverage pass the sign-off bars, and the benches catch 28 of 30 mutants over
  all modules and 18 of 20 in control logic (bars 26 and 14).
- The placed design meets the 5% timing bar at the slow corner before the clock tree
  (functional WNS -0.495 ns of 10 ns), the placed netlist is proved equal to the RTL, and the
  early sign-off run passes its constraint, exception and port-budget checks.

Open:

- Mutant survivors: a length-table write meeting a lane read of the same macro in one cycle
  (`ltab.v`) is reachable but cannot be aligned from the pins; three more (`dec_lane.v`
  `band_zero`, `enc_tile_reader.v` `pixel_count`, `enc_burst.v` `pulled`) are judged equivalent
  at the pins by reading the RTL, which the sign-off proof did not finish.
- The bench's two runs take 29 s together on an idle machine and up to 38 s under load, close to
  the 40 s limit. Three counterexamples of the ownership models (a lane late at blanking, BIST
  between blanking start and the swap, a late frame start) each need another frame and are not
  in the bench yet; a damaged length-table entry cannot be made from the pins.
- Clock tree, routing, fill, seal ring, GDS, full sign-off, power, IR drop and supply EM, and the
  project's own scripts for EM, IR, TopMetal2 spacing, trunk width, insertion delay, port skew,
  scan shift, four-state reset and netlist BIST simulation.
- Timing at placement: the HyperBus read capture (-0.49 ns with ideal clocks) and the
  SRAM input hold (-0.68 ns, repaired after the tree); the BIST compare behind a length-table
  macro has 0.09 ns.
- At 45% clk high time the HyperBus write setup misses by 34 ps at placement, with a delay cell
  already in each CK path (see the [duty-cycle run](runs/duty_cycle.rst)); a second cell, with a
  matching read capture delay, is the planned cure once a clock tree exists.
- RTL is not frozen yet.

Layout figures below come from the flow at commit a5f8e7b, bench figures from commit 1662176,
and each row names its run.

## Targets

| target (specification) | measured | run |
|---|---|---|
| core clock 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | WNS -0.495 ns, TNS -8.68 ns (func and bist), +1.84 ns (shift), ideal clocks at detailed placement | [delay_cells](runs/delay_cells.rst) |
| hold, 50 ps uncertainty, slow and fast | -0.684 ns at SRAM data pins (slow, unrepaired); fast corner not run | [delay_cells](runs/delay_cells.rst) |
| HyperBus output delay 4.5 ns, input 5.5 ns per half-cycle | write +0.47 ns; read capture -0.49 ns (ideal clocks) | [delay_cells](runs/delay_cells.rst) |
| panel output delay 9 ns against pclk | setup +3.72 ns, hold +4.92 ns | [delay_cells](runs/delay_cells.rst) |
| host input delay 4 ns per half-cycle; ring 40 ns in, 45 ns out | host_io +2.39 ns, host_cs_n +4.11 ns; ring_in +57.5 ns, ring_latch +54.9 ns, ring_out +48.0 ns (ideal clocks) | [delay_cells](runs/delay_cells.rst) |
| core clock insertion delay at most 3.5 ns | not built (a trial tree read 3.8 ns) | -- |
| core utilization 52% | 52.9% after detailed placement, core 4629.6 x 1553.6 um, die 5370.0 x 2294.5 um | [delay_cells](runs/delay_cells.rst) |
| static IR drop at most 2% at 1.25 times peak power | not run | -- |
| supply EM at 70% of the LEF's DC limits, 1.25 times peak power | not run; grid sized by estimate in `flow/settings.tcl` | -- |
| clock trunk at least twice minimum width | not built | -- |
| about 32,000 cells (NUM_PREDICTORS 2 to 6) | 55,408 cells with NUM_PREDICTORS = 2 | [first_synthesis](runs/first_synthesis.rst) |
| refresh never underflows | `FIGURE underflows 0`, raw band margin 6.55 us | bench, test=workload |
| lane decode rate at least 0.95 pixels per cycle | 0.98 on a band of tiles coded in 74 bytes at most | bench, test=workload |
| four balanced scan chains | 4,170 / 4,170 / 4,169 / 4,169 flip-flops | [delay_cells](runs/delay_cells.rst) |
| final GDS signed off, supply EM signed off | not reached | -- |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through global
placement with the project's constraint, floorplan and scan checks, the equivalence check of the
placed netlist against the RTL, and the early sign-off run on the placed design. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis of `fbc_chip` |
| `make place` | floorplan, pad ring, power grid, scan swap, global placement, scan stitching, detailed placement, timing in every mode |
| `make equivalence` | the placed netlist against the RTL |
| `make early` | the sign-off command's constraint checks on the placed design |
| `make picture` | a picture of the placed layout |
| `make model` | the Murphi models of the frame-store ownership protocol (outside CI, about 7 minutes) |

Everything is built under `build/`, which may be a link to a scratch disk. From a clean clone
with an empty HOME, `.ci/run` passed in 13.9 minutes on 15 cores at commit 348b0c4.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts as signed off),
the synthesis, place-and-route, simulation and equivalence tools listed with their versions and
steps in the [tools](tools/README.rst) folder, Verilator, OpenROAD (pictures), Python 3, `jq`,
and for `make model` the Murphi compiler rumur with a C compiler. Every command of the four
implementation tools stands in `tools/`; the constraints and the layout's Tcl stages keep to
OpenROAD's commands.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; kit cells only in the wrappers |
| `tb/` | self-checking chip testbench with HyperRAM, panel, host and ring models |
| `model/` | bit-exact reference model of the codec and frame store, and the case generator |
| `tests/cases/` | generated test inputs |
| `murphi/` | message-level and cycle-level models of the ownership protocol |
| `constraints/` | SDC for the func, shift and bist modes |
| `flow/` | the layout's stages and settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | synthesis script, tool commands and versions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
