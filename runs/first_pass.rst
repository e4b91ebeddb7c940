First full pass
===============

The first routed, filled layout was made by the flow at commit d58db30 (synthesis, floorplan,
scan, grid, placement, clock tree, global and detailed routing, routed repair and the ECO stage,
then the GDS merge, seal ring and fill) and judged by the sign-off command in func, shift and
bist at the slow, typical and fast corners. The decks were run separately on the GDS, since the
GDS was rebuilt while the other checks ran.

Sign-off, every check but the decks
-----------------------------------

.. code-block:: text

   PASS  lock, design, size, bench, coverage, mutants, sdc, goals
   OPEN  crossings    15 of 16 items passed
           fail other/rst_n#2: rst_n, u_core.u_cfg.snap_status: matches no crossing that an earlier entry has not taken
   OPEN  electrical   10 of 28 items passed
           fail slew/func/slow_1p08V_125C: 58 pins over; worst pad_ring_out/pad 7.224 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 60 pins over; worst pad_host_rdy/pad 5000 fF (at most 661.2)
   OPEN  clocks       12 of 27 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 3.8222 ns (at most 0.5), u_core.u_hb0.u_phy.capture_dq[7]$_DFF_NN0_/CLK at 5.94, mean 2.118; 45 of 69 port registers over
           fail port_skew/func/slow_1p08V_125C/clk_host: 1.5717 ns (at most 0.6), u_core.u_host_rx.high_nibble[1]$_DFF_PN0_/CLK at 1.11, mean 2.681; 4 of 82 port registers over
   OPEN  record       runs/signoff.csv has no row for fbc_chip
   (gatesim, equiv, rtl, structure, placement, macros, grid, routing, antenna, power, ir, corners,
    parasitics, slack, constrained and exceptions found nothing to fail; each failed only on its
    stale pending row)

.. table:: Figures of the run

   =================================  ==================================================
   Figure                             Value
   =================================  ==================================================
   setup slack, slow, func and bist   +0.352 ns (shift +1.504 ns)
   hold slack, fast, every mode       +0.099 ns (slow +0.250 ns, typical +0.156 ns)
   router violations                  0, with 4.80 m of signal wire and 580,831 vias
   power at the peak window           113.7 mW (pads 55.8 mW, clock 14.9 mW)
   static IR drop                     0.85% (10.2 mV) at 1x, limit 1.6%
   cells                              55,079 synthesized, 73,716 placed with fill and tree
   utilization                        54.4% of the core, macros included
   =================================  ==================================================

Causes and fixes
----------------

Crossings. The reset bypass muxes had been built from gates, through which test_mode held low
did not block the pad reset in timing, so the pad reset reached 16,672 clk_core flip-flops
directly. Before this run they became a kit mux (commit d58db30), and the one entry that listed
the pad reset into the status snapshot then matched nothing. The entry was removed; the check
then passed (run fix1).

Electrical. The board loads of the integration notes (3 pF on the HyperBus lines, 5 pF
elsewhere) lie above the output pads' own Liberty limits, whose delay tables reach 30 pF. The
outside pins of the pads are listed as driving the board.

Clocks. The port-skew items counted, against the other port registers of their clock, the read
capture flip-flops behind the fixed delay chain (5.94 ns), the falling-edge registers of
clk_core (panel, CK toggle, rx_dq), which the clock pad reaches 1.1 ns later, and the rising half
of the host port's DDR capture. All are clocked apart on purpose, and each group is listed with
its reason.

What was not run in this pass: the decks on the GDS of this layout (run on their own, see the
run table), and any timing with an annotated delay in the netlist simulations.

Second run, after the fixes
---------------------------

The cap-margin ECO changed the layout (four load buffers on long SRAM outputs, one cell
resized), which was rebuilt by make route and make gds and judged again with every check. Every
check that finished passed, each of electrical and clocks failing only on its stale pending row:

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, placement, coverage, antenna,
         rtl, grid, parasitics, corners, slack, gatesim, macros, routing, exceptions,
         constrained, sdc, power, ir
   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row fbc_chip:electrical: remove the row
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row fbc_chip:clocks: remove the row

Its worst setup slack is +0.289 ns (func and bist, slow), +1.504 ns in shift, and its worst hold
slack +0.099 ns (fast). The run was then stopped by the machine's memory limit while mutants,
drc and lvs were still running beside the separate deck run on the earlier GDS, so it wrote no
report and no record. Mutants had passed on the same RTL in the first run.

Decks on the earlier GDS
------------------------

The separate run of the decks on the GDS of the first-run layout passed LVS (27 of 28 items,
the 28th the stale pending row). Its DRC was cut by the run's own two-hour time-out while the
main deck checked the seal-ring rules, so it wrote no verdict. The tables that had finished
found these markers:

.. table:: DRC markers on the GDS of the first-run layout

   ================================  ===========================================================
   Table                             Markers
   ================================  ===========================================================
   front end (Activ to Cont)         0
   wells                             0
   density                           0
   extra rules 1, 2, 3 and 5         0
   main back end, to the seal ring   1,084, all Pad.fR at the 91 bond pads (M2 605, TM2 115,
                                     M3, M4, M5 and TM1 91 each)
   extra rules 4                     not finished, stopped by the time-out after 101 minutes
                                     in one rule, with an empty marker file
   extra rules 0                     not finished
   ================================  ===========================================================

Pad.fR between the kit's bond pad and its IO cell is the case that sign-off notes and does not
count.

Decks on the final GDS
----------------------

A deck run on the final GDS passed LVS (27 of 28 items, the 28th the stale pending row, 2,829 s).
Its DRC had not finished when the pass ended: the front-end, well and first two extra-rule tables
had finished with no marker, while density, the main metal tables and three extra-rule tables
were still running.

Complete run on the final layout
--------------------------------

The final layout of the flow at commit 131fb0e was judged again by one `make signoff` (with
``--record``, the run's checks on 14 threads), now with the decks. The kit's extra-rule tables
were left out, as the sign-off command's release run leaves them out over 10,000 cells: on the
GDS of the previous run one of them had spent over 100 minutes on a single rule on one thread,
and the run's time-out then cut the main table too. Every check passed:

.. code-block:: text

   PASS  lvs          27 of 27 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 5310 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PASS fbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main table ran in 19 minutes, the front-end and well tables in 15 and 10, density in 59;
front end, wells and density found no marker. The figures match the second run's: setup
+0.289 ns, hold +0.099 ns, 113.7 mW. The own scripts that follow in ``make signoff`` were stopped
after this verdict, since they had run on the same layout before and the trunk stage was to
change it next; the trunk-width script is the one that failed there (see `trunk width
<trunk_width.rst>`_).
