Sign-off checks in CI
=====================

The CI entry point ran from a clean clone with an empty HOME at commit 4aa1865, in 15.6
minutes on 15 cores (8 threads a tool). The lock check is not applicable outside the project's
own workspace, since a clone has no locked originals beside it. These are the verdict lines.

The bench, coverage of the runs and mutants::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        7 of 7 items passed, 69 s
  PASS  mutants      2 of 2 items passed, 587 s
  figures: bench_refresh_margin_us=6.55 bench_channel0_busy_percent=80
           bench_channel1_busy_percent=74 bench_lane_pixels_per_cycle=0.98 bench_underflows=0

The mutant items read 28 of 30 caught over all modules (bar 26) and 18 of 20 in control logic
(bar 14). Survivors: ``band_zero`` stuck at 1 in lane 1, the tile reader's ``pixel_count``
without reset, the length table's write issue ignoring a lane read, and the burst engine's
``pulled`` stuck at 1. Coverage is not part of CI yet. A run of coverage alone on the same RTL
gave 99.35% of lines and 98.29% of branches.

The early run on the design through global placement (scan stitched)::

  PASS  exceptions   3 of 3 items passed, 147 s
  PASS  sdc          31 of 31 items passed, 148 s
  PASS  constrained  26 of 26 items passed, 148 s

It notes that the panel's multicycle pair in the functional constraints needs the project's own
proof or assertion. The panel monitor of the testbench fails a run if any panel pin changes at
another time than a quarter of the pixel clock period after a rising pclk edge.

The project's own checks in the same run::

  constraints func: pass
  constraints shift: pass
  constraints bist: pass
  utilization 53.1% of 7192454 um2 (66398 cells, 14 macros)
  scan chains: 4170 4170 4169 4169 of 16678 flip-flops
  floorplan check at global placement: pass

and the stitched netlist was proved equivalent to the RTL, with scan_en held at 0 and pads
compared at their pins.

No full sign-off run has been made, because nothing is routed.
