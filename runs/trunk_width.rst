Clock trunk pin-access stubs
============================

The trunk-width script failed on the layout of the first pass (flow at commit 131fb0e):

.. code-block:: text

   clock_trunk_width: FAIL, 3 nets from the pad to the first branch, narrowest _000962_ on Metal4 at 1.00 times the minimum width against 2.0, 4 of 19 segments narrower
     narrow: _000962_ Metal4 0.200 um (1.00 times 0.200), 1.10 um long, at 2242.94 1972.94 2243.14 1974.24
     narrow: _000962_ Metal3 0.200 um (1.00 times 0.200), 0.24 um long, at 2241.02 1725.26 2241.46 1725.46
     narrow: clknet_0__000962_ Metal3 0.200 um (1.00 times 0.200), 0.48 um long, at 2245.82 1725.26 2246.50 1725.46
     narrow: clknet_2_0_0__000962_ Metal3 0.200 um (1.00 times 0.200), 0.24 um long, at 2260.70 1411.94 2261.14 1412.14

Each of the four segments runs from a pin's access via to the first via of the trunk, and the
routed DEF writes each with TAPER. The router enters a pin at the layer's own width, even on a
net with a non-default rule, so the rule of twice the width and spacing stopped one via short of
the pad's p2c pin and of the inputs of the first two tree buffers.

A stage after the ECO (flow/trunk_width.tcl, ``11_trunk``) rewrites the wire of every net that
carries the trunk rule, path by path in the router's order, and adds the rule to each path that
has length and none. It then runs the router's rule check over the whole design and stops if
that finds anything. The stage changed exactly the four DEF lines of those segments (TAPER
removed) and nothing else, and the netlist is the ECO's, byte for byte. The router's check found
no violation. With a 6 um Metal3 patch added to the pad net on purpose, it found ten (eight shorts with
six other nets, minimum-cut at two vias), and the stage exited 1.

.. table:: Trunk width before and after the stage

   ================================  ==============  ==============
   Figure                            ECO stage       trunk stage
   ================================  ==============  ==============
   trunk segments under 2x width     4 of 19         0 of 19
   narrowest segment                 0.200 um        0.400 um
   router check violations           0               0
   sign-off verdict                  SIGNOFF PASS    SIGNOFF PASS
   setup slack, slow                 +0.289 ns       +0.289 ns
   hold slack, fast                  +0.099 ns       +0.099 ns
   DRC markers counted               0               0
   ================================  ==============  ==============

The layout with the widened stubs (flow at commit 0c581be) went through ``make gds`` and one
``make signoff`` with ``--record``, on 14 threads, decks included and the kit's extra-rule
tables left out as before. Every check passed, routing (the router's checker over the DEF) and
the decks among them:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1402 s
   PASS  lvs          27 of 27 items passed, 3581 s
   PASS  drc          3 of 3 items passed, 6376 s
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PASS fbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main DRC table found only the 1,084 Pad.fR markers of the earlier run; the front-end, well
and density tables found none. The record figures (runs/signoff.csv) are those of the run
before to the last digit. The own scripts that ``make signoff`` runs after the command are
reported in the run table and in `EM and IR <em_ir.rst>`_.

A clean clone at commit 83fb25b, built with ``make route gds`` in a folder of its own, gave the
same final DEF and netlist byte for byte, and the same GDS once the date fields of its library
and structure headers were blanked. The layout that was judged is therefore the one that the
committed files build.

Release run
-----------

The same layout was then judged by ``signoff run --release`` (14 threads, no ``--record``), which
allows nothing open. It passed with every check, the record check among them, which held the
run's 27 figures to runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6221 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS fbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
