First placement of the complete RTL
===================================

The RTL at its integration with two predictor lanes synthesized to 55,050 cells (16,651
flip-flops, 14 macros and 91 pads) and placed at 53.0% utilization in a core of 4629.6 x 1549.8
um, in a die of 5370.0 x 2290.7 um. Four chains of 4,163, 4,163, 4,163 and 4,162 flip-flops were
stitched. All three modes passed the constraint checks, and the floorplan and scan checks
passed at global and at detailed placement. A global route of the placed design had no
overflow::

  Metal2   10.44%   0 / 0 / 0
  Metal3   12.87%   0 / 0 / 0
  Metal4    8.16%   0 / 0 / 0
  Metal5    9.26%   0 / 0 / 0
  Total     9.96%   0 / 0 / 0

Every register-to-register path of clk_core meets the 10 ns clock before the tree. The longest
is the BIST compare into ``u_mbist.all_zeros[13]`` (9.13 ns, +0.24 ns). What misses is the
HyperBus read capture, by 0.89 ns on every DQ bit, and the hold of the display buffer's data
pins, which placement does not repair::

   5.00    5.00   clock hb1_ck (rise edge)
   4.30    9.30   clock network delay (ideal)
   5.50   14.80 v input external delay
   1.30   16.10 v pad_hb1_dq[7].io/p2c (sg13g2_IOPadInOut16mA)
  15.00   15.00   clock clk_core' (rise edge)
   0.90   15.90   clock network delay (ideal)
  -0.39   15.21   library setup time
                  -0.89   slack (VIOLATED)

The capture edge comes about 1.3 ns too early at the slow corner, as the trial clock tree showed
(`io_registers`_), so the delay before the capture flops must grow by that much, with the hold
of the read window checked again at the fast corner.

======================  ============  ===========  ===========
Mode                    Setup WNS     Setup TNS    Hold WNS
======================  ============  ===========  ===========
func                    -0.895 ns     -15.87 ns    -0.658 ns
shift                   +2.596 ns     0            -0.658 ns
bist                    -0.895 ns     -15.87 ns    -0.658 ns
======================  ============  ===========  ===========

The stitched netlist of global placement was proved equal to the RTL in 64 s, with scan enable
held off behind its pad on both sides, the run starting from rst_n, the 105 pads and macros
compared at their pins, and open values of the RTL allowed any value. A first try that tied scan
enable off in the netlist alone parted at the encoder's clock gates, which read scan_en, and
used up its budget after 41 minutes.

The early sign-off run passed the constraint and exception checks and failed the constraint
limits only where the sign-off configuration gives none: board loads, and pin budgets in shift.
Clock tree, routing and the fast corner were not run.

.. _io_registers: io_registers.rst
