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

The fast corner draws the higher supply current, 119.9 mW of power and 39.5 mA a rail before
the factor (typical: 98.4 mW, 35.8 mA), so the verdict is taken there; both corners pass. At 1.25
times peak, 1,097,841 items are judged, every one of the solver's 1,230,875 segments is held by a
layout shape, and the ten pads take in the power check's current within 2%.

.. table:: Worst item of each class at 1.25 times peak (ratio to the derated limit)

   ===============  =========  =====================================================  ======  ======
   Class            Items      Worst item at the fast corner                          Fast    Typ
   ===============  =========  =====================================================  ======  ======
   wire             646,532    Metal1 rail, 0.44 um, VSS at (2666, 1338)              0.266   0.245
   via              60,841     TopVia1 stack of 24 cuts, VSS at (2660, 437)           0.036   0.032
   pad connection   3,419      TopMetal1 strap, 6 um, from pad_vss_s to the VSS ring  0.048   0.044
   cell pin         387,049    Metal1 pin, 0.26 um, VDD at (4217, 1040)               0.377   0.338
   ===============  =========  =====================================================  ======  ======

Every item keeps at least 62% of its derated limit in hand. The current of each supply pad at
1.25 times peak, at the fast corner:

.. table:: Supply pad currents (fast corner, 1.25 times peak)

   ==========  ======  =====  ======  ====================================================
   Pad         Side    mA     Share   Worst ring segment, via and pad connection beside it
   ==========  ======  =====  ======  ====================================================
   pad_vdd_n0  north    9.10  18.4%   0.050, 0.016, 0.017
   pad_vdd_n1  north   11.58  23.5%   0.059, 0.018, 0.023
   pad_vdd_w   west     6.72  13.6%   0.007, 0.011, 0.036
   pad_vdd_e   east     8.91  18.0%   0.009, 0.013, 0.047
   pad_vdd_s   south   13.07  26.5%   0.057, 0.024, 0.025
   pad_vss_n0  north    8.31  16.8%   0.049, 0.016, 0.027
   pad_vss_n1  north    8.94  18.1%   0.045, 0.020, 0.033
   pad_vss_w   west     9.25  18.7%   0.012, 0.011, 0.032
   pad_vss_e   east    10.95  22.2%   0.013, 0.013, 0.037
   pad_vss_s   south   11.94  24.2%   0.050, 0.036, 0.048
   ==========  ======  =====  ======  ====================================================

The ring segments and via stacks beside the pads, which the specification expects to meet the
limit first, carry at most 6% of theirs. The grid was sized for a third of 137.9 mA at one pad;
the worst pad carries 13.1 mA, and the 10 um ring would carry it at 1.24 um. Each north and south
VDD pad joins the ring through three TopMetal2 straps of 18.33 um, since TopMetal2 wider than
30 um needs a slit.

The static IR drop at 1.25 times peak is 5.2 mV on VSS and 5.1 mV on VDD at the fast corner,
0.39% of 1.32 V, and 4.7 mV (0.39% of 1.2 V) at the typical corner, against 2%.

Clock trunk
===========

The core clock trunk, from the clk pad to the first branch of the tree, is routed at twice the
minimum width on every segment and every pin-access stub (27 segments on three nets in Release 1.2),
for the same mission profile. The clock trunk width script measures it on the final layout.

Runs
====

The layout is that of Release 1.2, the flow at commit 9d1ee0f. The typical currents come from its
full sign-off run with ``--record`` and the fast ones from ``make signoff-ir-fast``, and ``make
em_supply``, ``make em_supply_fast``, ``make ir_peak`` and ``make ir_peak_fast`` judge them; the
run record of supply EM and IR holds their excerpts, the SRAM derivation and the figures of
Release 1.0 beside them. ``make em_supply_bad`` shows the EM script failing on this layout's typical
currents once TopMetal1's DC limit is cut 25 times in a copy of the technology LEF (2 items over),
failing on a copy of the DEF whose rings were narrowed to 0.4 um after the solver ran (27 items
over), and stopping without the VSS currents.

Release 1.1 (the flow at commit e429289) gave 40% typical and 44% fast as its worst EM ratios,
with 0 of 1,099,517 items over, and IR drops of 0.34% at both corners, at 98.6 and 120.2 mW.
Release 1.0 (the flow at commit 7a3b951, released as f5cd038) gave 51% typical and 56% fast as
its worst EM ratios, with 0 of 1,158,405 items over, and IR drops of 0.49% at both corners, at
119.0 and 145.0 mW.
