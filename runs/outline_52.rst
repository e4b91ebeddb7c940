Closure on the 52% outline
==========================

The first pass placed fbc_chip on a core whose height was computed from the synthesized area,
and the clock tree and the repairs then brought the routed utilization to 54.4%. The core height
is now a setting of 1,625.40 um (430 rows), derived in the specification's floorplan section from
the first pass's routed area, in a die of 5,370.0 x 2,366.28 um (12,706,924 um2, inside the
goal of 12,640,000 to 12,780,000 um2). The added 72 um went mostly to logic band 1, which held
the denser logic and the global-route overflow. The utilization and floorplan scripts now allow
0.5 points on a routed database, and both failed on the first pass's outline:

.. code-block:: text

   utilization: FAIL, 54.39% of the core (73733 cells, 14 macros, fill, decap and taps left out) against 52% +/- 0.5 points
   FAIL utilization 54.39% is more than 0.5 points from 52% (routed)
   FAIL core height 1553.58 um is not the setting's 1625.40 um

Runs on the way
---------------

Each run below is the whole flow at 8 threads, judged by sign-off's slack check (and routing,
electrical or grid where named) on its own parasitics, and by the duty-cycle script at 45% and
55% clk high time. The whole flow takes 5 to 7 minutes, so every fix went into a new run from the
floorplan.

=====  ===========================================  ==========================================  ==============================================
Run    Change                                       Violations found                            Cause
=====  ===========================================  ==========================================  ==============================================
a      fixed core height, band split 66:34,         duty script: full-cycle path at 0.000 ns    repair stopped at zero slack; a 1x NOR4 drove
       half-cycle uncertainty 0.85 ns in repair     (sign-off +0.062 ns), 2 items at slow       295 um from an SRAM to its BIST comparator
b      repair keeps 0.1 ns in hand                  none looked for; the grid was changed next  --
c      north and south pads strapped to the ring,   duty script: 55% slow -0.226 ns (1 item),   both HyperBus controllers placed mid-core, 2 mm
       SRAM datasheet power                         45% fast -0.046 ns (1 item)                 from their pads; enables driven by a 1x buffer
d      controller regions, duty uncertainty on      sign-off output setup -0.151 ns, 8 of 55    with two corners loaded the forwarded clocks
       the forwarded CK in repair                   endpoints (func, bist slow); duty script    mix them; repair sized the enable path down
                                                    45% slow -0.750, fast -0.392 ns
e      16x buffer on each channel's enables,        duty script: 45% slow -0.041 ns, 45% fast   the pads' enable arc is about 0.2 ns slower
       forwarded uncertainty taken out              -0.112 ns (hb1 enables)                     than their data arc
f      third delay cell in each CK path             sign-off setup -0.519 ns, 11 endpoints      repair stalled on read-capture misses that only
                                                    (frame_go into lane 0)                      its two-corner view had (-0.711 ns)
g      HyperBus pins left out of repair             sign-off setup -0.105 ns, 8 endpoints       the regions kept hb0's CK toggle flip-flop and
                                                    (hb0 read capture, slow)                    capture chain 700 um from their pads
h      IO registers held fixed                      detailed placement stopped: 5 overlaps      repair sized fixed registers up in place
i      regions guide global placement only          routed repair crashed in its third round    a fault of the router's repair (index past the
                                                                                                end of its row sites), at every thread count
j      routed repair limited to two rounds          trunk stage stopped: 1 spacing violation    a widened trunk stub beside a Metal3 wire
k      the trunk stage routes a crowded neighbour   sign-off hold -0.023 ns, 1 endpoint, fast   one delay cell before a scan input on a
       again                                        (func, shift, bist)                         falling-edge register clocked 0.6 ns later
l      hold delay cells in up to three rounds       none                                        --
=====  ===========================================  ==========================================  ==============================================

By class: setup at sign-off 3 runs (27 endpoints), hold at sign-off 1 run (1 endpoint), duty-cycle
script 4 runs (8 items), flow stops 3 (5 overlaps, a router crash, 1 spacing violation). The
router's own check found no violation after detailed routing in any run.

Run l, the flow at commit a79e26b, is the layout that went to sign-off. Its own checks before
the full run, on the parasitics of a sign-off slack run:

