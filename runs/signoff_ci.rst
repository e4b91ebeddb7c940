Sign-off checks in CI
=====================

The CI entry point ran from a clean clone with an empty HOME at commit fcd23dd, in 17.3 minutes
on 15 cores shared with a sign-off run (8 threads a tool), and again at commit 42b5bf4 in 14.2
minutes with the same verdicts. The lock check is not applicable
outside the project's own workspace, since a clone there has no locked originals beside it.
At commit 83fb25b a clone made beside the locked originals passed in 17.2
minutes, lock check included (2 of 2 items), beside a full sign-off run, with the same verdicts
and the bench's runs at 44 s. These are the verdict lines of the earlier runs.

The bench, coverage and mutants, on the frozen RTL::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        7 of 7 items passed, 81 s
  PASS  coverage     3 of 3 items passed, 85 s
  PASS  mutants      2 of 2 items passed, 706 s

Coverage reads 99.35% of lines (1,532 of 1,542) and 98.27% of branches (740 of 753), with no
exclusion. The mutants catch 28 of 30 over all modules (bar 26, one more proved equivalent) and
20 of 20 in control logic (bar 14). The survivors are ``band_zero`` stuck at 1 in lane 1
(``dec_lane.v``) and the tile reader's ``pixel_count`` without reset (``enc_tile_reader.v``),
both judged to change no output at the pins by reading the RTL, which the sign-off proof did not
finish. The bench's runs took 45 s together under the load of the other run, over the 40 s that
the bench check asks for.

The early run on the design through global placement (scan stitched)::

  PASS  exceptions   3 of 3 items passed, 138 s
  PASS  constrained  26 of 26 items passed, 138 s
  PASS  sdc          31 of 31 items passed, 138 s

It notes that the panel's multicycle pair in the functional constraints needs the project's own
proof or assertion. The panel monitor of the testbench fails a run if any panel pin changes at
another time than a quarter of the pixel clock period after a rising pclk edge.

The project's own checks in the same run::

  constraints func: pass
  constraints shift: pass
  constraints bist: pass
  utilization 53.1% of 7192454 um2 (66759 cells, 14 macros)
  scan chains: 4170 4170 4169 4169 of 16678 flip-flops

and the stitched netlist was proved equivalent to the RTL, with scan_en held at 0 and pads
compared at their pins. The routed layout and the full sign-off run are outside CI, since they
take over an hour; `first_pass`_ records them.

.. _first_pass: first_pass.rst
