Release 1.2: three RTL repairs and the lane rate at the bound
=============================================================

Release 1.2 mends three faults of the RTL against the interface, restores the lane decode rate on
tiles coded at the 96-byte bound, and lays the changed design out on the outline of Release 1.1
(417 rows, die 5,370.0 x 2,317.14 um) with the same flow and settings.

Repairs
-------

A WRITE_BAND transfer cut after at least one pixel byte left its band open in the host band
writer until the next start of a band, and an open band asked for both halves of the host band
buffer to be free, so host_rdy stayed low while the other half held a band. The band writer now
marks an open band as cut once host_cs_n has been high for four clk_core cycles with the host
FIFO empty, or when the band starts after host_cs_n has risen, and a cut band asks for one free
half. The four cycles outlast the FIFO's pointer synchronizer and its 10 ns crossing budget, so a
complete band still holds host_rdy low while its last entries cross (commit bf75faa).

The soft-reset bits of CONTROL drove the asynchronous clears of the core and host-path reset
synchronizers straight from the ring-domain register, so a soft reset reached the data path and
the macros at a time unrelated to clk_core. Both bits now pass a two-stage synchronizer on
clk_core, on the pad-only reset, before they reach the reset logic (commit bf75faa). The
crossing entry of the control register is now a synchronizer.

The pixel clock divider was on the core reset, so panel_pclk stopped in every core soft reset and
at the end of every BIST run, and the end-of-BIST clear, set on the rising edge at which
panel_pclk toggles, could cut a high phase to a few ns. The divider and the falling-edge panel pin
registers are now on the pad-only reset, so panel_pclk runs from the release of rst_n on and a core
reset blanks the pins at a pixel step (commit bf75faa).

The sign-off goal on the lane rate took lane 0's figure on a gradient band whose longest tile was
74 bytes. The workload now decodes two bands whose every tile codes in exactly 96 bytes, hill
climbed by ``model/make_lane_cases.py``, one in each lane, and the goal takes the lower lane's
figure. On the RTL of Release 1.1 the lanes gave 0.773 and 0.918 pixels a cycle on them: the
fetch unit asked for the next tile's burst only once it fitted beside the queued words, so a
tile whose last words hold most of its bits ran the queue dry 26 cycles before the next burst's
first word. A burst of up to 64 words now takes the drain credit whatever tile is in decode,
which bounds the buffer's level at the queued words and 5/8 of the burst (commit 9d1ee0f).

Tests and checks
----------------

Each new test fails on the RTL of Release 1.1 and passes on that of Release 1.2:

==========================================  =============================================  ==================
Test                                        On the RTL of Release 1.1                      Release 1.2
==========================================  =============================================  ==================
host_rdy 100 ns after cut bands (workload)  host_rdy low after a band cut after 1 of       pass
                                            12,288 pixel bytes, one half free
panel_pclk toggle at every clk edge         stopped at the end of BIST and at each core    pass
(monitor in both runs)                      soft reset
lane rate on 96-byte bands (goal 0.95)      0.773 (lane 0) and 0.918 (lane 1)              0.966 and 0.963
``make soft_reset_timing``                  FAIL: 47,870 clk_core pins behind the          pass
                                            ring-domain CONTROL register                   (see below)
==========================================  =============================================  ==================

The soft-reset check walks the netlist from the CONTROL register through combinational and
clear-to-output arcs, and times every path from the two synchronizers through the asynchronous
clears into macro pins and into registers that the soft resets do not clear, with the timer's
clear arcs enabled. Pins whose state the reset that reaches them throws away are listed with
their slack and not judged: the length table and the display buffer, whose rows a core reset
makes invalid, the panel pin registers, which it blanks from the second pixel step, and the
enables of clock gates whose registers are all held in reset. Of those, the core reset's ripple
through four reset levels reaches some length-table addresses, display-buffer enables and
panel pin registers after the next capture edge at the slow corner. The check's first form judged the
paths of both resets together, and on the final layout it failed at the slow corner with host
band buffer pins 1.56 ns late on the core reset's ripple through four reset levels. A core reset
discards the full halves of that buffer, so the check now times each reset on its own and judges
the host band buffer only for the host-port reset, which keeps it (commit 899de28).

.. code-block:: text

   soft_reset_timing slow_1p08V_125C core: pass, ... 151 paths timed in clk_core (0 macro pins,
       151 register pins), worst setup slack 1.345 ns at u_core.u_mbist.state[1]$_DFFE_PN0P_/D
   soft_reset_timing slow_1p08V_125C host: pass, ... 478 paths timed in clk_core (456 macro pins,
       22 register pins), worst setup slack 0.908 ns at u_core.u_hbuf.macro[0].u_sram.macro/A_WEN

Layout
------

