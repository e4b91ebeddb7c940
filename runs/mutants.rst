Mutant survivors and bench time
===============================

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic, and runs
both bench runs on each. Two of the 30 survived every run. Both change no output of the chip, as
shown below, so no test can catch them. The lane mutant is proved equivalent at the lane's
outputs, and the tile reader's mutant at the encoder's ports while ``test_mode`` or ``scan_en``
is low. The bench
runs were then measured phase by phase and shortened where they waited without checking anything.

Survivors
---------

=====  ==============================  ===============================  ======================================
Draw   Place                           Change                           Outcome
=====  ==============================  ===============================  ======================================
7      ``rtl/dec_lane.v:184``          ``band_zero`` stuck at 1 in      proved equivalent at the lane's outputs
                                       lane 1
13     ``rtl/enc_tile_reader.v:42``    ``pixel_count`` never reset      proved equivalent at the encoder's
                                                                        ports, test_enable low
=====  ==============================  ===============================  ======================================

``band_zero`` enters the band count only together with ``armed``. ``armed`` rises with
``frame_go``, which also clears ``lane_band``, ``band_done`` and the fetch's ``band_finished``,
and falls at the write that completes local band 0. ``lane_band`` advances only on
``band_done`` or ``band_finished``, which follow that write by a cycle, so ``lane_band`` is 0
whenever ``armed`` is high and the stuck value is never seen.

``pixel_count`` is read only in state RUN, which is entered from LOAD, and LOAD clears the count.
Without the reset the count keeps its value after a reset until the first tile reaches RUN. Until
then the tile reader passes other x and y values down the pipeline while ``pixel_valid`` is low,
and where a tile start meets LOAD and a tile word is already loaded, other pixel values as well,
which also enter the 33-entry neighbour history. The predictor lanes register these values, but
the running group widths restart at the first valid pixel of a group and reach the group
registers only at a valid pixel of phase 3, and a valid pixel reads its neighbours only from its
own tile, since the tile edges take 0, the left or the upper pixel. Nothing reaches the code
buffers or the pins.

Both mutated designs were synthesized and compared with the committed RTL at the chip's pins by
the equivalence checker, with the job of the project's own netlist proof. Neither run ended with
a proof: each used up its search budget (2,491 s and 2,400 s) without finding a relation between
the registers, and named the lane's ``armed`` and ``counting`` and the reader's ``pixel_count`` as
the points where the designs part. Exit code 2 is no answer.

The lane mutant was then proved with Yosys and ABC at the outputs of ``dec_lane`` (LANE = 1),
which holds every path from ``band_zero`` to the pins. The proof has two steps. First, property
directed reachability shows that the committed lane keeps the invariant
``!armed || (lane_band == 0 && !band_done && !band_finished)`` in every state reached from
reset under any inputs. Second, with every register and output of the mutated lane paired with
its namesake, ``band_zero`` itself left unpaired and the invariant assumed, induction shows that
no pair can part in one cycle. Both lanes reset to the same state, so they never part. A
register without reset in either copy stops the proof. The control, the same net stuck at 0,
fails the second step with 51 pairs unproven (``armed``, ``last_count`` and ``band_cycles``),
and a false invariant (``armed`` implies not ``counting``) fails the first step with a
counterexample in frame 5.

.. code-block:: text

   band_zero_lane1       invariant: Property proved.  Time = 0.13 sec
                         step: Of those cells 5071 are proven and 0 are unproven.     exit 0
   band_zero_low_lane1   step: Of those cells 5020 are proven and 51 are unproven.    exit 1

The same method did not reach ``pixel_count`` at first. A trial on ``encoder`` (two predictors),
with the clock gates read as enables, the stage registers paired only while their valid bits are
high and the pixel order through the stages as the invariant, proved the invariant and left 13
pairs open: the count and bits of the residual delay line. The open case is the tile start in
LOAD above, which leaves pixel values in the neighbour history that differ between the copies,
so the proof below follows which history entries a valid pixel wrote.

Tile reader count
-----------------

The count mutant is proved equivalent at the ports of ``encoder`` with two predictor lanes, as
in the chip, for operation with ``test_mode`` or ``scan_en`` low. ``encoder`` holds every path
from ``pixel_count`` to the pins, so the two chips agree at their pins in operation.

