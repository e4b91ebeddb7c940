==================
Supply EM sign-off
==================

The core of fbc_chip is fed by five VDD and five VSS pads: a pair at each end of the north edge,
one pair on each short edge and one pair among the buses on the south edge. Each pad feeds the
pad ring's own rails and, by straps, a core ring of two 10 um loops on TopMetal2 (horizontal
sides) and TopMetal1 (vertical sides). TopMetal1 and TopMetal2 straps, 6 um wide at a 150 um
pitch, cross the core, Metal1 rails follow the cell rows, and Metal5 stripes carry the grid over
the SRAM macros. The east and west pads reach the core ring through the grid generator's pad
connections on TopMetal2. The north and south pads reach it through straps drawn by the grid
stage: VDD, on the outer ring, joins the pad's TopMetal2 rail directly, and VSS climbs from the
inner ring on TopMetal1 straps to the pad's TopMetal1 rail nearest the core.

Mission profile and limits
==========================

The specification asks every core supply wire, via and pad connection to stay within the
technology LEF's DC current limits derated to 70%, for a 125 C, 15-year industrial mission
profile, at 1.25 times the peak-workload power. The LEF gives one average DC density a layer,
with no width table, in mA per um of width for metals and in mA per cut for vias.

.. table:: Derated limits

   ==========================  ==============  ==============
   Layer                       LEF             Derated (70%)
   ==========================  ==============  ==============
   Metal1                      1 mA/um         0.7 mA/um
   Metal2 to Metal5            2 mA/um         1.4 mA/um
   TopMetal1                   15 mA/um        10.5 mA/um
   TopMetal2                   16 mA/um        11.2 mA/um
   Via1 to Via4                0.4 mA/cut      0.28 mA/cut
   TopVia1                     1.4 mA/cut      0.98 mA/cut
   TopVia2                     10 mA/cut       7 mA/cut
   ==========================  ==============  ==============

The script takes these from the LEF on every run and stops, as not run, on a layer that carries
supply current and has no limit. It would read a width table by width, but this LEF has none.

Power and currents
==================

The currents are those of the sign-off command's static IR analysis, which spreads the power of
its power check over the grid and feeds it at the supply pads. The power check runs the workload
test of the testbench on the final netlist with extracted parasitics and takes the activity of
its peak window: one incompressible band written at the full 50 MHz DDR host rate while both
HyperBus channels refresh incompressible rows, 245.8 us long. It runs in mode func at the
typical corner (1.2 V, 25 C) and, in a run of its own, at the fast corner (1.32 V, -40 C). The
EM and IR scripts scale every current and drop by 1.25 and are run on both.

The SRAM Liberty gives almost no access energy, so each macro type adds the datasheet's power
per MHz of access, at the access rate of its busiest instance in the window, and its leakage:
0.453 mW a 512x64 macro and 0.0051 mW a 1024x64 macro at the typical corner, 0.537 mW and
0.0072 mW at the fast one. The busiest 512x64 macros, those of the display band buffer's first
half, are enabled in 1,217 of the window's 24,582 cycles (4.95 MHz). The run record of supply EM
and IR gives the count of every instance.

What is judged
==============

The solver writes each resistor of its model of VDD and VSS with its end points and current. The
script reads the supply shapes of the routed DEF and holds every resistor to the shape that
carries it: a wire segment to the wire, ring, strap, rail or cell pin under both its ends on its
layer, and a via resistor to the via array at its place, whose resistors are summed, since the
solver splits an array into several. A segment that no shape holds stops the script as not run.
Each item is then classed as a wire, a via, a pad connection (anything outside the core ring) or
a cell pin, and its current is compared with the derated limit of its width or cut count. The
current that crosses each pad's chip pin is summed per pad, and the sum of the pads must match
the power check's supply current within 2%.

Results
=======

The fast corner draws the higher supply current, 146.4 mW of power and 59.3 mA a rail before
the factor (typical: 120.0 mW, 53.6 mA), so the verdict is taken there; both corners pass. At 1.25
times peak, 1,176,832 items are judged, every one of the solver's 1,316,553 resistors is held by a
layout shape, and the ten pads take in the power check's current within 2%.

.. table:: Worst item of each class at 1.25 times peak (ratio to the derated limit)

   ===============  =========  =====================================================  ======  ======
   Class            Items      Worst item at the fast corner                          Fast    Typ
   ===============  =========  =====================================================  ======  ======
   wire             688,077    Metal1 rail, 0.44 um, VSS at (3949, 1769)               0.379   0.342
   via              63,018     TopVia1 stack of 24 cuts, VSS at (2660, 437)            0.052   0.047
   pad connection   3,475      TopMetal1 strap, 6 um, from pad_vss_s to the VSS ring   0.074   0.067
   cell pin         422,262    Metal1 pin, 0.26 um, VDD at (2278, 1296)                0.549   0.506
   ===============  =========  =====================================================  ======  ======

Every item keeps at least 45% of its derated limit in hand. The current of each supply pad at
1.25 times peak, at the fast corner:

.. table:: Supply pad currents (fast corner, 1.25 times peak)

   ==========  ======  =====  ======  ====================================================
   Pad         Side    mA     Share   Worst ring segment, via and pad connection beside it
   ==========  ======  =====  ======  ====================================================
   pad_vdd_n0  north   18.48  24.9%   0.100, 0.041, 0.024
   pad_vdd_n1  north   16.39  22.1%   0.085, 0.029, 0.021
   pad_vdd_w   west     8.77  11.8%   0.008, 0.014, 0.060
   pad_vdd_e   east     9.22  12.4%   0.008, 0.015, 0.061
   pad_vdd_s   south   21.24  28.7%   0.094, 0.038, 0.027
   pad_vss_n0  north   14.07  19.0%   0.079, 0.027, 0.044
   pad_vss_n1  north   11.19  15.1%   0.058, 0.025, 0.041
   pad_vss_w   west    16.76  22.6%   0.022, 0.020, 0.057
   pad_vss_e   east    13.67  18.4%   0.017, 0.016, 0.048
   pad_vss_s   south   18.42  24.9%   0.079, 0.052, 0.074
   ==========  ======  =====  ======  ====================================================

The ring segments and via stacks beside the pads, which the specification expects to meet the
limit first, carry at most 10% of theirs. The grid was sized for a third of 151.8 mA at one pad;
the worst pad carries 21.2 mA, and the 10 um ring would carry it at 2.02 um.

The static IR drop at 1.25 times peak is 6.9 mV on VDD and 6.5 mV on VSS at the fast corner, 0.53%
of 1.32 V, and 6.3 mV (0.52% of 1.2 V) at the typical corner, against 2%.

Clock trunk
===========

The core clock trunk, from the clk pad to the first branch of the tree, is routed at twice the
minimum width on every segment and every pin-access stub (26 segments on three nets), for the same
mission profile. The clock trunk width script measures it on the final layout.

Runs
====

The layout is that of the flow at commit a79e26b, rebuilt byte for byte from a clean clone. The
currents come from its ``make signoff-ir`` and ``make signoff-ir-fast`` runs, and ``make
em_supply``, ``make em_supply_fast``, ``make ir_peak`` and ``make ir_peak_fast`` judge them; the
run record of supply EM and IR holds their excerpts and the SRAM derivation. ``make
em_supply_bad`` showed the EM script failing on the first pass's layout, with an over-limit ring
in a copy of the DEF whose rings were narrowed, and on a missing current file. On this layout the
narrowed copy stops the script as not run instead (a solver segment of the ring lies outside the
narrowed shape), so the target, which expects an over-limit item, fails; its recipe has not yet
been fitted to this layout.
