Delay cells held and the panel launched from the falling edge
=============================================================

The RTL gained a delay cell between each CK toggle flop and its pad, and a longer read capture
chain (two dlygate4sd3 and one dlygate4sd1), and the panel pad registers moved to the falling
clk_core edge after a rising pclk edge. The first placement of it missed the panel outputs by
4.80 ns, and its netlist had no CK delay cells: repair in global placement had taken them out,
since only the read capture chain was held by name::

  u_core.u_scanout.panel_g[3]$_DFFE_NP0P_   panel_g[3]   -4.80
  grep -c u_ck_delay 1_floorplan.def  ->  6
  grep -c u_ck_delay 4_place_global.def  ->  0

The timer took every falling clk_core edge as a launch, so the path from the edge 5 ns before the
capturing pclk edge bound it. The functional constraints now start the setup check one clk_core
period earlier (multicycle 2 from the start, and 1 for hold), as only the edge after a rising
pclk edge loads the registers. The floorplan holds every delay cell of the netlist against
repair, since synthesis maps none of its own. The ideal-clock latencies follow the new chains
(4.6 ns on the HyperBus clocks, 1.6 ns at the capture flops).

=============================  ================  =================
Item                           Before            After
=============================  ================  =================
Panel setup WNS                -4.80 ns          +3.72 ns
Panel hold WNS                 --                +4.92 ns
HyperBus write (OE to DQ)      -0.16 ns          +0.47 ns
HyperBus read capture          -0.92 ns          -0.49 ns
WNS / TNS, functional          -4.80 / -146      -0.495 / -8.68 ns
Shift WNS                      +4.19 ns          +1.84 ns
CK delay cells placed          0 of 2            2 of 2
=============================  ================  =================

The longest register path is now a length-table macro's read into the BIST compare: the macro
gives A_DOUT 7.68 ns after its clock at the slow corner with the 5% derate, and a 64-bit AND
tree into ``u_mbist.all_ones[12]`` ends 0.09 ns inside the clock. The netlist was proved equal to
the RTL in about a minute. The read capture is still short by the ideal estimate, and only a
clock tree will tell by how much.