The mutated count starts from any value, and the proof follows which registers may then differ.
``state`` is reset in both copies, and the count is read only in RUN, which LOAD enters with the
count cleared, so the copies can part only in the data of the pixel stages while their valid
bits are low. These values reach the lanes and the 33-entry neighbour history. Each data
register is paired with its namesake only through a mask that keeps it while its stage holds a
valid pixel (the running group widths once the pixel before them was valid). A history entry is
kept while a shadow bit, shifted along with the history from ``current_valid``, shows that a
valid pixel wrote it. Every other register and every port of ``encoder`` is paired in full.

The proof has four steps on one flat model, in which every register behind a clock gate takes
the gate's enable on ``clk`` and a register without reset starts free.

======  ===============================================================  ======================
Step    Check                                                            Engine
======  ===============================================================  ======================
1       The committed ``encoder`` keeps three invariants from reset      ABC ``pdr``
        under any inputs: pixels leave every stage in raster order
        without gaps, a valid pixel at raster position k has a set
        shadow bit on each of the k history entries behind it, and the
        lane stages keep the same order.
2       The mutated count is free in the start state: "idle implies a    ABC ``pdr``
        count of 0" holds for the committed reader and fails in frame 0
        for the mutated one.
3       Every pair agrees in the start state, for any start of the       ABC ``bmc3``
        count and any inputs.
4       With the pairs merged by name, the invariants assumed on the     Yosys ``equiv_induct``
        committed copy and ``test_enable`` low, no pair can part in one
        cycle.
======  ===============================================================  ======================

Steps 3 and 4 make an induction over time, so the pairs, and with them the ports, never part.
``test_enable`` (``test_mode`` and ``scan_en`` together) must be held low because it opens every
clock gate, and the code buffer's top row then takes packer data of invalid cycles, which differ
between the copies in the first tile after a reset. The first step-4 runs without this
assumption failed there. With ``test_mode`` high the RTL does not model the chip, since the scan
chains exist only in the netlist.

The control is mutant 110 of the sign-off control draw (``head_valid <= 1'b0`` in the raw
stream), which the bench catches, so its proof must fail. A second control starts the count at
1 in LOAD, which changes only pixel data and order. Step 4 pairs 8,900 bits under 179 names.
ABC ``pdr`` on the two-copy model had no answer after 1,500 s, hence the induction.

=========================  =====================================================  ====  =======
Mutant                     Last line of the proof                                 Exit  Time
=========================  =====================================================  ====  =======
``pixel_count_no_reset``   Of those cells 8900 are proven and 0 are unproven.     0     1,399 s
``pixel_count_control``    Of those cells 8899 are proven and 1 are unproven      1     1,316 s
                           (``u_reader.head_valid``).
``pixel_count_load_one``   Of those cells 8899 are proven and 1 are unproven      1     1,308 s
                           (``u_reader.proof_count`` bit 0).
=========================  =====================================================  ====  =======

The first two rows come from the committed script, run side by side on one core each beside the
extra-rule DRC run. The lane proof and its control were rerun with it, since both scripts now
share their AIGER and PDR steps (``scripts/proof_steps.sh``), and gave the lines above. The second control was run on an earlier form of the script, which
differed in its time limit and one copy step, and was not repeated on the committed one.

.. code-block:: text

   pixel_count_no_reset  invariant: Property proved.  Time =     2.43 sec
                         step: mutant registers free at the start: u_reader.pixel_count
                         start mutant: Output 0 ... was asserted in frame 0.
                         base: No output asserted in 1 frames.
                         step: Of those cells 8900 are proven and 0 are unproven.    exit 0
   pixel_count_control   step: unproven \u_reader.head_valid_gold \u_reader.head_valid_gate
                                                                                     exit 1

The script (``scripts/mutant_tile_proof.sh``) stops with exit 3 on a missing input or when given
the committed reader as the mutant, and gives exit 2 at its processor limit
(``MUTANT_TILE_PROOF_SECONDS``), seen with a 20 s limit.

The proof covers ``NUM_PREDICTORS`` = 2 only, so lanes for predictors 2 to 5 did not go through
step 4, although step 1 covers every history entry that they read. It is a proof of the RTL, in
which the asynchronous resets act for whole cycles and the clock gate is modelled from its
library function, not from the kit's cell model. Undefined values of the RTL (the default of the
full case of ``raw_byte`` and out-of-range ends of part selects) are read as 0 by both copies in
step 4. The whole-chip check and the bench were not rerun.