The flow at bf75faa, with the three repairs alone, missed setup by 1.65 ns in sign-off's slack
check (lane 0's parser, 117 endpoints), where Release 1.1's layout of the same parser had met it.
The parser's longest path has about 50 levels of logic, 9.3 ns at the slow corner before any
wire, and global placement had split its cells between the channels above and below a row of
macros, about 450 um apart. The lane change of 9d1ee0f moved the placement again, and the flow
at that commit closed with the same settings (global placement -0.32 ns, global route +0.35 ns
after repair). Nothing in the flow or its settings changed for this release.

Results
-------

The full sign-off run with ``--record`` of the layout of the flow at 9d1ee0f, in the working
checkout, ended in SIGNOFF PASS, and every script after it passed but the first form of the
soft-reset check, which passes in its present form on the same run:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 2684 s
   PASS  lvs          27 of 27 items passed, 2697 s
   SIGNOFF PASS fbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   em_supply: pass, ... (38% of the derated limit), 0 of 1097841 items over               [fast]
   ir_peak: pass, worst rail VSS drops 5.2 mV at 1.25x peak (0.39% of 1.32 V at fast_1p32V_m40C)
   insertion_delay slow_1p08V_125C: pass, worst 3.400 ns at u_core.u_lane0.u_output.db_wr_data[62]
   port_skew slow_1p08V_125C: pass, worst hb1 on clk_core 0.160 ns off its mean against 0.500 ns
   utilization: pass, 52.48% of the core ... against 52% +/- 0.5 points
   duty_cycle fast_1p32V_m40C 45%: pass, setup 0.132 ns, hold 0.039 ns
   scan_shift_sim PASS: lengths 4172 4172 4172 4171, 25032 cycles at 25 MHz ...
   bist_netlist_sim PASS (no fault): BIST_STATUS 20003fff, done 3fff, fail 0000, 14 macros ...
   sdf_sim scan_slow_1p08V_125C PASS: ... timing checks: 0 violations after 20 ns, 14 before

==========================================  ===================  ===================
Figure                                      Release 1.1          Release 1.2
==========================================  ===================  ===================
cells at the first synthesis                43,236               43,499
registers                                   16,678               16,687
routed utilization                          52.49%               52.48%
setup slack, func and bist (slow)           +0.225 ns            +0.313 ns
setup slack, shift (slow)                   +1.268 ns            +0.663 ns
hold slack (fast)                           +0.084 ns            +0.070 ns
worst setup at 45% clk duty, slow / fast    +0.202 / +0.156 ns   +0.291 / +0.132 ns
insertion delay, slow                       2.536 ns             3.400 ns
HyperBus port registers from the mean       0.141 ns             0.160 ns
core power at the peak window, typ / fast   43.2 / 52.4 mW       43.0 / 52.2 mW
worst supply EM ratio, fast                 44%                  38%
static IR drop at 1.25 times peak, fast     0.34%                0.39%
lane rate on 96-byte bands, lane 0 / 1      0.773 / 0.918        0.966 / 0.963
mutants, control mutants                    27/30, 19/20         27/30, 19/20
line, branch coverage                       99.352%, 98.271%     99.357%, 98.283%
==========================================  ===================  ===================

Release 1.1's lane figures are those of its RTL on the present testbench. The survivors of the
mutant draw are those of Release 1.1: lane 1's ``band_zero`` held at 1, the tile reader's
``pixel_count`` without reset, a clock gate's scan enable held low, and control mutant 101,
``take_byte``'s select held at 1. ``make mutant-proofs`` was rerun on the Release 1.2 RTL,
since the lane's fetch unit changed: both proofs pass (151 s and 880 s) and both controls fail.
The tile reader and the encoder are unchanged since the ``pixel_count`` proof. The insertion
delay rose by 0.86 ns to a register of lane 0's output word behind its clock gate, within the
3.5 ns limit. Why the tree grew that much was not traced.


Release run
-----------

The release run was made in a clean clone of the project with its own build folder, built at
commit 9d1ee0f and pulled to 5d44cc3, which changed no input of the layout, then ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release`` on eight threads beside the
working checkout's scripts and a CI run. Its DEF and netlist equal those of the working checkout
(SHA-256 ``7f33bd31...`` and ``d8e5d0f0...``).

.. code-block:: text

   PASS  slack        60 of 60 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 2893 s
   PASS  lvs          27 of 27 items passed, 3054 s
   PASS  drc          3 of 3 items passed, 5146 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS fbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every script after it gave the figures of the full run, and the first form of the soft-reset
check failed there as in the working checkout, so make exited 1. At f380820, ``make own-checks`` in
the clone passed on the same run, the soft-reset check in its present form included (``own
checks: none failed``, 267 s), and ``make handoff
SIGNOFF_OUT=build/signoff/fbc_chip.release`` renewed ``runs/handoff_manifest.txt`` (32 files,
689.0 MB, 76 s). The router's timer on the release run's parasitics read setup +0.291 ns and
hold +0.260 ns in func at the slow corner, and setup +0.632 ns and hold +0.039 ns at the fast
corner. Sign-off's slacks are the judgement. From a clean clone with an empty HOME, ``.ci/run``
passed at 899de28 in 1,057 s beside the release run.

What was not run
----------------

The gating proofs of Release 1.1 compare each gated unit with its Release 1.0 form. The host band
writer and scanout have changed function since, so ``make gating-proofs`` holds at commit fdd8543
and was not rerun. The extra-rule DRC tables were not run on this GDS.
