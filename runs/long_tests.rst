Long directed tests at vertical blanking
========================================

The ownership models found four cases that the chip testbench did not run, because each needs
more frames than the sign-off bench's 40 s allow: a decode lane still fetching at the start of
vertical blanking, memory BIST started between the start of blanking and the swap, a late lane
whose row swaps under it (the faulty variant with frame_go three cycles after the swap), and
band completion swept across the start of blanking. They are the testbench cases of the
Lindesberg-FBC specification, section Frame-store ownership, Model results. Each runs as a test
of its own bench, ``tb/fbc_long_tb.sv``, which drives the chip on the RTL through the
testbench's own HyperRAM, host, ring and panel models and its codec and band generator, all
unchanged.
``make long-tests`` (``mk/long_tests.mk``) runs the four tests in the simulator through
``SIM_RUN`` and ``SIM_OPTIONS``, side by side on one thread each.

Checks
------

The bench keeps the frame store as it expects it: the band written to each row, its owner copy,
the band waiting for the swap and the band shown in each frame. It takes the cycles of
``row_done``, the swap and ``frame_go`` from the chip and applies the rule of the specification,
section Completion and swap, to them, so that a row whose ``row_done`` comes before the swap
cycle swaps in it and a later one a frame later. Every active pixel at the panel pins is then
compared with the band's pixels from the band generator, or with black for an invalid row. At
each ``row_done`` the writer copy of the row is read from the HyperRAM model and decoded with
the testbench codec, tile by tile, against the band the host sent.

At the HyperRAM pins every write must go to the writer copy of the row that the encoder holds,
never to the copy that the lanes show in the current frame, and none may start (CS# falling)
from 4 cycles after ``vb_start`` to ``frame_go``. Every read must go to the copy shown in its
frame, never to a black row, and never beyond the tile's length. ``vb_start`` must come exactly
one frame (1,666,560 cycles) after the last, the swap 258 cycles after it and ``frame_go`` two
cycles after the swap. During BIST no CS# may fall later than one cycle after the first quiesce
cycle, host_rdy must be low from the third, panel_de must stay low, and the owner and valid bits
must not change until the end-of-BIST clear. A lane that reads a length word of a swapped row in
the swap cycle must neither take a tile nor request a burst before ``frame_go``, which is the
stricter rule of the cycle-level model.

Each test prints one line, ``NAME PASS`` or ``NAME FAIL: N errors``. The make rule fails a test
that ends without that line, exits non-zero or runs past ``LONG_TIMEOUT`` (1200 s).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Test
     - What it does
     - What it must show
   * - ``late_lane``
     - Rows 110 to 149 get incompressible bands, rows 0 to 9 coded ones. Three frames are run
       with BURST at 32, 20 and 16 bytes, so that both lanes are still fetching at
       ``frame_go``. The rows from 110 on underflow and are not compared in those frames. BURST
       returns to 192 for the last frame.
     - BURST 32 puts lane 0's read acknowledge in the ``frame_go`` cycle and BURST 20 lane 1's,
       BURST 16 leaves a burst under way in both. Rows 0 and 1, decoded in the blanking, and
       rows 2 to 109 are exact in every frame, and the last frame is exact whole with no new
       underflow.
   * - ``late_frame``
     - As ``late_lane`` at BURST 16, with rows 114 to 117 as tuning rows. From the length word
       reads of a first late frame the bench picks two coded bands for each lane's tuning rows
       that move one read into the swap cycle, from their tile lengths (a read burst of w words
       takes 2w + 35 cycles). The row of that read then gets a new band early in the next frame,
       so that it is pending when the lane reads it. The display is off from line 380 to the
       end of each late frame (see below).
     - In the aimed blanking each lane reads a length word (word 1 to 5) of its pending row in
       the swap cycle, which returns the new copy. No lane acts on it before ``frame_go``. The
       frame after is exact whole, both rows showing their new bands.
   * - ``bist_blanking``
     - Eleven BIST runs, one a blanking, each aimed with the ring clock at one first quiesce
       cycle: 2 cycles before ``vb_start``, in it, 1, 2 and 128 cycles after it, 2 and 1 cycles
       before the swap, in the swap cycle, and 1, 2 and 8 cycles after it. Two rows are pending
       and a third is being written at each start. Four rows are shown before the first run,
       and two new bands are sent after the last.
     - Every quiesce begins in its aimed cycle, no swap while quiesced, BIST_STATUS 20003fff,
       STATUS shows BIST active with host_rdy low, and every row black and unfetched in the
       frame after each clear. The two new bands are shown.
   * - ``completion_sweep``
     - Rows 20 to 34 show a flat band each. Fifteen frames each get one incompressible band for
       the next row, timed from the latency measured on the bands before it, so that its last
       write burst's CS# falls 3000, 2 and 1 cycles before ``vb_start``, in its cycle or 1 to 6
       cycles after, or its ``row_done`` comes 2 and 1 cycles before ``vb_start``, in its cycle
       or 1 and 2 cycles after.
     - A band whose last write's CS# fell by ``vb_start`` + 3 (a burst started in the last
       cycle before writes are held) is shown from the frame after that blanking, a later one
       from the frame after the next. Each band is shown within two frames of its last write,
       and each row as exactly one band in every frame.