``make mutant-proofs`` reruns the lane proof, with the burst proof of Release 1.1, and
``mutant-proof-control`` the lane control (which must fail). ``make mutant-tile-proof`` runs the tile reader's proof,
``mutant-tile-proof-control`` its control and ``mutant-tile-proof-pixel_count_load_one`` the
second control, each about 25 minutes of one core, with working files in ``build/tile_proof``. ``mutant-chip-proof-NAME`` reruns a whole-chip proof, which takes
about 45 minutes. The mutated copies are made in the build folder from the committed RTL by one
sed edit each, and a copy that does not differ in exactly one line stops the run. The tools'
lines are kept in ``tools/mutant_proofs.log``.

Bench time
----------

The bench took 41.1 s for its two runs on the loaded machine before the change. One run of each,
with a time stamp at every phase of the testbench, gave the split below (simulated time, and
wall time on a lightly loaded machine). A profile of the workload run put 70% of the time in the
design's own logic, 17% in the simulator's evaluation of triggers, 8% in the testbench's waits
and 3% in its checks.

==================================================  ============  ======
Workload run phase                                  Simulated     Wall
==================================================  ============  ======
start, traffic, BIST                                1.42 ms       1.2 s
peak rows 0 to 23 sent                              5.90 ms       5.7 s
framing, planes, library and burst-limit bands      6.10 ms       4.8 s
wait for line 552 to 560 of the frame               3.93 ms       2.2 s
stream and aimed band, blanking                     1.20 ms       0.8 s
measured rows, row 30 pair                          3.23 ms       3.7 s
rest of the frame to line 204, counters             2.25 ms       3.3 s
==================================================  ============  ======

The workload is bound by the frame. Everything sent after BIST can only be shown after the next
blanking, and the host port needs 11.7 ms of the 16.7 ms frame for the bands, so 3.9 ms are
spent waiting for blanking. The resets run is bound by the host port, which was busy for 7.54 of
its 8.38 ms with 30 whole bands of 246 us each. Three changes were made, and no kind of
check was dropped:

* A band that a reset cuts now ends 20 us after the reset lands, when the reset has been
  released and waits for ``host_cs_n`` to rise, instead of running to its full length (six host
  soft resets, the two soft resets together and the two pin resets in mid-traffic).
* The workload's raw host stream stops once the measured rows have been shown. The bands it sent
  later repeated the write checks of the earlier raw bands and were never shown in the run.
* The workload follows the frame to line 192 instead of 204. Rows 48 to 50 arrive after the swap
  and are shown from the next frame on, so those lines showed them black.

==================================  ==============  ==============  ==============
Figure                              Before          After           Change
==================================  ==============  ==============  ==============
workload, simulated                 24.07 ms        23.74 ms        -1.3%
resets, simulated                   8.38 ms         7.79 ms         -7.1%
workload, instructions              80.7 G          78.8 G          -2.4%
resets, instructions                31.6 G          29.5 G          -6.7%
both runs, same load (3 rounds)     24.3 to 26.0 s  22.6 to 25.4 s  -3.5%
sign-off bench runs                 41.1 s          22.8 s, 31.4 s  (load differed)
==================================  ==============  ==============  ==============

Instructions were counted with Valgrind's callgrind, which gives the same count on a busy
machine, and the same-load rounds ran the old and the new bench side by side.

All figures of the workload (peak window, busy shares, margin, cycles) are unchanged. Two
sign-off runs of the bench and the mutants after the change passed, with the bench runs at 22.8 s
and 31.4 s under different loads, and the mutants at 28 of 30 and 20 of 20 with the same two
survivors. The drop from 41.1 s comes mostly from the load. Measured under one load the change
saves about 3.5%, so the bench can still exceed 40 s on a heavily loaded machine. The processor
time allowed for a mutant run follows the unmutated run, so a shorter bench leaves less slack,
and in the first of the two runs mutants 12 and 17 were caught as hung rather than failed.

Peak-window SRAM accesses
-------------------------

The bench may not reach inside the design, since the sign-off design check fails a bench that
names ``dut.`` or uses ``bind``, so the counts below were taken from a separate build of the
bench with a counter on each macro's ``A_MEN``, ``A_REN`` and ``A_WEN`` at the rising edge of
``clk`` in the peak window (24,582 cycles), and that build is not kept. They agree exactly with
the duty of the same pins on the final netlist in the sign-off power run's activity.

=========================================  ========  =====  ======
Macro                                      Accesses  Reads  Writes
=========================================  ========  =====  ======
``u_core.u_hbuf.macro[0..2].u_sram``       511       0      511
``u_core.u_hbuf.macro[3..5].u_sram``       770       770    0
``u_core.u_dbuf.u_ram_a0..a2``             1,217     665    552
``u_core.u_dbuf.u_ram_b0..b2``             1,129     512    617
``u_core.u_ltab.channel[0].u_macro``       6         6      0
``u_core.u_ltab.channel[1].u_macro``       9         7      2
=========================================  ========  =====  ======

