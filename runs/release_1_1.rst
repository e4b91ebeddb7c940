Release 1.1: clock gating on a 52% outline
==========================================

Release 1.1 lowers the core's power and cell count by clock gating, without a change of function,
and lays the smaller design out on a shorter core at the same 52% utilization. The die keeps the
width of 5,370.0 um that the south pad row sets, the pad plan and the supply pads of Release 1.0.

Cause
-----

The records of Release 1.0 (commit f5cd038) gave the reason for an RTL change after the freeze.
At the peak window the core took 64.3 mW at the typical corner and 78.3 mW at the fast corner
(``em_ir``, power by part, run l), of which 38.9 mW were sequential and 15.7 mW the clock
network. The first synthesis had 55,079 cells at NUM_PREDICTORS = 2, and each decode lane about
13,300, mostly flip-flops whose load enable is a multiplexer in front of every bit.

The sign-off power check's table by instance on the Release 1.0 layout, summed by register bank
with ``scripts/power_by_unit.py``, showed where the registers burned power while they held
(typical corner, peak window):

===============================================  =====================  ==========
Bank                                             Loads                  Power (mW)
===============================================  =====================  ==========
tile reader neighbour history                    every cycle            3.22
decode lane FIFO words, per lane and half        one word per write     1.72 each
decode lane pixel row registers (6 banks)        per valid pixel        1.1 to 1.2
decode lane packed and output words, per lane    per output word        1.49
length-table owner, valid and pending rows       at a swap or row end   1.96
scanout word                                     per read return        0.68
host band writer word                            per host pixel         0.64
===============================================  =====================  ==========

The tile reader's history shifts in every cycle that the encoder runs, so a gate would not stop
its clock, and the host FIFO memory is written on the host clock's falling edge. Both stay as
they were, as do the other banks below 0.6 mW.

Change
------

The banks named above load through the chip's clock-gate wrapper (``clock_gate``, the kit's
``sg13g2_slgcp_1``) instead of a hold multiplexer on each bit: the 64 FIFO words of each lane, one
gate per word, the lane's pixel rows, its packed and output words, the length table's owner,
valid and pending rows, the scanout word and the host band writer's word in eight slots (commit
117d6e3). Each gate takes ``scan_gate_open`` on its test enable, so scan shift opens every gate
as before, and the gated registers stay on the four chains.

Each re-gated unit was proved equivalent at its ports to its Release 1.0 form with the test
enable low (``make gating-proofs``, all six units in 1 min 46 s), and a control with one enable
wrong fails with a trace from reset (see `clock_gating_proofs <clock_gating_proofs.rst>`_).

Synthesis
---------

The same synthesis (NUM_PREDICTORS = 2, same script and constraints) gives 43,266 cells against
55,109 for the RTL of f5cd038 on this machine, 11,843 fewer, with the same 16,678 registers. The
decode lanes fall from 14,279 and 14,305 cells to 8,953 and 8,972. The count of every unit is in
`first_synthesis <first_synthesis.rst>`_. Release 1.0's record gives 55,079 for its own first
synthesis, 30 cells fewer than the run here.

Outline
-------

The floorplan script counts 1.31 mm² of standard cells in the synthesized netlist. With about
12% for the clock tree and repairs, cells and macros cover 3.80 mm², which at 52% needs a core of
7.31 mm², 1,579 um high at the core width of 4,629.6 um. The core height is therefore set to 417
rows (1,576.26 um, ``CORE_HEIGHT`` in ``flow/settings.tcl``), and the die is 5,370.0 x 2,317.14 um
(12,443,042 um², against 12,706,924 um² for Release 1.0 and the specification's limit of
12,780,000 um²). The derivation is in the specification's floorplan section.

Worst path
----------

Release 1.0's worst setup path (+0.239 ns, slow corner) ran from the output of length-table macro
1 to a register of the BIST comparator. On the shorter core the same path read +0.395 ns on
sign-off's parasitics (macro 0) before any fix. Its cause is the macro itself: the 1024x64 macro's
read takes 7.73 ns at the slow corner, the 64-bit compare and reduction behind it 1.2 ns, and the
comparator registers were clocked 0.27 to 0.33 ns earlier than the macro, since the tree balances
them with the core.

