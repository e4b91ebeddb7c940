Supply EM and IR drop at peak workload
======================================

Power comes from the sign-off command's power check on the final netlist with extracted
parasitics, over the workload run's peak window: ``FIGURE peak_from_ns 19469125`` to
``FIGURE peak_to_ns 19714941`` (245.8 us, 24,582 clk_core cycles, one incompressible band taken at
the full 50 MHz DDR host rate while both channels refresh incompressible rows), in mode func. It
was run twice on the layout of the flow at commit a79e26b (the 52% outline, see
`Closure on the 52% outline <outline_52.rst>`_), with ``make signoff-ir`` at the typical corner
(1.2 V, 25 C) and ``make signoff-ir-fast`` at the fast corner (1.32 V, -40 C), each a ``power,ir``
run of its own. The static IR drop is sign-off's analysis at that power, fed at the supply pads.
The project's scripts (``make em_supply``, ``make ir_peak`` and their ``_fast`` forms) scale the
currents and drops by 1.25.

SRAM access power
-----------------

The SRAMs' Liberty gives almost no access energy: 0.32 mW for all 14 macros at the peak window in
the first pass. The kit's SRAM datasheets (Power Characteristics) give each macro's power per
MHz of access and its leakage at each corner. The access count of each instance is the number of
cycles with A_MEN high in the window, which the power check's activity of the final netlist gives
as the pin's share of time high; a count of the RTL bench over the same window gave the same
numbers.

.. table:: Accesses in the peak window (24,582 cycles)

   =============================================  ========  ============
   Instances                                      Accesses  Rate (MHz)
   =============================================  ========  ============
   ``u_dbuf.u_ram_a0`` to ``a2``, each            1,217     4.951
   ``u_dbuf.u_ram_b0`` to ``b2``, each            1,129     4.593
   ``u_hbuf.macro[3]`` to ``[5]``, each (read)    770       3.132
   ``u_hbuf.macro[0]`` to ``[2]``, each (write)   511       2.079
   ``u_ltab.channel[1]``                          9         0.037
   ``u_ltab.channel[0]``                          6         0.024
   =============================================  ========  ============

The command takes one figure for each macro type (``power.macro_mw``), which is added to every
instance on top of its Liberty power, so each type takes the figure of its busiest instance.

.. table:: Power added to each macro instance (mW)

   ================================  ============  ===============  ==============  ======  ======
   Macro                             Rate (MHz)    uW/MHz typ/fast  Leakage typ/    typ     fast
                                                                    fast (uW)
   ================================  ============  ===============  ==============  ======  ======
   RM_IHPSG13_1P_512x64_c2_bm_bist   4.951         91.42 / 108.3    0.40 / 0.94     0.453   0.537
   RM_IHPSG13_1P_1024x64_c2_bm_bist  0.037         118.1 / 145.7    0.79 / 1.88     0.0051  0.0072
   ================================  ============  ===============  ==============  ======  ======

The datasheet's best case is 1.32 V at -55 C, against -40 C for the fast corner. The added power
counts each access at the full per-MHz figure, whether read or write, and the Liberty's own
macro power stays in on top.

Power by part
-------------

.. table:: Power at the peak window (mW)

   ==========================  ==========  ==========
   Part                        typical     fast
   ==========================  ==========  ==========
   total                       120.0       146.4
   pads                        55.7        68.1
   core (cells and macros)     64.3        78.3
   clock network               15.7        19.6
   sequential                  38.9        47.0
   combinational               3.9         4.7
   macros                      5.77        6.98
   ==========================  ==========  ==========

The macros take 4.8% of the total at the typical corner, against 0.3% with the Liberty alone.
The fast corner draws the higher supply current, 59.3 mA a rail against 53.6 mA at the typical
corner (74.1 and 67.0 mA at 1.25 times), so EM and IR are judged there; the typical corner's
figures are given beside them.

Supply EM
---------

At the fast corner, with the currents scaled by 1.25:

.. code-block:: text

   workload power 146.4 mW (mode func, corner fast_1p32V_m40C, 1.32 V); currents scaled by 1.25
   class              items  worst ratio  over
   wire              688077        0.379     0
   via                63018        0.052     0
   pad connection      3475        0.074     0
   cell pin          422262        0.549     0
   em_supply: pass, worst Metal1 cell pin of VDD at 2278.1,1295.87 um carries 0.10 mA at 1.25x peak against 0.18 mA (55% of the derated limit), 0 of 1176832 items over

At the typical corner:

.. code-block:: text

   workload power 120 mW (mode func, corner typ_1p20V_25C, 1.2 V), of which the core takes 64.3 mW and the pads the rest; currents scaled by 1.25
   solver segments: 661226 on VDD and 655327 on VSS, every one held by a layout shape
   pads: 53.59 mA on VDD and 53.60 mA on VSS before scaling, against 53.58 mA from the power (within 2%)
   class              items  worst ratio  over
   wire              688077        0.342     0
   via                63018        0.047     0
   pad connection      3475        0.067     0
   cell pin          422262        0.506     0

The worst item is a Metal1 cell pin at 51% of its derated limit; the worst rail wire is at 34%,
the worst via (a TopVia1 stack of 24 cuts) at 4.7%, and the worst pad connection (a TopMetal1
strap from pad_vss_s to the inner ring) at 6.7%.

.. table:: Current of each core supply pad at 1.25 times peak, typical corner (fast: each about 11% more, the same shares)

   ==========  =====  =====  ======  ======  =============================================
   Pad         Side   mA     Share   Straps  Worst ring segment, via, pad connection beside
   ==========  =====  =====  ======  ======  =============================================
   pad_vdd_n0  north  16.70  24.9%   1       TopMetal2 0.090, TopVia2 0.037, TopMetal2 0.021
   pad_vdd_n1  north  14.82  22.1%   1       TopMetal2 0.077, TopVia2 0.026, TopMetal2 0.019
   pad_vdd_w   west   7.92   11.8%   5       TopMetal1 0.007, TopVia2 0.013, Metal4 0.054
   pad_vdd_e   east   8.34   12.4%   5       TopMetal1 0.007, TopVia2 0.013, Metal4 0.055
   pad_vdd_s   south  19.21  28.7%   1       TopMetal2 0.085, TopVia2 0.035, TopMetal2 0.024
   pad_vss_n0  north  12.71  19.0%   5       TopMetal2 0.071, TopVia2 0.024, TopMetal1 0.040
   pad_vss_n1  north  10.12  15.1%   4       TopMetal2 0.052, TopVia1 0.023, TopMetal1 0.037
   pad_vss_w   west   15.14  22.6%   7       TopMetal1 0.019, TopVia2 0.018, Metal3 0.052
   pad_vss_e   east   12.36  18.5%   7       TopMetal1 0.015, TopVia2 0.014, Metal4 0.043
   pad_vss_s   south  16.66  24.9%   4       TopMetal1 0.071, TopVia1 0.047, TopMetal1 0.067
   ==========  =====  =====  ======  ======  =============================================

In the first pass the north and south pads had no strap to the core ring, because the ring's
horizontal sides lie on TopMetal2, across which the grid generator draws no pad connection. They
fed the core only through the pad ring's own rails, and 80% of the current entered at the east
and west pads (pad_vss_w 44.6%, pad_vdd_e 41.7%). With the straps the current spreads over all ten
pads, the largest share is 28.7%, and the ring segments and via stacks beside the pads, which the
specification names as the first to meet the limit, carry at most 9% of theirs.

The grid was sized in ``flow/pdn.tcl`` for 1 uW a cell and 4 mW a macro, 151.8 mA at 1.25 times
that and 1.08 V, with a third of it, 50.1 mA, at one pad. The measured current at 1.25 times peak is 67.0 mA a rail,
44% of the estimate, and the worst pad carries 19.2 mA, 38% of its share of the estimate, so the
grid is sized right with room: the 10 um ring would carry the worst pad's current at 1.83 um
(2.02 um at the fast corner, where each rail carries 74.1 mA, 49% of the estimate).

``em_ratio.png`` shows the ratio at the fast corner over the rings, straps, Metal5 macro grid and
pad connections (the Metal1 rails are left out of the picture; the report names their worst
item).

IR drop
-------

.. code-block:: text

   workload power 120 mW at corner typ_1p20V_25C, supply 1.2 V
   rail  drop mV  x1.25 mV  % of supply  worst instance
   VDD      5.03      6.29        0.52%  FILLER_244_3818 (2203.2, 1296.54)
   VSS      4.67      5.84        0.49%  FILLER_246_3981 (2281.44, 1300.32)

At the fast corner the drop is 6.9 mV on VDD and 6.5 mV on VSS at 1.25 times peak power, 0.53% of
its 1.32 V supply against the limit of 2% (26.4 mV).

The static drop at 1.25 times peak power is about half of the first pass's (1.06% on VDD), since
the core is now fed from the north and south pads too.

Run p
-----

The layout of run p (the flow at commit 7a3b951, with the tree balanced behind the clock gates
and the VDD pad straps split in three) was judged again by the full sign-off run (typical) and a
``power,ir`` run at the fast corner, with the same window and SRAM power:

