Clock tree and HyperBus windows
===============================

The first tree was built on the detailed placement of commit 399cd8b with the tree stage's
first form (flow/cts.tcl, tree builder defaults but for clusters of eight sinks and a 0.3 ns
skew limit). Timed at the slow corner with estimated wires, every clk_core path met after repair
but for the HyperBus read capture:

.. code-block:: text

   Startpoint: hb0_dq[2] (input port clocked by hb0_ck)
   Endpoint: u_core.u_hb0.u_phy.capture_dq[2]$_DFF_NP0_ (clocked by clk_core')
     5.00    5.00   clock hb0_ck (rise edge)
     8.53   13.53   clock network delay (propagated)
   ...
    17.71 v clkbuf_leaf_10__000962_/X (sg13g2_buf_16)
    18.31 v u_core.u_hb0_rx_delay.first_cell/X (sg13g2_dlygate4sd3_1)
   ...
                                 -1.45   slack (VIOLATED)

Three causes were read from the paths. The tree builder counts the delay behind the design's own
cells when it balances, so it reached the input of the capture chain 0.39 ns before the CK toggle
flip-flop, and the IO registers of one channel sat on leaves up to a nanosecond apart (write hold
0.24 ns on one channel, 1.66 ns on the other). The chain itself gave 1.40 ns at the slow corner
with early derates, not the 1.86 ns of the budget. And the CK toggle flip-flop reaches its pad
through the CK delay cells, so the placement did not treat it as an IO register: it stood 2.1 mm
from pad_hb0_ck, which made CK 2 ns late.

Fixes, in the order they were made and each timed again after the tree:

* The tree stage now hangs the CK toggle flip-flop (through an inverter of its own), the IO
  registers and the chain input of each channel on two buffers that share one leaf net. The
  toggle flip-flop is held beside its pad as an IO register.
* The CK output path holds two delay cells, which gives the 45% duty write its margin, and the
  capture chain was lengthened in two steps (one dlygate4sd3 and two dlygate4sd1 more, then one
  dlygate4sd1 more) to three dlygate4sd3 and four dlygate4sd1 cells.
* With the longer chain the capture flip-flops could no longer be taken onto the rising clk_core
  edge (capture to rx_dq -0.83 ns at the slow corner with the shorter chain already), so rx_dq
  and rx_rwds now load on the falling edge. The controller still samples them on the same rising
  edge. The half cycle to the controller's rd_data then missed by 0.42 ns behind a string of 16
  rebuffer inverters from a placement that had not seen the clock pad's slow falling edge; the
  constraints now give clk_core's falling edge 1.1 ns before the tree, and the path met.

.. table:: Read capture and write after the tree (slow setup, fast hold, estimated wires)

   ============================  ==============  ==============  ==============  ==============
   Run                           Capture setup   Capture hold    Write setup     Write hold
   ============================  ==============  ==============  ==============  ==============
   first tree                    -1.45 / --      -- / --         0.79 / 0.36     1.07 / 1.69
   one leaf, 3 sd3 + 3 sd1       -1.10 / -0.53   1.12 / 0.66     2.07 / 1.54     0.04 / 0.62
   toggle beside its pad         +0.03 / +0.07   0.44 / 0.40     1.04 / 1.15     1.20 / 1.24
   3 sd3 + 4 sd1 (final form)    +0.05 / +0.68   0.40 / 0.19     1.28 / 0.77     1.12 / 1.75
   ============================  ==============  ==============  ==============  ==============

Figures are hb0 / hb1 in ns, from scratch probes of the tree stage's database (not committed).
Capture hold is at the fast corner, the rest at the slow corner, all at 50% duty; a dash was
not read. The first row has one CK delay cell and the first chain, with write figures of the
worst data and RWDS pins; the others have two CK delay cells.

The tree of the final run has 2,700 to 2,900 cells, a rising-edge latency of 1.5 to 3.2 ns at the
slow corner and a falling-edge latency about 1.1 ns longer, from the clock pad. Its trunk is the
pad net and the three nets behind it up to the first buffer with more than one load, routed with
a rule of twice the minimum width and spacing.