The tree stage now puts one delay cell (``sg13g2_dlygate4sd1_1``) ahead of the clock pin of each
of the four comparator registers that the two macros' outputs reach, found by query from the
macros' ``A_DOUT`` pins (commit 00cb4c5). The path then read +0.579 ns with the flow's own
extraction, and in the full sign-off run of the final layout +0.700 ns
(``u_core.u_mbist.all_ones[12]`` from ``channel[0]`` ``A_DOUT[15]``). The comparator registers'
outputs, which the delay takes time from, start no endpoint's worst path in that run but two scan
inputs, with 7.38 ns or more. The worst setup path of the chip is now the HyperBus read capture of
``hb1_dq[7]`` at +0.225 ns, against its input budget of 5.5 ns per half-cycle.

Clock tree
----------

The tree stage builds the tree as in run p, with the delay behind the design's clock gates
counted, so the 158 clock gates are reached early enough for the registers behind them to arrive
with the rest. The HyperBus leaves are built as in Release 1.0, and the length-table delay cells
are added after the tree. Before
routing, the tree stage read the following.

.. code-block:: text

   table comparators: table_compare_delay_020422 on clknet_leaf_191__000962_ ahead of 1 registers
   Latency 2049.8 - 5564.5 ps, skew 3514.7 ps, largest slew at a register 94.3 ps
     0.832   2.546 latency (rising edge, slow corner), worst u_core.u_mbist.all_ones[13]
   hold, clk_core, after the tree's hold repair: +0.13 ns slow, +0.10 ns fast

The 5.5 ns end of the latency range is the HyperBus read capture chain, which is delayed on
purpose, and the worst rising-edge latency is that of a comparator register behind its delay
cell. The tree stage's hold repair inserted 2,349 buffers, the global-route stage 786 more and
the ECO stage 695. The port-register skew was not read before routing. The insertion delay and
port-register skew on the routed layout are in the results below.

Scan order and the supply EM script
-----------------------------------

The first full sign-off run with ``--record`` (flow at 00cb4c5, run at 6d015ff) gave SIGNOFF
PASS, but two of the project's scripts after it failed:

.. code-block:: text

   FAIL scan chain 0: u_core.u_mbist.all_zeros\[12\]$_DFF_PN0_ runs on a late or falling clock
        behind a rising-edge flip-flop without a lockup latch             (and three more)
   em_supply: FAIL, cannot run: .../ir/VDD.current.csv:589018: no via of VDD from Metal5 to
        TopMetal1 holds (4389.145, 1691.5) and (4385.08, 1685.44)

The delay cells of the tree stage made the four comparator registers late flops, which scan
stitching, run before the tree, had placed in mid-chain behind rising-edge flops. Stitching now
finds the same registers by the same query (``table_compare_registers`` in the settings). Two
orders were tried before the one kept:

=======  ====================================  ==================================================
Commit   Comparator registers                  Result
=======  ====================================  ==================================================
11ad97d  with the delayed flops, behind the    setup -0.93 ns at a comparator's scan input in
         HyperBus read flops                   func (half a cycle less the read delay chain) in
                                               the ECO stage's report; the sign-off run on it
                                               was stopped
08818b1  at the chain heads, ahead of the      router setup +0.607 ns, hold +0.090 ns, floorplan
         read flops                            check passed; scan shift on the netlist measured
                                               chains 0 and 3 one flop short
e429289  after the falling-edge flops, ahead   router setup +0.637 ns, hold +0.091 ns, floorplan
         of the rising-edge flops              check passed at 52.49%, scan shift passed with
                                               lengths 4170/4170/4169/4169
=======  ====================================  ==================================================

At the heads, a comparator register (rising edge) sat ahead of a falling-edge read flop, which
takes its value in the same cycle, so the comparator's captured value was lost in the first
shift. The routed floorplan check did not flag a falling-edge flop behind a delayed
rising-edge one, so only the scan shift simulation found this, on a copy of the netlist run by
``make scan-shift-mutant``. The flow now stops if a chain holds read flops and comparator
registers but no other falling-edge flop to put between them. After the release run the check
was changed to fail wherever a falling-edge flop follows any rising-edge flop without a lockup
latch (commit c14fe72). Rerun on the layout of 08818b1, rebuilt for the purpose, it fails with 55
items, and on the final layout it passes. The release run's scripts used the earlier form.

The EM script matches each of the solver's via resistors to a via array whose distance from the
two nodes is at most 5 um in sum. On the shorter core the solver tied one TopMetal1 node to the
centre of a TopVia2 landing 4.06 um from its TopVia1 array, a sum of 5.13 um. The reach is now
6 um (commit c1c872f). At 5.5, 6 and 8 um every segment of both rails was matched, with the same
verdict.