.. code-block:: text

   em_supply: pass, worst Metal1 cell pin of VSS at 3998.93,1519.98 um carries 0.09 mA at 1.25x peak against 0.17 mA (51% of the derated limit), 0 of 1158405 items over
   ir_peak: pass, worst rail VSS drops 5.9 mV at 1.25x peak (0.49% of 1.2 V at typ_1p20V_25C) against 24.0 mV (2%); VDD 5.9 mV, VSS 5.9 mV
   em_supply: pass, worst Metal1 cell pin of VSS at 3998.93,1519.98 um carries 0.10 mA at 1.25x peak against 0.17 mA (56% of the derated limit), 0 of 1158405 items over
   ir_peak: pass, worst rail VSS drops 6.5 mV at 1.25x peak (0.49% of 1.32 V at fast_1p32V_m40C) against 26.4 mV (2%); VDD 6.5 mV, VSS 6.5 mV

.. table:: Run l against run p (fast corner, 1.25 times peak power)

   ============================  ==============  ==============
   Figure                        Run l           Run p
   ============================  ==============  ==============
   power (typical / fast, mW)    120.0 / 146.4   119.0 / 145.0
   worst item, cell pin          55%             56%
   worst wire                    38%             34%
   worst via                     5.2%            5.0%
   worst pad connection          7.4%            7.2%
   largest pad share             28.7%           28.4%
   IR drop                       0.53%           0.49%
   ============================  ==============  ==============

The grid verdict is unchanged: every pad carries less than the share that the ring was sized for
(worst pad_vdd_s, 20.7 mA against 49.6 mA).

Release 1.1
-----------

The clock-gated design of Release 1.1 on its 417-row core (flow at commit e429289) was judged in
the same way: the full sign-off run with ``--record`` at the typical corner and a ``power,ir``
run at the fast corner, with the same window. The SRAM access counts were taken again from the
activity of ``A_MEN`` in the window and are the same as above, so the datasheet power added to
each macro is unchanged.

.. table:: Power at the peak window (mW), Release 1.0 (release run) against Release 1.1

   ==========================  =========  =========  =========  =========
   Part                        1.0 typ    1.1 typ    1.0 fast   1.1 fast
   ==========================  =========  =========  =========  =========
   total                       119.0      98.6       145.0      120.2
   pads                        55.6       55.5       68.0       67.8
   core (cells and macros)     63.4       43.2       77.0       52.4
   clock network               14.9       10.1       18.4       12.5
   sequential                  38.9       24.7       47.0       29.9
   combinational               3.9        2.6        4.6        3.1
   macros                      5.76       5.76       6.98       6.98
   ==========================  =========  =========  =========  =========

The core takes 32% less than in Release 1.0 at both corners (run l: 64.3 and 78.3 mW), against
the target of 15%. The sequential power falls by 14.2 mW and the clock network by 4.8 mW at the
typical corner. The fast corner still draws the higher supply current, so EM and IR are judged
there.

.. code-block:: text

   em_supply: pass, worst Metal1 cell pin of VSS at 2235.32,1073.22 um carries 0.07 mA at 1.25x peak against 0.18 mA (40% of the derated limit), 0 of 1099517 items over
   ir_peak: pass, worst rail VSS drops 4.1 mV at 1.25x peak (0.34% of 1.2 V at typ_1p20V_25C) against 24.0 mV (2%); VDD 4.0 mV, VSS 4.1 mV
   em_supply: pass, worst Metal1 cell pin of VSS at 2235.32,1073.22 um carries 0.08 mA at 1.25x peak against 0.18 mA (44% of the derated limit), 0 of 1099517 items over
   ir_peak: pass, worst rail VSS drops 4.5 mV at 1.25x peak (0.34% of 1.32 V at fast_1p32V_m40C) against 26.4 mV (2%); VDD 4.4 mV, VSS 4.5 mV

.. table:: Worst item of each class at the fast corner, 1.25 times peak (ratio to the derated limit)

   ==============  =========  =====  =====
   Class           Items      1.0    1.1
   ==============  =========  =====  =====
   wire            647,215    0.339  0.344
   via             60,841     0.050  0.034
   pad connection  3,419      0.072  0.046
   cell pin        388,042    0.563  0.445
   ==============  =========  =====  =====

.. table:: Current of each core supply pad, fast corner, 1.25 times peak

   ==========  =====  =====  ======  ======
   Pad         Side   mA     Share   Straps
   ==========  =====  =====  ======  ======
   pad_vdd_n0  north  10.65  21.5%   3
   pad_vdd_n1  north  10.97  22.1%   3
   pad_vdd_w   west   7.11   14.3%   5
   pad_vdd_e   east   8.36   16.8%   5
   pad_vdd_s   south  12.54  25.3%   3
   pad_vss_n0  north  9.67   19.5%   5
   pad_vss_n1  north  8.53   17.2%   4
   pad_vss_w   west   9.72   19.6%   6
   pad_vss_e   east   10.30  20.8%   6
   pad_vss_s   south  11.41  23.0%   4
   ==========  =====  =====  ======  ======