Not checked
-----------

Coverage and the gate-level runs were not repeated with the changed bench. The whole-chip proof
was not run on the control mutant, since it gave no answer on the survivors either. The trial on
``encoder`` and the counting build of the bench are not kept in the project.

Release 1.1
-----------

The sign-off mutant check drew again on the clock-gated RTL of Release 1.1. It caught 27 of the 30
mutants (90.0%, the bar is 26) and 19 of the 20 control mutants (95%, the bar is 14), and passed
in 1,671 s. It proved mutant 5 (``hb_rwds_o`` never reset) equivalent itself and drew mutant 30
in its place. Of the four survivors, two are the survivors of Release 1.0 on their new lines, and
each of the four is answered below.

=====  ==========================  ============================================  =============================================
Draw   Place                       Change                                        Outcome
=====  ==========================  ============================================  =============================================
7      ``rtl/dec_lane.v:188``      ``band_zero`` stuck at 1 in lane 1            proved equivalent at the lane's outputs,
                                                                                 test_enable low
13     ``rtl/enc_tile_reader.v``   ``pixel_count`` never reset                   the Release 1.0 proof at the encoder's ports
       line 42                                                                   stands, its RTL is unchanged
22     ``rtl/clock_gate.v:8``      ``SCE`` of one clock gate stuck at 0          caught by scan shift on the final netlist
100    ``rtl/enc_burst.v:91``      ``pulled`` stuck at 1 as the load condition   proved equivalent at the encoder's ports,
                                   of ``take_byte``                              test_enable low
=====  ==========================  ============================================  =============================================

The sign-off report gives the two new survivors as follows. Mutant 22 names the shared scan
enable by one of its aliases, and changes it only at the ``SCE`` pin of the one gate cell.

.. code-block:: text

   22   rtl/clock_gate.v:8: u_core.u_encoder.predictor[0].u_lane.top_quarter[0].u_quarter_gate.test_enable
        stuck at 0 at pin SCE of u_core.u_lane0.u_fifo.slot[21].u_odd_gate.gate_cell
   100  rtl/enc_burst.v:91: u_core.u_encoder.u_burst.pulled stuck at 1 as the condition of
        'end else if (pulled) begin', in the logic of u_core.u_encoder.u_burst.take_byte

Lane and tile reader
~~~~~~~~~~~~~~~~~~~~

``dec_lane`` now has a ``test_enable`` port, and its FIFO's word banks sit behind clock gates.
The unit proof reads the gate cell as its library function, ties ``test_enable`` low as in
operation and turns every register behind a gate into a register with an enable on ``clk``, so
scan shift is not covered. The lane mutant is proved with 6,415 pairs, and its control leaves 49
open (``band_cycles``, ``last_count`` and ``starting``).

``git diff f5cd038 -- rtl/`` changes ``dec_fifo``, ``dec_lane``, ``dec_output``, ``dec_pixel``,
``fbc_core``, ``host_band_writer``, ``ltab`` and ``scanout``. Nothing that the tile proof reads
(``encoder``, the ``enc_`` modules and ``clock_gate``) changed, and its script only takes the same
gate model from the shared proof steps now, so the proof of Release 1.0 stands and was not rerun.

Burst take_byte
~~~~~~~~~~~~~~~

The condition on line 91 of ``enc_burst`` selects three multiplexers after Yosys's ``proc``, those
of ``pull_left``, ``pull_byte`` and ``take_byte``. The mutant holds the select of the last one
at 1, so ``take_byte`` loads ``pull_byte`` in every cycle without a start, while the counts still
move on a pull only. An edit of line 91 would move the counts as well, so the mutant is written
as one added load on line 87 (``if (!start) take_byte <= pull_byte;``), which gives
``take_byte`` the same next value. To confirm this, the select was held at 1 in a Yosys copy of
``enc_burst`` and compared with the edited copy, register by register: all 220 pairs were proved.
With the select held at 0 instead, 4 pairs stayed open.

At the ports of ``enc_burst`` the mutant differs. After a pull, ``take`` falls and ``take_byte``
moves on to the next byte, which the burst run (``take_byte_pulled_burst``) shows in a trace 7
cycles after reset. In the encoder, only the predictor lanes read ``take_byte``: the read advance
of a lane waits for ``take``, and the byte that a lane puts out reaches ``take_data``, which
``enc_burst`` registers only while ``take`` is high. The encoder thus holds every path from the
mutant to the pins, and the proof is made at its ports with two predictor lanes, as in the chip.