Results
-------

The full sign-off run with ``--record`` of the final layout (flow at commit e429289, run in the
working checkout) ended in SIGNOFF PASS, and every script after it passed:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 548 s
   PASS  power        5 of 5 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2524 s
   SIGNOFF PASS fbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   em_supply: pass, ... (44% of the derated limit), 0 of 1099517 items over            [fast]
   ir_peak: pass, worst rail VSS drops 4.5 mV at 1.25x peak (0.34% of 1.32 V at fast_1p32V_m40C)
   insertion_delay slow_1p08V_125C: pass, worst 2.536 ns ... against 3.50 ns, 0 of 15926 pins over
   port_skew slow_1p08V_125C: pass, worst hb0 on clk_core 0.141 ns off its mean against 0.500 ns
   utilization: pass, 52.49% of the core ... against 52% +/- 0.5 points
   clock_trunk_width: pass, ... 2.00 times the minimum width against 2.0, 0 of 10 segments narrower
   own checks: none failed
   duty_cycle fast_1p32V_m40C 45%: pass, setup 0.156 ns, hold 0.049 ns
   duty_cycle slow_1p08V_125C 45%: pass, setup 0.202 ns, hold 0.198 ns
   scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz ...
   bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros ...
   sdf_sim bist_slow_1p08V_125C PASS ... timing checks: 0 violations after 20 ns, 0 before
   sdf_sim bist_fast_1p32V_m40C PASS ... timing checks: 0 violations after 20 ns, 0 before
   sdf_sim scan_slow_1p08V_125C PASS: lengths 4170 4170 4169 4169 ... 0 violations after 20 ns, 3 before
   sdf_sim scan_fast_1p32V_m40C PASS: lengths 4170 4170 4169 4169 ... 0 violations after 20 ns, 44 before

==========================================  ===================  ===================
Figure                                      Release 1.0          Release 1.1
==========================================  ===================  ===================
cells at the first synthesis                55,079               43,236
die (um), area (um²)                        5370.0 x 2366.28,    5370.0 x 2317.14,
                                            12,706,924           12,443,042
routed utilization                          51.8%                52.49%
setup slack, func and bist (slow)           +0.239 ns            +0.225 ns
setup slack, shift (slow)                   +1.537 ns            +1.268 ns
hold slack (fast)                           +0.045 ns            +0.084 ns
worst setup at 45% clk duty, slow / fast    +0.187 / +0.067 ns   +0.202 / +0.156 ns
insertion delay, slow / typ / fast          2.442 / 1.540 /      2.536 / 1.602 /
                                            1.036 ns             1.081 ns
HyperBus port registers from the mean       0.079 ns             0.141 ns
core power at the peak window, typ / fast   63.4 / 77.0 mW       43.2 / 52.4 mW
total power, typ / fast                     119.0 / 145.0 mW     98.6 / 120.2 mW
worst supply EM ratio, fast                 56%                  44%
static IR drop at 1.25 times peak, fast     0.49%                0.34%
clock trunk segments at 2x width            9 of 9               10 of 10
mutants, control mutants                    28/30, 20/20         27/30, 19/20
line, branch coverage                       99.351%, 98.274%     99.352%, 98.271%
==========================================  ===================  ===================

Release 1.0's figures are those of its release run and run p. The core power is 32% below
Release 1.0's at both corners, where the target asked for 15%, and the first synthesis has
11,843 cells fewer, where it asked for 8,000. The power by part is in `em_ir <em_ir.rst>`_.

The layout grew by 2,380 cells between the flow at 00cb4c5 (60,810 placed cells, 52.09%) and
e429289 (63,190, 52.49%), although only four flip-flops changed places in the chains. The flow
at 00cb4c5 was rebuilt beside it (the same DEF as before, byte for byte), and its stage
databases were compared by cell name and type:

==================================================  ==============  ==============
Cells                                               00cb4c5         e429289
==================================================  ==============  ==============
after detailed placement                            110,650         110,784
clock tree buffers and inverters                    908 and 2,154   2,849 and 320
fanout buffers after the global-route stage         824             1,858
hold cells after the global-route stage             2,571           3,142
cells added by the ECO stage, fill left out         0               1,392
==================================================  ==============  ==============

The trees differ in their cell types more than in their count, and most of the growth comes
after the tree: the global-route stage's repair added about 1,070 more fanout buffers and 400
more hold cells, and the ECO stage kept its round of repair (hold slack by the router's timer
from +0.042 to +0.091 ns), which at 00cb4c5 it had undone as not worth its cost. Why a tree
whose sinks differ only in the order of four scan flip-flops leads the repair that much further
was not traced. The routed utilization stays inside the 0.5-point band, but at its upper edge.

