Scan enable timed in placement
==============================

After the scan swap every flip-flop reads ``scan_en``. Placement timed only the functional
mode, where ``scan_en`` is held at 0, so design repair buffered its 16,000 to 24,000 loads for
slew alone. The tree came out as a chain of some twenty small buffers and missed the shift
mode's half-cycle path into the falling-edge flip-flops by 0.72 ns::

  10.00   10.00 v input external delay
   1.42   11.42 v pad_scan_en/p2c (sg13g2_IOPadIn)
   ...     (19 buffers and inverters, most of drive 1)
   0.35   20.00 v u_core.u_hb1.u_phy.hb_ck$_DFF_NP0_/SCE (sg13g2_sdfrbpq_1)
                 -0.72   slack (VIOLATED)

Every placement stage now reads the shift constraints as a second mode beside the functional
one, so that repair sees both.

====================  ==========  ==========
Mode, setup WNS       Before      After
====================  ==========  ==========
shift                 -0.72 ns    +2.61 ns
functional            -0.77 ns    -0.78 ns
====================  ==========  ==========

The BIST mode has the functional constraints and is not read separately in placement.