Results
-------

All four tests pass on the RTL at seed 1, and again at seeds 2 and 3 with the same aims met. The
wall times are those of ``make long-tests`` with the four runs side by side on a machine shared
with a layout flow (load about 11), 80 s for the target.

===================  ===========  ======  =====================  ================  =======
Test                 Simulated    Frames  Pixels compared        Aimed cases met   Wall
===================  ===========  ======  =====================  ================  =======
late_lane            83.3 ms      6       2,421,326 (650,674     2 of 2            24 s
                                          not compared)
late_frame           83.3 ms      6       2,237,644 (159,154     2 of 2, first     26 s
                                          not compared)          attempt
bist_blanking        275.7 ms     21      9,830,400              11 of 11          44 s
completion_sweep     450.0 ms     28      16,588,800             12 of 12, and     80 s
                                                                 3 held
===================  ===========  ======  =====================  ================  =======

From the logs at seed 1::

    BURST 32, blanking 3: lane 0: fetching row 144 tile 7 word 1, last read burst started 1 cycles before frame_go, acknowledged in the frame_go cycle, 16 words dropped
    BURST 20, blanking 4: lane 1: fetching row 135 tile 15 word 2, last read burst started 1 cycles before frame_go, acknowledged in the frame_go cycle, 10 words dropped
    lane 0: the read of row 134 6830 cycles before the swap is moved into it by bands 11 and 1038 (22001 and 22567 cycles)
    attempt 0, lane 0: length word 1 of row 134 read 0 cycles before the swap, aimed
    attempt 0, lane 1: length word 5 of row 133 read 0 cycles before the swap, aimed
    BIST 7: first quiesce cycle 0 cycles from the swap cycle, aimed at 0; no swap in this blanking
    BIST 8: first quiesce cycle 1 cycles from the swap cycle, aimed at 1; the swap came first
    point 6 (last write 3): last write CS# fell 3 cycles from vb_start, row_done 227 cycles from it (-31 from the swap cycle)
    point 7 (last write 4): last write CS# fell 4112 cycles from vb_start, row_done 4336 cycles from it (4078 from the swap cycle)

No test found a fault in the RTL.

At release (commit 452a44f, RTL unchanged since the runs above) ``make long-tests`` passed again
at seed 1, beside the extra-rule DRC run::

    late_lane PASS (16 s)
    late_frame PASS (21 s)
    bist_blanking PASS (35 s)
    completion_sweep PASS (62 s)
    long tests: all passed

In the clean clone of Release 1.0 (commit f5cd038) the four tests passed again at seed 1, beside
the release run's timing-annotated simulations::

    late_lane PASS (21 s)
    late_frame PASS (24 s)
    bist_blanking PASS (43 s)
    completion_sweep PASS (64 s)
    long tests: all passed

The BURST values of ``late_lane`` were found by running the test with ``+explore`` and
``+bursts=16,18,...,46`` at first late rows 110 to 116 (``+late_row=N``). At row 110, of the 32
lane phases that BURST 16 to 46 gave, the two above were the only acknowledges in the
``frame_go`` cycle. They depend on the lanes' cycle timing alone and held at seeds 1, 2, 3 and
7. A request withdrawn by ``frame_go`` and acknowledged in the next cycle was seen in those runs
(row 112, BURST 24) and in the first late frame of ``late_frame`` at seed 1, but no test aims at
it.

Faults
------

