Timing-annotated netlist simulations
====================================

The memory BIST of all 14 macros through the configuration ring and the scan shift through the
four chains also run on the routed netlist with back-annotated delays and with the timing checks
of the cell and macro models. ``make sdf-sims`` writes one SDF file per corner from the netlist
and the sign-off run's parasitics, then runs both testbenches at both corners, four runs side by
side on one thread each. The testbenches are those of the zero-delay runs, unchanged.

=================  ====================  ==========================  ===================
Corner             Liberty               Parasitics                  Delays simulated
=================  ====================  ==========================  ===================
slow_1p08V_125C    ``SLOW_LIB_FILES``    ``slow_1p08V_125C.spef``    late (SDF maximum)
fast_1p32V_m40C    ``FAST_LIB_FILES``    ``fast_1p32V_m40C.spef``    early (SDF minimum)
=================  ====================  ==========================  ===================

The netlist and the parasitics are read through ``NETLIST`` (default ``build/layout/final.v``)
and ``SPEF_DIR`` (default the full sign-off run's ``parasitics`` folder). The target reads them as
they stand and never starts the flow. The runs recorded here used copies of the layout and
parasitics of the release run, taken before the layout was rebuilt.

Simulator
---------

Each candidate was given one ``sg13g2_dfrbp_1``, an SDF file that sets a 0.3 ns setup, and a D
input that changes 0.1 ns before a clock edge. The simulator that passed was also given a 0.2 ns
hold and a D input that changes 0.1 ns after the edge.

* The project's simulator annotated the IOPATH and both checks, reported the setup and the hold
  violation with instance, time and shortfall, and turned Q unknown through the model's
  notifier. It is the one used, with the tool options kept in ``tools/``.
* Icarus Verilog 13 (``-gspecify``) applied the IOPATH delay but answered
  ``SDF WARNING: probe.sdf:12: TIMINGCHECK not supported.`` and reported nothing. It also
  refuses the conditional paths of the kit's scan flip-flop models
  (``sorry: ifnone with an edge-sensitive path is not supported.``).
* Verilator 5.046 ignores every specify block (``SPECIFYIGN``), so neither delays nor checks
  are simulated.

Models
------

=======================  ==============================  ==========================================
Model                    Specify block                   Timing checks
=======================  ==============================  ==========================================
Standard cells           paths of every cell             setup and hold, recovery and removal, and
                                                         pulse width on flip-flops, latches and
                                                         clock gates
SRAM macros              only without ``FUNCTIONAL``     setup and hold of the control, address
                                                         and data inputs of both ports, clock
                                                         pulse width
Pads                     zero-delay paths                none
Bond pads                none                            none
=======================  ==============================  ==========================================

The macro models are therefore read without ``FUNCTIONAL``, unlike in the zero-delay runs. A
macro check that fails is reported, but its notifier is not wired to the memory array, so the
data stay as they were. The bidirectional pads have no path from ``c2p_en``, so the output
enable of the HyperBus pads switches without delay.

SDF files
---------

``scripts/write_sdf.tcl`` reads the corner's Liberty files, the platform LEF and the netlist,
takes the board loads, the 1.0 ns input slew and the propagated clocks of the functional
constraints, and reads the parasitics. The case analysis on ``test_mode``, ``scan_en`` and
``scan_in`` is removed, because the scan run needs the arcs that it would cut, and so are the
derates, because the simulation wants nominal delays. Arcs that timing does not use are computed
too, since the 16,678 ``RESET_B`` to ``Q`` arcs would otherwise be written as zero. The
netlist's flat escaped names (``\u_core.u_cfg.u_ack_sync.stage1$_DFF_PN0_``) are written with
``.`` as divider and escaped in the file, and all 72,002 cells matched.

The script then makes two changes to the timer's file.

* The data checks of the 19 first synchronizer stages (``*.stage1``) and the recovery and
  removal checks of both stages of the ring, control and core reset synchronizers (6 flip-flops)
  are left out, 88 checks in all. These flip-flops sample another clock or the pad reset at any
  time, and the second stage resolves what they take.
* The macros' Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, which the model would leave
  at 1 ns. ``A_CLK`` and ``A_BIST_CLK`` are on the same net and read the same array, so the
  ``A_CLK`` values are written for the BIST clock too (896 arcs).

The script fails if either change does not find exactly the cells that the netlist has. It
also fails when any net but the 110 wires between the ports and the pads lacks parasitics. The
rebuilt layout's netlist against the release run's parasitics left 5,440 drivers without and
37,345 partly without parasitics, and was refused.

Every cell and every check was annotated. Of the delay paths, the 18 enable arcs of the
bidirectional pads have no path in their model. The 151 interconnects that were not applied are
the zero-delay wires between the ports and the pads (58) and the bond pads (93). For one group of
negative limits per macro, on its 64-bit buses, the simulator found no delay of the bus that
meets every bit, and it reported that no check was made looser than its limit.

Checks counted
--------------

A run passes when its testbench prints PASS and no check fails after the first 20 ns. In those
20 ns the netlist settles from unknown values, under reset in the BIST run and before the first
shift edge in the scan run, and a settling input can meet an inverted clock. Violations then are
counted and shown but do not fail the run.

The kit's flip-flop models check ``D``, ``SCD`` and ``SCE`` against ``CLK`` also while
``RESET_B`` holds the flip-flop in reset. The runs read a copy of the cell models, made at run
time in the build folder, in which those 38 checks hold only out of reset (``&&&
delayed_RESET_B``). The copy leaves every other line of the model as it is.

First run
---------

In the first run the slow BIST run failed with one setup violation, 0.075 ns short, at
840,743 ns on ``u_core.u_hb1.u_phy.rx_dq[7]$_DFF_NN0_``. The testbench itself passed. The time
is that of the core reset that the end-of-BIST clear asserts. The BIST testbench leaves the
HyperBus data pins undriven, so ``capture_dq[7]`` holds an unknown value. The reset drove it to
0 at 840,743.17 ns, 0.35 ns before the clock edge of ``rx_dq[7]``, whose own reset had been
asserted 0.8 ns earlier and whose output was already 0. The flip-flop takes nothing in reset, so
the check was conditioned on the reset as described above. Timing analysis of this path at the
slow corner gives 2.81 ns of hold slack and 5.90 ns of setup slack.

Each cell gives the result, the violations after the first 20 ns with those before them in
parentheses, and the run time.

================  ===========================  ===========================
Run               First run                    Final run
================  ===========================  ===========================
BIST, slow        FAIL, 1 (1444), 614 s        PASS, 0 (0), 380 s
BIST, fast        PASS, 0 (20), 585 s          PASS, 0 (0), 352 s
Scan shift, slow  PASS, 0 (1), 1209 s          PASS, 0 (0), 927 s
Scan shift, fast  PASS, 0 (13), 1215 s         PASS, 0 (13), 922 s
Whole target      21 min                       16 min
================  ===========================  ===========================

The final run printed::

  write_sdf slow_1p08V_125C: parasitics on every net but 110 port and pad wires
  write_sdf slow_1p08V_125C: 88 synchronizer checks left out, 896 BIST read arcs added
  sdf_sim bist_slow_1p08V_125C PASS: bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros in 827 us at 100 MHz
    annotation: 72002 of 72002 cells, 262348 of 262366 delay paths, 199767 of 199918 interconnects, 299292 of 299292 checks, 0 parse errors
    timing checks: 0 violations after 20 ns, 0 before
  sdf_sim scan_slow_1p08V_125C PASS: scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz, patterns all-zero, all-one, alternating, random
    timing checks: 0 violations after 20 ns, 0 before

The target was seen to fail with a missing netlist, with missing parasitics (``write_sdf
slow_1p08V_125C: FAIL, no parasitics``), with a missing chain list, with runs stopped by a 60 s
limit (``FAIL: no result``), and on the violation above. The SDF script, run alone, refused the
parasitics of another layout.

On the 52% layout
-----------------

The four runs were repeated on the layout of the flow at commit a79e26b, with SDF from the
parasitics of a sign-off slack run on it. One inverter that repair left without a load
(``rebuffer1``) has no parasitics there, and the SDF script now names such a driver and goes on,
where it had counted it as parasitics that do not match the netlist. Three runs pass. The scan
shift at the slow corner fails, and stays in as a listed miss:

.. code-block:: text

   sdf_sim bist_slow_1p08V_125C PASS: bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros in 827 us at 100 MHz
   sdf_sim bist_fast_1p32V_m40C PASS: bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros in 827 us at 100 MHz
   sdf_sim scan_fast_1p32V_m40C PASS: scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz, patterns all-zero, all-one, alternating, random
   sdf_sim scan_slow_1p08V_125C FAIL: scan_shift_sim FAIL: 5 faults, measured lengths 4169 4170 4169 4169
     timing checks: 0 violations after 20 ns, 5 before
   chain 0: marker left after 4169 cycles, netlist has 4170 flip-flops

Chain 0 shifted one flip-flop short at the slow corner, with no timing check reporting a
violation after the first 20 ns, while static timing in the shift mode passed at every corner
and the zero-delay run measured all four chains whole.

Scan input timing
-----------------

The testbench changed scan_in 25 ns after the rising clk edge, 5 ns after the falling one. That
lies outside the tester window of the integration notes (inputs change at most 10 ns after a clk
edge), inside which the shift constraints time scan_in. Chain 0 starts on hb0's falling-edge
RWDS capture register, whose clock passes the HyperBus read delay cells. A probe run around the
marker bit, with the slow SDF, gave:

=================================================  ==============
Event                                              Time (ns)
=================================================  ==============
clk pad falls                                      166,840.000
scan_in[0] rises at the pad                        166,845.000
scan_in reaches the head flip-flop's SCD           166,845.814
the head flip-flop's CLK rises                     166,846.304
=================================================  ==============

The head therefore took the marker in the cycle that drove it. The rising input arrived 0.49 ns
before the clock against a setup limit of 0.448 ns, and a falling one 0.63 ns after it against a
hold limit of -0.33 ns, so no check fired. Chain 3 starts on hb1's capture register, whose scan
input route is longer, and passed by 0.73 ns.

The testbench now changes scan_in 10 ns after the rising edge and strobes scan_out 10 ns before
the next one, as the window says. All four chains of both layouts start on a falling-edge
flip-flop, which then takes scan_in in the cycle that drives it. The chain script traces the
clock from the clk pad through buffers, inverters, delay cells, clock gates and the test clock
muxes (16,678 flip-flops reached, 532 on the falling edge), names each head's edge, and passes it
to the testbench, which expects those chains' bits one cycle early and still requires each
chain's full flip-flop count. The specification's test section states the one-cycle-early
output.

=================  ==============================  ==============================
Run                a79e26b, old testbench          a79e26b, new testbench
=================  ==============================  ==============================
Scan shift, slow   FAIL, chain 0 4169 of 4170      PASS, 0 after 20 ns, 1269 s
Scan shift, fast   PASS, 0 (13)                    PASS, 0 after 20 ns, 1312 s
=================  ==============================  ==============================

The full sign-off run of run p (the flow at commit 7a3b951) was followed by the four runs on its
netlist and parasitics, all of which pass:

.. code-block:: text

   sdf_sim bist_fast_1p32V_m40C PASS: bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros in 827 us at 100 MHz
   sdf_sim bist_slow_1p08V_125C PASS: bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros in 827 us at 100 MHz
     timing checks: 0 violations after 20 ns, 1 before
   sdf_sim scan_fast_1p32V_m40C PASS: scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz, patterns all-zero, all-one, alternating, random
     timing checks: 0 violations after 20 ns, 33 before
   sdf_sim scan_slow_1p08V_125C PASS: scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz, patterns all-zero, all-one, alternating, random
     annotation: 72013 of 72013 cells, 262302 of 262320 delay paths, 199802 of 199953 interconnects, 299292 of 299292 checks, 0 parse errors
     timing checks: 0 violations after 20 ns, 5 before

A copy of the netlist with one flip-flop of chain 0 bypassed (``capture_dq[1]``'s SCD moved to
``capture_rwds``), run with the good chain list, failed (``chain 0: marker shows 4169
flip-flops, netlist has 4170``, 6 faults). The zero-delay scan run of the new testbench passes on
the run p netlist (``scan_shift_sim PASS: lengths 4170 4170 4169 4169``, 205 s). The figures in
this section come from scratch runs in the build folder, not committed.

Not checked
-----------

* The BIST run was not repeated with a stuck read bit, as the zero-delay runs do.
* The host clock is idle in both testbenches, so the host port and its crossings carry no
  traffic, and the ring and core clocks keep one phase, so the crossings are not swept.
* The pads have no delays or checks of their own beyond zero paths, and the HyperBus pins see
  no device.
* The BIST read delay is that of the functional port, and a violation at a macro does not
  corrupt its data.
* The typical corner was not simulated.