.. code-block:: text

   utilization: pass, 52.20% of the core (75165 cells, 14 macros, fill, decap and taps left out) against 52% +/- 0.5 points
   clock_trunk_width: pass, 3 nets from the pad to the first branch, narrowest _000962_ on Metal4 at 2.00 times the minimum width against 2.0, 0 of 26 segments narrower
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   duty_cycle slow_1p08V_125C 45%: pass, setup 0.209 ns, hold 0.129 ns
   duty_cycle slow_1p08V_125C 55%: pass, setup 0.126 ns, hold 0.129 ns
   duty_cycle fast_1p32V_m40C 45%: pass, setup 0.059 ns, hold 0.007 ns
   duty_cycle fast_1p32V_m40C 55%: pass, setup 1.059 ns, hold 0.007 ns

The path that kept +0.003 ns at 55% in the first pass ran from the falling-edge RWDS register of
HyperBus channel 1 to its read byte counter, through repair's chain of inverters across the
core. Repair now times every half-cycle path of clk_core with the duty extremes, and the
controllers sit beside their pads, so that path keeps +0.126 ns at 55% slow. The tightest item
at either extreme is now hb1's DQ enable at 45% fast, +0.059 ns.

Open: clock insertion and port skew
-----------------------------------

The own insertion-delay script and sign-off's clocks check both fail on run l at the slow corner:

.. code-block:: text

   insertion_delay slow_1p08V_125C: FAIL, worst 3.751 ns at u_core.u_encoder.predictor[1].u_lane.lower_rows[2827]$_DFF_PN0_/CLK against 3.50 ns, 2944 of 15926 pins over
   port_skew slow_1p08V_125C: FAIL, worst hb0 on clk_core 0.685 ns off its mean against 0.500 ns, 1 of 3 group clocks over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.68352 ns (at most 0.5), u_core.u_hb0.u_phy.hb_dq_o[1]$_DFF_PN0_/CLK at 1.948, mean 2.632; 12 of 24 port registers over

The first pass met both (3.161 ns, 0.459 ns). The tree of the new placement has two more buffer
levels above its leaves than the first pass's (11 against 9, 208 buffers at its lowest branching
level), and the registers behind predictor lane 1's row gate sit 1.17 ns below the gate. The
clock's mean arrival moved from about 2.1 to 2.63 ns, while the HyperBus leaves, which the clock
tree stage hangs on a tree leaf beside the pads, stayed near 1.95 ns. The tree was built again on
the same placement four ways: without timing, with the half-cycle uncertainty taken off while it
is built, with a skew limit of 0.36 ns, and with gate cloning allowed. The tree's latest register
stayed between 3.777 and 3.829 ns in the flow's own estimate each time, so none went into the flow.
Both items stand in the pending list with these figures.

The full sign-off run
---------------------

A clean clone at commit 5810546 rebuilt the layout byte for byte (DEF and netlist) and ran the
full sign-off with ``--record``. After 103 minutes the machine's out-of-memory killer stopped the
command's main process (13.4 GB), which ran beside the extra-rule DRC run (four KLayout
processes), two power runs and the timing-annotated simulations. It gave no verdict and did not
renew ``signoff.csv``. What it had judged by then:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, antenna, grid, equiv, coverage,
         crossings, parasitics, electrical, corners, macros, slack, rtl, gatesim, exceptions,
         constrained, sdc, routing, mutants
   FAIL  clocks       19 of 21 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.68352 ns (at most 0.5), u_core.u_hb0.u_phy.hb_dq_o[1]$_DFF_PN0_/CLK at 1.948, mean 2.632; 12 of 24 port registers over
           fail port_skew/bist/slow_1p08V_125C/clk_core: the same

Its DRC tables had ended, and their marker files give, besides the 1,084 Pad.fR markers where
the kit's bond pads meet their IO cells, 72 markers of the fill rules: 12 of M1Fil.c and 20 each
of M3Fil.c, M4Fil.c and M5Fil.c, all at x 174 to 200 um and y about 1094 um, beside the west
supply pads, which moved with the taller die. The front-end, well and density tables found none.
The LVS extraction had ended; the comparison, power, IR, goals and record had not run. The run
is to be made again alone, after the fill is mended.
