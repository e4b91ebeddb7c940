Clock duty cycle at the HyperBus write
======================================

DQ, RWDS and CS# leave on the rising clk_core edge and CK toggles on the falling one, so the
write setup at the device follows the high time of clk at its pad. The integration notes allow
45% to 55%. The detailed placement of the flow at commit a5f8e7b was timed at the slow corner
with the functional constraints, once for each duty cycle, by giving clk_core the waveform
{0 4.5}, {0 5.0} and {0 5.5}; clocks are ideal, with the constraints' latency estimates for the
forwarded clocks, and the scripts were scratch copies of the timing stage (not committed).

=====================  ============  ============  ============
Worst slack (ns)       45% high      50% high      55% high
=====================  ============  ============  ============
hb0_ck group, setup    -0.034        +0.466        +0.966
hb0_ck group, hold     +3.312        +2.812        +2.312
hb1_ck group, setup    -0.024        +0.476        +0.976
hb1_ck group, hold     +3.333        +2.833        +2.333
panel_pclk, setup      +4.216        +3.716        +3.216
panel_pclk, hold       +4.425        +4.925        +5.425
=====================  ============  ============  ============

At 45% the write setup misses by 34 ps even with the delay cell in each CK output path, while
hold keeps 3.3 ns. The specification's estimate of at least 0.15 ns at 45% does not hold at
placement with these latency estimates. The cure that the margins allow is a second delay cell
in the CK path, with the read capture chain lengthened by the same amount, since the read data
returns that much later. It was not made in this run: the read capture already misses by
0.49 ns, and both need a real clock tree to judge. The fast corner was not timed.
