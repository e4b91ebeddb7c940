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

Clock insertion and port skew
-----------------------------

The own insertion-delay script and sign-off's clocks check both failed on run l at the slow
corner:

.. code-block:: text

   insertion_delay slow_1p08V_125C: FAIL, worst 3.751 ns at u_core.u_encoder.predictor[1].u_lane.lower_rows[2827]$_DFF_PN0_/CLK against 3.50 ns, 2944 of 15926 pins over
   port_skew slow_1p08V_125C: FAIL, worst hb0 on clk_core 0.685 ns off its mean against 0.500 ns, 1 of 3 group clocks over
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.68352 ns (at most 0.5), u_core.u_hb0.u_phy.hb_dq_o[1]$_DFF_PN0_/CLK at 1.948, mean 2.632; 12 of 24 port registers over

The first pass met both (3.161 ns, 0.459 ns). Four rebuilds of the tree on the same placement
(without timing, without the half-cycle uncertainty, with a skew limit of 0.36 ns, with gate
cloning) all kept the latest register between 3.777 and 3.829 ns, because none touched the
cause. The clock path to the worst register, read from the slow corner with sign-off's
parasitics, shows it:

.. code-block:: text

   2.215 ^ clkbuf_leaf_458__000962_/Y (sg13g2_inv_4)
   2.392 ^ u_core.u_encoder.predictor[1].u_lane.u_rows_gate.gate_cell/GCLK (sg13g2_slgcp_1)
   ...   seven tree levels below the gate
   3.751 ^ u_core.u_encoder.predictor[1].u_lane.lower_rows[2827]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The tree stage built the tree with the option that ignores the delay behind the design's own
gates and buffers. It had been set on the first tree, when the builder balanced the read
capture chain's delay away; the tree stage has hung the chain and the HyperBus registers on
leaves of their own since then, so the option only cost the gated registers. The tree reached
each clock gate together with the plain registers, and the 1.36 ns below the gate came on top.
The tree's mean arrival rose with it, which left the HyperBus leaves 0.685 ns early. Built with
the delay behind the gates counted (run m), the gates are reached earlier and the worst
insertion is 2.537 ns, the worst port-register offset 0.178 ns, and the tree stage needs 2,049
hold buffers against 3,402.

Runs m to p
-----------

Runs m to p are the whole flow at 8 threads, judged as runs a to l were, and by the own
insertion-delay and port-skew scripts on the slack run's parasitics.

=====  ===========================================  ==========================================  ==============================================
Run    Change                                       Violations found                            Cause
=====  ===========================================  ==========================================  ==============================================
m      tree balanced behind the clock gates, VDD    duty script: 45% fast +0.033 ns (1 item,    placement had buffered the enable register's
       pad straps split in three, fill told pad     hb1's DQ enable)                            net; repair shrank that buffer to 1x in series
       fillers from row cells by cell height                                                    with the 16x driver (0.12 ns at fast)
n      that buffer removed ahead of the 16x driver  duty script: 45% slow +0.020 ns (1 item,    hb0's CS# register, which reaches its pad
                                                    hb0_cs_n)                                   through an inverter, was placed 670 um above
                                                                                                the pad row as no IO register
o      registers behind one inverter held beside    flow stop: the router's repair stopped      the same tool fault as run i, now in the second
       their pads as IO registers (81 against 77)   with an internal error in its second round  round, after it had undone its first
p      routed repair limited to one round           none                                        --
=====  ===========================================  ==========================================  ==============================================

.. table:: Run l against runs m to p (slow corner unless named; duty figures are the worst
   setup at 45% or 55% clk high)

   =========================  ==========  ==========  ==========  ==========  ==========
   Figure                     l           m           n           o           p
   =========================  ==========  ==========  ==========  ==========  ==========
   setup, func (ns)           +0.322      +0.290      +0.406      --          +0.239
   hold, fast (ns)            +0.034      +0.090      +0.079      --          +0.045
   insertion delay (ns)       3.751       2.537       2.508       --          2.442
   hb port-register offset    0.685       0.178       0.179       --          0.079
   worst duty case (ns)       +0.059      +0.033      +0.020      --          +0.067
   =========================  ==========  ==========  ==========  ==========  ==========

Run p, the flow at commit 7a3b951, went to the full sign-off run. Its own checks on the
parasitics of its slack run:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   insertion_delay slow_1p08V_125C: pass, worst 2.442 ns at u_core.u_mbist.all_zeros[4]$_DFF_PN0_/CLK against 3.50 ns, 0 of 15926 pins over
   port_skew slow_1p08V_125C: pass, worst hb0 on clk_core 0.079 ns off its mean against 0.500 ns, 0 of 3 group clocks over
   duty_cycle slow_1p08V_125C 45%: pass, setup 0.187 ns, hold 0.139 ns
   duty_cycle slow_1p08V_125C 55%: pass, setup 0.190 ns, hold 0.139 ns
   duty_cycle fast_1p32V_m40C 45%: pass, setup 0.067 ns, hold 0.012 ns
   duty_cycle fast_1p32V_m40C 55%: pass, setup 1.067 ns, hold 0.012 ns

The fill markers of the cut-short run below came from the pad ring's narrow fillers
(``sg13g2_Filler1000``, ``Filler400`` and ``Filler200``) on the west and east edges. These lie
on their side there, so their outlines are less than a row tall, and the fill took them for row
cells and left their metal out of its keep-out, while the same cells on the north and south
edges count as blocks, which took their metal out of the keep-out everywhere. The fill now tells
blocks by the cell's own height. On the run p GDS no fill shape outside the core lies within
0.42 um of other metal on Metal1 to Metal5, by a scratch KLayout query (not committed). The
three Slt.c.TM2 markers came from the VDD straps of the north and south pads, drawn 65 um wide;
they are now three straps of 18.33 um with 5 um between them.

The full and release runs of run p
----------------------------------

The full sign-off run of run p in the main checkout, at commit 7a3b951 with ``--record``, ran
alone but for the extra-rule DRC tables, and passed every check but one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5084 s
           fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2800.00, 1600.00) in fbc_chip
   SIGNOFF FAIL fbc_chip (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The window from (2400, 1200) to (3200, 2000) um held 24.956% Metal5, 283 um2 short. It lies
mostly over SRAMs, which the fill kept clear on every layer, so only the grid's Metal5 straps
crossed them. The SRAMs draw nothing on Metal5, and the fill of commit 5757c9f fills that layer
over them too, spaced from other Metal5. A scratch probe over 800 um windows at a 400 um step gave
the lowest Metal5 window 33.5% (was 25.0%) and the highest unchanged at 58.8%. The run renewed
``runs/signoff.csv``. The power and IR run at the fast corner, the own scripts, the duty-cycle
script, the netlist simulations and the four timing-annotated runs after it all passed.

The release run on the refilled GDS (``signoff run --release``, same DEF and netlist) gave:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 4054 s
   PASS  drc          3 of 3 items passed, 6332 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS fbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main DRC tables found no marker but the 1,084 Pad.fR markers where the kit's bond pads meet
their IO cells, which the command does not count. The kit's extra-rule tables, which the main
run leaves out, ran beside it on the GDS before the refill: tables 1 to 5 found no marker, and
table 0 was stopped by hand after 3.5 hours without ending. The refilled GDS has not been
through them.

The cut-short full sign-off run
-------------------------------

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
