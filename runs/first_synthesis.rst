First synthesis and the predictor count
=======================================

The number of encoder predictor lanes (NUM_PREDICTORS, 2 to 6) was set at the first synthesis
of the whole chip, to the value whose cell count comes nearest the planned 32,000. Synthesis ran
at the slow corner (1.08 V, 125 C) against the functional constraints, with registers kept as
written and no scan. Counts include buffers and the 91 pad cells and exclude nothing.

The first run still had small stand-ins for the length table and frame control, whose RTL was
written after the ownership model had passed. The second row set is the same synthesis of the
complete RTL, at commit ``aa68bdd`` plus the encoder's scan gate input.

================  ==============  ===============  ==============  ===============
NUM_PREDICTORS    Cells (first)   Registers        Cells (full)    Registers
================  ==============  ===============  ==============  ===============
2                 51,902          16,058           55,007          16,651
4                 62,765          23,016           66,096          23,609
6                 73,275          29,948           76,513          30,541
================  ==============  ===============  ==============  ===============

Each predictor lane costs about 5,300 cells, most of it the 3,072-bit code buffer behind its
clock gates. The rest of the chip is about 44,000 cells instead of the plan's 12,000: the two
decode lanes take about 13,300 cells each, mostly flip-flops with load enables (the 128-byte
input buffer, the 33-pixel row register and the output word), and the host path about 5,400.
Two predictors come nearest the planned size at every setting tried, so NUM_PREDICTORS is 2.
That keeps the encoder's function (left and up prediction, raw fallback) and changes only the
compression ratio, since throughput does not depend on the lane count.

Clock gating of the decode lanes' enabled registers would bring each lane to about 8,200 cells
by a trial synthesis of the lane alone; it was not done for this run.

Release 1.1: clock-gated register banks
---------------------------------------

Release 1.1 puts the register banks that hold most of the time behind the clock-gate wrapper:
each decode lane's 64 FIFO words, its 33-pixel row registers and its packed and output words, the
length table's owner, valid and pending rows, the scanout word and the host band writer's word.
The same synthesis (``make synth``, NUM_PREDICTORS = 2, same script and constraints) gives 43,266
cells against 55,109 for the RTL of Release 1.0 (commit f5cd038), 11,843 fewer, with the same
16,678 registers. The sign-off command's own count is in the Release 1.1 run record.

The chip synthesis is flat, so ``make cells-by-unit`` counts each unit's cells in a second
synthesis of the same sources and settings with every module kept. Logic is still optimized
across module borders, but nets that cross a border get buffers on both sides, so the sums lie
447 (Release 1.0) and 633 (Release 1.1) cells above the flat counts. In Release 1.1 most of those
buffers sit on the HyperBus read data and the gates' test enable into the lanes.

=================  ============  ============  ==========  =========  ============
Unit               Release 1.0   Release 1.1   Difference  Registers  Clock gates
=================  ============  ============  ==========  =========  ============
u_lane0            14,279        8,953         -5,326      2,716      0 / 67
u_lane1            14,305        8,972         -5,333      2,716      0 / 67
u_encoder          14,508        14,392        -116        8,630      13 / 13
u_ltab             1,998         1,817         -181        456        0 / 2
u_scanout          1,608         1,390         -218        330        0 / 1
u_band_writer      1,263         790           -473        247        0 / 8
u_host_fifo        1,604         1,592         -12         460        0
u_cfg              1,444         1,430         -14         452        0
u_mbist            1,149         1,168         +19         131        0
u_hb0, u_hb1       1,360         1,353         -7          340        0
u_dbuf, u_hbuf     710           704           -6          50         0
other units        722           706           -16         150        0
u_core top level   510           536           +26         0          0
fbc_chip (pads)    96            96            0           0          0
sum                55,556        43,899        -11,657     16,678     13 / 158
flat synthesis     55,109        43,266        -11,843     16,678
=================  ============  ============  ==========  =========  ============

Units whose RTL did not change move by up to 116 cells, because the flat optimization and the
assignment of border cells differ between the two runs. The decode lanes take 5,326 and 5,333
cells less each, which the trial synthesis of a gated lane had foreseen at about 5,100.