Release run
-----------

The release run was made in a clean clone of the project with its own empty build folder. The
clone was made at 00cb4c5 and pulled five times, make rebuilding the layout after the three pulls
that changed it, last to ab2a140, which only adds the record; then ``make
signoff SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release`` ran on seven threads
beside the extra-rule DRC run. The clone's DEF and netlist equal those of the working checkout
(SHA-256 ``04c7794c...`` and ``0c2974a0...``). A first release run in the same clone, on the
first layout, was stopped after 21 minutes, when the scripts after the full run had failed on
that layout.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  lvs          27 of 27 items passed, 1981 s
   PASS  drc          3 of 3 items passed, 2507 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS fbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record's: setup +0.225 ns, hold +0.084 ns, 98.6 mW, 43,236 cells.
Every script after it passed with the figures of the full run (EM 40% typical and 44% fast,
IR 0.34%, insertion delay 2.536 ns, port skew 0.141 ns, utilization 52.49%, duty cycle +0.202 ns
slow and +0.156 ns fast at 45%, scan shift 4170/4170/4169/4169, BIST of 14 macros, and the four
timing-annotated runs with no timing-check violation after 20 ns), and make ended with exit 0.

``make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release`` in the clone took 40 s and renewed
``runs/handoff_manifest.txt`` (32 files, 689.4 MB):

.. code-block:: text

   handoff inputs: the DEF and GDS are those that build/signoff/fbc_chip.release judged, verdict PASS
   handoff timing slow_1p08V_125C func: setup 0.2024 ns, hold 0.1983 ns, from constraints/func.sdc
   handoff timing fast_1p32V_m40C func: setup 0.6558 ns, hold 0.0487 ns, from constraints/func.sdc
   handoff readback: abstract with 79 pins, 3 timing models with 75 signal pins
   handoff manifest: 32 files, 689.4 MB, written to runs/handoff_manifest.txt

The hand-off timing is the router's timer on the same parasitics, one corner a session. Its
worst slacks lie 22 ps (slow setup) and 35 ps (fast hold) below the release run's, and sign-off's
are the judgement.

``make long-tests`` passed in the same clone while it stood at 00cb4c5, whose RTL and bench are
those of the release: late_lane 13 s, late_frame 14 s, bist_blanking 26 s, completion_sweep
45 s. From a clean clone with an empty HOME, ``.ci/run`` passed in 577 s at 8db48ff beside the
release run.

Extra-rule DRC
--------------

The kit's extra-rule tables, which the release run leaves out above 10,000 cells, ran on the
final GDS in a sign-off run of their own (``signoff run -j 3 signoff/fbc_chip_extra_rules.toml
--only drc``, the target of ``make drc-extra`` with three tables at a time), started at 09:34 UTC
in the working checkout on a machine that also ran the full run, the release run and the proofs.
Table 0 started at 09:42 and, for the first time on this die, ran to its end, after 8,619 s at
6.6 GB. The other tables had ended between 10:10 and 11:01 UTC.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   ... KLayout DRC run for maximum ruleSet completed in 8619.01 seconds
   PASS  drc          3 of 3 items passed, 9068 s
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell
   deck: pass: ran 863 KLayout rules, density; markers in .../drc_extra_r11/drc

Counted from the ``<item>`` entries of each marker file, tables 0 to 5, the front end, wells and
density hold no marker, and the back end only the 1,084 bond-pad markers. Earlier runs on the
first layouts of this session were stopped when those layouts were replaced. The macros, pad
cells and bond pads are checked as black boxes.

Open
----

The sign-off mutant check kills 27 of 30 mutants and 19 of 20 control mutants, against 28 and 20
in Release 1.0, and branch coverage is 98.271% (739 of 752) against 98.274% (740 of 753). The
two new survivors are answered outside the bench (see `mutants <mutants.rst>`_), and the same 13
branches stay uncovered, the clock gating having taken out one branch that the bench covered.
Neither figure can be raised without a new bench test, and the testbench is locked for this
release, so both stay in the pending list.

The gating proofs and the mutant proofs hold ``test_enable`` low and do not cover scan shift,
which the netlist simulations cover instead. Why the final layout holds 2,380 more cells than
the first, most of them from the repair after the tree, was not traced.
