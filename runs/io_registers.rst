IO registers beside their pads
==============================

The first placement of the RTL with four predictor lanes (the frame control and the length table
still placeholders with their own ports and macros) missed the HyperBus output budget by 2.72 ns.
The placer had spread the IO registers of ``hb_phy`` into the core, so each DQ path crossed some
800 um of wire through a pair of inverters before its pad::

   0.69    0.69 ^ u_core.u_hb0.u_phy.hb_dq_o[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.93    1.62 v rebuffer6927/Y (sg13g2_inv_2)
   1.42    3.04 ^ rebuffer6928/Y (sg13g2_inv_1)
   3.58    6.62 ^ pad_hb0_dq[1].io/pad (sg13g2_IOPadInOut16mA)
                 -2.72   slack (VIOLATED)

Global placement now starts with every flip-flop that drives or samples a pad directly on the
free site nearest its pad pins, held there until the placer is done. The panel pads lie under
the lower row of display buffers, so the floorplan keeps a strip of rows 60 um high along the
south edge for their registers. The ideal-clock latencies of the forwarded clocks were later set
from a trial clock tree (4.3 ns for the HyperBus clocks, 3.6 ns for the pixel clock, 0.9 ns for
the read capture flops), which is why later rows are not comparable to the first.

=========================  ==========  ===========
Endpoint                   Before      After
=========================  ==========  ===========
``hb0_dq[1]`` (output)     -2.72 ns    -0.74 ns
``hb0_dq[*]`` read         -0.49 ns    -0.40 ns
WNS, functional mode       -2.72 ns    -0.77 ns
TNS, functional mode       -35.4 ns    -18.1 ns
=========================  ==========  ===========

What stays open is the design's and not the placement's. The trial tree, without repair, put
the output-enable path at +0.14 ns and the read capture at -1.27 ns: the byte launched by a CK
edge reaches its capture flop about 1.3 ns after the delayed clock edge at the slow corner, since
the output pad alone takes 3.6 ns into the 3 pF load. One delay cell (0.63 ns) is too little.
The panel outputs miss by up to 0.45 ns on the same tree, where the 1 ns left of the 10 ns launch
window goes to uncertainty and to derates on two 4 ns pad paths. Neither was checked at the fast
corner, and hold was not repaired.
