Clock-gating equivalence proofs
===============================

Six units of the decoder, the length table, scanout and the host side load their register banks
through ``clock_gate`` (``sg13g2_slgcp_1``) instead of a hold multiplexer on every bit. Each
unit gained the input ``test_enable``, which opens every gate during scan and is low in
operation. Each unit was proved equivalent at its ports to its Release 1.0 RTL (commit
``f5cd038``) with ``test_enable`` held low.

==================== ==================================== ======================================
Unit                 Gated registers                      Gate enable
==================== ==================================== ======================================
``dec_fifo``         64 words, one gate each (``slot``)   ``word_written`` and the write pointer
                                                          at the word
``dec_pixel``        ``row_y``, ``row_co``, ``row_cg``    ``pixel_valid``
``dec_output``       ``gathered``                         ``rgb_valid & ~flush``
``dec_output``       ``db_wr_data``                       ``word_ready & ~flush``
``ltab``             ``owner``, ``valid``                 ``swap_now``
``ltab``             ``pending``                          ``swap_now | row_done``
``scanout``          ``word``                             ``read_return``
``host_band_writer`` ``word``, 8 slots of 24 bits         ``pixel_entry`` and ``pixel_index`` at
                                                          the slot
==================== ==================================== ======================================

Method
------

Both copies of a unit are read with Yosys and flattened, the release copy from the files of
``f5cd038`` and the gated copy from the work tree. The clock gate is modelled from its library
function, a latch open while CLK is low followed by an AND, and ``formalff -declockgate`` turns
every register behind a gate into a register on ``clk`` with the gate's enable. ``test_enable``
is tied to 0 in the gated copy, and a latch left in either copy stops the proof. The SRAM
wrappers of ``ltab`` stay black boxes, turned into ports of the same names in both copies, so
their inputs are compared like outputs and their outputs are shared like inputs.

Every output and every register is paired with its namesake. The release FIFO kept its words in
two memories, whose words are renamed to the slot registers of the gated FIFO
(``even_bank[k]`` to ``slot[k].even_word``, ``odd_bank[k]`` to ``slot[k].odd_word``). The
host band writer's release ``word`` register is paired with the ``word`` net of the gated unit,
which joins the eight slot registers. The proof then has two steps. With every reset input
asserted, the pairs must agree in that cycle (a SAT check of one cycle), and with every pair
assumed equal in one cycle, no pair can part in the next (``equiv_induct``). Both together are
an induction over time, so the outputs of the two copies never part after a common reset.

A pair left open by either step does not yet show a difference, since the open state may never
be reached. The script then searches 24 cycles from reset for a trace that parts an output, and
only such a trace counts as a difference (exit 1). Without one the proof has no answer (exit 2),
as it has when a step reaches its limit of 600 processor seconds (``GATING_PROOF_SECONDS``).
``make gating-proofs`` passes only when every unit ends with exit 0.

Results
-------

Every unit is equivalent to its Release 1.0 form with ``test_enable`` low. The runs were made
one at a time on one core each, beside layout runs (load average about 11).

==================== ============= ============ ================== ========= ======
Unit                 Registers     Pairs        Bits proven        Verdict   Time
==================== ============= ============ ================== ========= ======
``dec_fifo``         72            85           1,148              proved    41 s
``dec_pixel``        7             117          1,787              proved    36 s
``dec_output``       8             13           393                proved    4 s
``ltab``             6             65           2,191              proved    15 s
``scanout``          28            40           381                proved    5 s
``host_band_writer`` 16 and 23     36           484                proved    4 s
==================== ============= ============ ================== ========= ======

Registers counts the register names of the release and the gated copy. They are equal except
in the host band writer, where ``word`` was split into ``slot_load[0..7].slot_pixel``. Pairs
counts the names common to both copies, outputs and internal nets included.

.. code-block:: text

   base: pairs agree under reset
   step: Of those cells 1148 are proven and 0 are unproven.
   proved
   gating proof dec_fifo: exit 0, 41 s

The control (``make gating-proof-control``) proves a copy of ``dec_output`` whose data gate is
enabled by ``word_ready`` alone, so ``db_wr_data`` also loads during a flush. The target
succeeds only when that proof ends with exit 1 and a trace from reset. It left the 192 bits of
``db_wr_data`` open in the step, and the search found a trace in which ``db_wr_data`` parts 23
cycles after reset (exit 1, 23 s). Two more wrong enables were run by hand and failed the same
way: every odd FIFO slot enabled at the next write pointer value (``second`` parts after 23 cycles, 82 s),
and the ``pending`` gate of ``ltab`` without ``row_done`` (the address of macro 1 parts after 9
cycles, 197 s). A 5 s limit on ``dec_fifo`` gave exit 2 and a failed target, and so did a
changed reset value of the scanout ``word`` register, which the base step caught but no trace
within 24 cycles showed at the ports.

The proofs were run again at commit f53e335, after the trace summary moved into the shared
proof steps: every unit ended with exit 0 (dec_fifo 31 s, dec_pixel 19 s, the others 5 s or
less, 60 s in all), and the control again parted ``db_wr_data`` 23 cycles after reset.

Limits
------

The proofs cover operation with ``test_enable`` low. Scan shift, in which every gate is open,
is not covered here. The SRAM macros of ``ltab`` are black boxes, whose outputs are taken as
equal because their wrappers are identical in both copies and receive equal inputs in every
cycle. The clock gate is modelled from its library function, not from the kit's cell model, and
the model assumes that the enable settles before the rising edge of ``clk``, which is the gate's
setup check in static timing. The asynchronous resets act for whole cycles, and the base step
asserts both resets of the host band writer (``rst_n`` and ``hrst_n``) in the same cycle. These
are proofs of the RTL and do not cover the synthesized or routed netlist.
