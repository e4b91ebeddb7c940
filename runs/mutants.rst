Mutant survivors and bench time
===============================

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic, and runs
both bench runs on each. Two of the 30 survived every run. Both change no output of the chip, as
shown below, so no test can catch them, and one of the two was proved equivalent here. The bench
runs were then measured phase by phase and shortened where they waited without checking anything.

Survivors
---------

=====  ==============================  ===============================  ======================================
Draw   Place                           Change                           Outcome
=====  ==============================  ===============================  ======================================
7      ``rtl/dec_lane.v:184``          ``band_zero`` stuck at 1 in      proved equivalent at the lane's outputs
                                       lane 1
13     ``rtl/enc_tile_reader.v:42``    ``pixel_count`` never reset      equivalent by reasoning, not proved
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

The same method did not reach ``pixel_count``. A trial on ``encoder`` (two predictors), with the
clock gates read as enables, the stage registers paired only while their valid bits are high and
the pixel order through the stages as the invariant, proved the invariant and left 13 pairs open:
the count and bits of the residual delay line. The open case is the tile start in LOAD above,
which leaves pixel values in the neighbour history that differ between the copies, so a proof
would have to follow which history entries are clean. The mutant stays a survivor, and the draw
still passes its bar with 28 of 30.

``make mutant-proofs`` reruns the lane proof and ``mutant-proof-control``
the control (which must fail). ``mutant-chip-proof-NAME`` reruns a whole-chip proof, which takes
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