Each rail takes 49.6 mA at 1.25 times peak, 36% of the grid's estimate, and the worst pad,
pad_vdd_s, 12.5 mA against the 45.5 mA that the ring was sized for. ``em_ratio.png`` now shows
this layout at the fast corner.

On this layout the solver tied one TopMetal1 node to a TopVia2 landing 4.06 um from its TopVia1
array, and the EM script, which matched a via array only within 5 um of both nodes in sum, stopped
as unable to run. The reach is now 6 um, and every segment is matched. ``make em_supply_bad`` was
run again on the fast corner's currents: the cut TopMetal1 limit gives 4 items over (a
TopMetal1 pad connection at 115%). The TopMetal1 ring sides narrowed to 0.4 um no longer failed,
since on this layout the solver's ring segments lie inside the narrowed shape and those sides
carry little current, so the bad-input case now narrows the TopMetal2 sides as well, which gives
59 items over (a TopMetal2 ring wire at 147%). The check still cannot run without the VSS
currents.

Not judged
----------

``make em_supply_bad`` expected the EM script to find an over-limit item on rings narrowed in a
copy of the DEF. On the 52% layout the narrowed TopMetal1 ring no longer holds one of the
solver's ring segments, so the script stops as not run (``no TopMetal1 shape of VDD holds the
segment (340.08, 1175.58) to (340.92, 1183.14)``), which is the right answer for currents that do
not fit the layout. The target now expects that refusal for the narrowed copy, and makes the
over-limit case by cutting TopMetal1's DC limit 25 times in a copy of the technology LEF, as a
0.4 um ring would, with the layout and currents unchanged. On run p the script then fails with 18
items over (worst a TopMetal1 pad connection at 164%), refuses the narrowed copy, and does not
run without the VSS currents.

The pads' own supplies (IOVDD, IOVSS) are not analysed, and the pads' own current is left out of
the core rails. The activity comes from the zero-delay netlist run, so glitch power is not
counted. The slow corner was not run for power, since its supply current is the lowest of the
three.

Release 1.2
-----------

The layout of Release 1.2 (flow at commit 9d1ee0f) was judged in the same way, on the full
sign-off run with ``--record`` and ``make signoff-ir-fast``. Its workload moves the gradient
band from row 0 to row 42 and decodes two bands of 96-byte tiles in rows 0 and 1, in the same
peak window. The SRAM access counts were not taken again, so the datasheet power added to each
macro is that of Release 1.1.

.. table:: Power at the peak window (mW), Release 1.1 against Release 1.2

   ==========================  =========  =========  =========  =========
   Part                        1.1 typ    1.2 typ    1.1 fast   1.2 fast
   ==========================  =========  =========  =========  =========
   total                       98.6       98.4       120.2      119.9
   pads                        55.5       55.4       67.8       67.8
   core (cells and macros)     43.2       43.0       52.4       52.2
   clock network               10.1       9.9        12.5       12.1
   sequential                  24.7       24.7       29.9       29.9
   combinational               2.6        2.6        3.1        3.2
   macros                      5.76       5.76       6.98       6.98
   ==========================  =========  =========  =========  =========

.. code-block:: text

   em_supply: pass, worst Metal1 cell pin of VDD at 4217.03,1039.5 um carries 0.06 mA at 1.25x peak against 0.18 mA (34% of the derated limit), 0 of 1097841 items over
   ir_peak: pass, worst rail VSS drops 4.7 mV at 1.25x peak (0.39% of 1.2 V at typ_1p20V_25C) against 24.0 mV (2%); VDD 4.6 mV, VSS 4.7 mV
   em_supply: pass, worst Metal1 cell pin of VDD at 4217.03,1039.5 um carries 0.07 mA at 1.25x peak against 0.18 mA (38% of the derated limit), 0 of 1097841 items over
   ir_peak: pass, worst rail VSS drops 5.2 mV at 1.25x peak (0.39% of 1.32 V at fast_1p32V_m40C) against 26.4 mV (2%); VDD 5.1 mV, VSS 5.2 mV

The worst items of each class and the pad currents at the fast corner are in the supply EM
sign-off note. ``make em_supply_bad`` on this layout fails at the cut limit (2 items over) and on
the narrowed rings (27 items over), and cannot run without the VSS currents.
