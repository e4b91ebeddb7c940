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