``make long-tests-faults`` runs each test once more on a copy of one RTL file, edited in
``build/long_tests/faults``, and passes only if every run ends with the bench's own FAIL line.
All four faults were caught.

==================  ======================================================  ========================================================
Test                Fault                                                   First errors
==================  ======================================================  ========================================================
late_lane           the input buffer takes the bytes of a burst              ``frame 3 line 0 pixel 0 shows 1ad41c, expected 53ead7``
                    acknowledged in the ``frame_go`` cycle as data of the    (40,960 pixels wrong)
                    new frame (``dec_fifo.v``)
late_frame          ``frame_go`` three cycles after the swap                 ``frame_go 3 cycles after the swap, expected 2``, and
                    (``frame_ctrl.v``)                                       ``lane 0 acts 3 cycles after the swap on a length word
                                                                             of the new copy of row 134`` (lane 1 likewise)
bist_blanking       the length table applies a swap while quiesced           ``swap applied while the core is quiesced`` (run 7,
                    (``ltab.v``)                                             quiesce in the swap cycle)
completion_sweep    no write hold while the channels drain before the swap   ``write of 192 bytes ... started 4 cycles after
                    (``frame_ctrl.v``)                                       vb_start, while writes are held``, and points 7 to 9
                                                                             shown a frame early
==================  ======================================================  ========================================================

The model's own faulty variant for the first case, in which the burst acknowledged in the
``frame_go`` cycle is not counted for dropping, is not seen at the pins. With that edit
``late_lane`` passes with both aims met and 0 words dropped::

    BURST 32, blanking 3: lane 0: fetching row 144 tile 7 word 1, last read burst started 1 cycles before frame_go, acknowledged in the frame_go cycle, 0 words dropped
    late_lane PASS

The input buffer takes a byte only while a burst accounts for it, and a channel acknowledges no
burst before the last byte of the one under way has arrived, so the bytes of that burst always
arrive while the lane owes none and are ignored. The count of that burst in the flush is
therefore redundant in this RTL. The fault used above makes the buffer keep those bytes, which
is the failure the model describes.

Limits of the sweep and of the late lanes
-----------------------------------------

The specification (section Completion and swap) and the Lindesberg-FBC interface (section
Requests that meet) give the outcome of a band whose last write completes in the swap cycle.
That case cannot be reached. The last write burst that is not held starts one cycle after
``vb_start`` (CS# falls 3 cycles after it), and a 192-byte burst then ends with ``row_done`` 31
cycles before the swap. A burst requested one
cycle later waits until the lanes have written rows 0 and 1 of the new frame, 4,112 cycles after
``vb_start`` in this sweep, with those rows black. The sweep therefore covers the edge of the
write hold and ``row_done`` around ``vb_start``, but not the handling of a ``row_done`` in the
swap cycle.

A lane write to the half that scanout reads in the same cycle waits one cycle (interface,
section Requests that meet). A late lane's row therefore ends one cycle later whenever its last
write meets a read slot, and moving a lane by the tuning could add or remove that cycle at a
later row. In a first version with the display on, row 128 took 39,182 or 39,183 cycles
depending on the tuning, and the aimed read fell one cycle after the swap, the retuned one one
cycle before it, in each of four attempts.
``late_frame`` therefore switches the display off from line 380 of each late frame, a few lines
before the lanes fall behind at row 110, so rows 95 to 149 are not shown in those frames.

Not covered
-----------

* The bench reads internal signals of the RTL (``row_done``, the swap, ``frame_go``, quiesce, the
  lanes' state and the length table's read issue) by hierarchical name, so it runs on the RTL
  only, and a renamed signal stops it from compiling.
* It was run only in the simulator of ``SIM_RUN``; the sign-off bench's Verilator was not tried.
* The aimed BURST values of ``late_lane`` rest on the lanes' cycle timing. A change there makes
  the test fail with ``no longer puts lane N's read acknowledge in the frame_go cycle``, and the
  values must be found again with ``+explore``.
* Rows 110 to 149 are not compared in late frames, since they underflow, and ``late_frame``
  shows nothing from line 380 (row 95) in those frames. The frames after them are compared
  whole.
* The sweep uses incompressible bands only, whose last burst is 192 bytes. A short last burst,
  and a band in flight on the other channel, were not swept.
* BIST runs with all 14 macros selected, and never starts during a host transfer.