Every register and net is paired by name, except ``take_byte``, the lanes' ``byte_out`` and the
nets from them to ``take_data`` (10 names), which differ while ``take`` is low. In their place
both copies get ``take_byte_taken = take ? take_byte : 4'd0``, which is paired like the rest. The
invariant ``!stream_start || !pulled`` (a start never meets a pull) keeps the ``take_byte`` of a
start cycle out of the next take. It holds because ``enc_select`` starts a stream only after
``done``, which follows ``pull_left`` reaching 0. The control holds the same select at 0, so
``take_byte`` never leaves 0, and its proof must fail.

Scan enable of one gate
~~~~~~~~~~~~~~~~~~~~~~~

With ``SCE`` stuck at 0, the gate of slot 21's odd word in lane 0 passes the clock only on its
functional enable, which matters only while ``test_mode`` and ``scan_en`` are both high. The scan
chains exist only in the netlist, and the bench runs the RTL, so no change to the bench could
catch it.

``make scan-shift-mutant NETLIST=path`` copies a final netlist twice, ties ``SCE`` of that gate
cell low in one copy, and runs the scan shift testbench on both. It passes only if the unchanged
copy passes and the changed one reports chain faults. The target has no rule to make the
netlist, so it never starts the layout. It was run on a copy of the final netlist of the Release
1.1 layout (flow at commit e429289). The 16 scan flip-flops behind the gate keep their unknown
start, so the second chain shows no length and 20,851 unknown bits at its ``scan_out``. The
first runs, on the netlist of the earlier layout at 00cb4c5, gave the same faults.

The target was also run on two bad inputs. Given the gate's instance name without
``.gate_cell``, no line changed, and the target stopped at once. With ``SCAN_MUTANT_TIE=1'b1`` the
changed copy shifted cleanly, and the target failed.

Results
~~~~~~~

=================================  ==========================================================  ====  =======
Mutant or check                    Last line                                                   Exit  Time
=================================  ==========================================================  ====  =======
``band_zero_lane1``                Of those cells 6415 are proven and 0 are unproven.          0     83 s
``band_zero_low_lane1``            Of those cells 6340 are proven and 49 are unproven.         1     102 s
``take_byte_pulled``               Of those cells 12073 are proven and 0 are unproven.         0     669 s
``take_byte_pulled_low``           Of those cells 12063 are proven and 6 are unproven          1     374 s
                                   (``read_advance`` of both lanes, ``take_byte_taken``).
``take_byte_pulled_burst``         counterexample: cycle 7 after the reset cycle, outputs      1     1 s
                                   take_byte
scan shift, unchanged copy         scan_shift_sim PASS: lengths 4170 4170 4169 4169            0     86 s
scan shift, ``SCE`` tied low       scan_shift_sim FAIL: 8 faults, measured lengths             1     71 s
                                   4170 -1 4169 4169
``make scan-shift-mutant``         scan shift mutant: caught                                   0     93 s
same, gate name without cell       scan shift mutant: not exactly the SCE pin of ... changed   2     0 s
same, ``SCE`` tied high            scan shift mutant: no chain faults on the changed netlist   2     118 s
=================================  ==========================================================  ====  =======

The proofs' exit codes are those of the proof script, the targets' those of make. Rerun on the
committed scripts at commit f53e335, ``make mutant-proofs`` ended with exit 0 (the lane proof
89 s, the burst proof 717 s) and the lane control with proof exit 1 (98 s). ``make
mutant-proofs`` now runs the lane and the burst proofs (752 s together in the first run), and
``mutant-proof-control`` the lane control. The burst control and the burst run at ``enc_burst``
are ``mutant-proof-take_byte_pulled_low`` and ``mutant-proof-take_byte_pulled_burst``, which must
both fail. Where a mutant sets a depth, the unit proof follows open pairs with a search of that
many cycles from reset for a trace that parts an output (8 cycles for the burst run).

The whole-chip check and the bench were not rerun, and the sign-off check still counts mutants 22
and 100 as survivors. The burst proof covers two predictor lanes with ``test_enable`` low. The
scan shift runs are without SDF, with one seed, on the netlist alone. The comparison of the edit
with the sign-off's form of mutant 100 was made by hand and is not kept in the project, and the
tools' excerpt of the proofs was not renewed, since the chip proofs in it were not rerun.
