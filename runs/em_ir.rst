Supply EM and IR drop at peak workload
======================================

Power comes from the sign-off command's power check on the final netlist with extracted
parasitics, over the workload run's peak window: ``FIGURE peak_from_ns 19469125`` to
``FIGURE peak_to_ns 19714941`` (245.8 us, one incompressible band taken at the full 50 MHz DDR host
rate while both channels refresh incompressible rows), in mode func at the typical corner
(1.2 V, 25 C), the check's default. The IR drop is sign-off's static analysis at that power, fed
at the supply pads. The project's scripts (``make em_supply``, ``make ir_peak``) scale its currents and
drops by 1.25. The layout is that of the flow at commit 131fb0e, the sign-off run a ``power,ir``
run of its own on it (build/checks/signoff_ir). The ``make signoff`` run of the layout with the
trunk stubs widened (flow at commit 0c581be) gave the same figures below: 113.7 mW, EM worst 54%
of the derated limit with 0 of 1,127,393 items over, IR 12.7 mV on VDD and 9.6 mV on VSS at 1.25x.

.. table:: Power at the peak window

   ==========================  ==========
   Part                        mW
   ==========================  ==========
   total                       113.7
   pads                        55.8
   clock network               14.9
   sequential                  38.9
   combinational               3.8
   macros                      0.32
   ==========================  ==========

.. code-block:: text

   workload power 113.7 mW (mode func, corner typ_1p20V_25C), currents scaled by 1.25
   limits: technology LEF DCCURRENTDENSITY times 0.7
   wire: 736044 items, worst ratio 0.538, 0 over
   via: 59820 items, worst ratio 0.045, 0 over
   pad: 2631 items, worst ratio 0.146, 0 over
   cell: 328898 items, worst ratio 0.264, 0 over
   VDD  wire  Metal1  4987.200, 1236.060  4991.040, 1236.060  0.166 mA  limit 0.308 mA  0.538  0.44 um wide
   VDD  via   TopVia2  340.080, 1954.020                        7.905 mA  limit 175.0 mA  0.045  25 cuts
   VDD  pad   Metal4  5082.100, 1061.000  5082.100, 1102.000   3.224 mA  limit 22.12 mA  0.146  15.8 um wide

   rail  drop mV  x1.25 mV  % of supply  worst instance
   VDD     10.18     12.72        1.06%  _076950_ (2205.94, 1281.78)
   VSS      7.68      9.61        0.80%  _045326_ (2866.82, 1625.66)

The worst supply wire is a Metal1 rail at the east end of the core, at 54% of the derated limit;
the ring and strap vias and the pad connections carry at most 15% of theirs. The static drop at
1.25 times peak power is 1.06% on VDD against 2%.

Two points were not judged. The power check reads the SRAMs' own Liberty, which gives all 14
macros 0.32 mW together at the peak window, far below the 4 mW a macro that the grid was sized
for; the EM and IR figures carry that Liberty's view of the macros. And the power runs at the
typical corner, so currents at the slow corner's supply were not taken.
