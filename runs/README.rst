Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns
of setup uncertainty. Slacks are those of the functional mode unless the record says otherwise,
with ideal clocks before the tree; hold is the worst of the slow and fast corners from the tree
on. Overflow is that of the global route (gcell edges over their adjusted capacity), and DRC is
the router checker's count on the routed design. Area is the core's.

==============================  ===============  ========  ========  =========  ========  =====  ===========
Run                             Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Core (mm2)
==============================  ===============  ========  ========  =========  ========  =====  ===========
`io_registers`_ (before)        global place     -2.72     -35.4     -0.69      not run   --     8.56
`io_registers`_ (after)         detailed place   -0.77     -18.1     -0.66      1         --     8.56
`scan_enable`_ (after)          detailed place   -0.78     -18.0     -0.66      not run   --     8.56
`platform_views`_               detailed place   -0.90     -15.9     -0.65      0         --     7.17
`full_rtl`_                     detailed place   -0.90     -15.9     -0.66      0         --     7.17
`delay_cells`_ (before)         detailed place   -4.80     -145.8    -0.65      not run   --     7.19
`delay_cells`_ (after)          detailed place   -0.50     -8.7      -0.68      1         --     7.19
`clock_tree`_ (first tree)      clock tree       -1.45     -20.4     -1.92      --        --     7.19
`clock_tree`_ (final form)      clock tree       +0.04     0         -0.16      --        --     7.19
`first_pass`_                   sign-off run     +0.35     0         +0.10      5         0      7.19
`first_pass`_ (second run)      sign-off run     +0.29     0         +0.10      5         0      7.19
`first_pass`_ (complete run)    sign-off, decks  +0.29     0         +0.10      5         0      7.19
`trunk_width`_                  sign-off, decks  +0.29     0         +0.10      5         0      7.19
`trunk_width`_ (release run)    release run      +0.29     0         +0.10      5         0      7.19
`outline_52`_ (run a)           sign-off slack   +0.06     0         +0.09      1         0      7.52
`outline_52`_ (run c)           sign-off slack   +0.20     0         +0.07      --        0      7.52
`outline_52`_ (run d)           sign-off slack   -0.15     -1.10     +0.08      --        0      7.52
`outline_52`_ (run e)           sign-off slack   +0.05     0         +0.10      --        0      7.52
`outline_52`_ (run f)           sign-off slack   -0.52     -3.96     +0.10      --        0      7.52
`outline_52`_ (run g)           sign-off slack   -0.11     -0.35     +0.06      --        0      7.52
`outline_52`_ (run k)           sign-off slack   +0.32     0         -0.02      --        0      7.52
`outline_52`_ (run l)           sign-off slack   +0.32     0         +0.03      --        0      7.52
`outline_52`_ (full run)        sign-off, cut    +0.32     0         +0.03      --        0      7.52
`outline_52`_ (run m)           sign-off slack   +0.29     0         +0.09      --        0      7.52
`outline_52`_ (run n)           sign-off slack   +0.41     0         +0.08      --        0      7.52
`outline_52`_ (run p)           sign-off slack   +0.24     0         +0.05      5         0      7.52
`outline_52`_ (run p, full)     sign-off, decks  +0.24     0         +0.05      5         0      7.52
`outline_52`_ (run p, release)  release run      +0.24     0         +0.05      5         0      7.52
`release_1_0`_ (clean clone)    release run      +0.24     0         +0.05      5         0      7.52
`release_1_1`_ (first layout)   sign-off, decks  +0.27     0         +0.04      1         0      7.30
`release_1_1`_ (11ad97d)        ECO stage        -0.93     -2.66     +0.08      --        0      7.30
`release_1_1`_ (08818b1)        routed           +0.61     0         +0.09      --        0      7.30
`release_1_1`_ (full run)       sign-off, decks  +0.22     0         +0.08      2         0      7.30
`release_1_1`_ (clean clone)    release run      +0.22     0         +0.08      2         0      7.30
`release_1_2`_ (bf75faa)        sign-off slack   -1.65     -126.5    +0.05      --        0      7.30
`release_1_2`_ (full run)       sign-off, decks  +0.31     0         +0.07      2         0      7.30
`release_1_2`_ (clean clone)    release run      +0.31     0         +0.07      2         0      7.30
==============================  ===============  ========  ========  =========  ========  =====  ===========

.. _io_registers: io_registers.rst
.. _first_synthesis: first_synthesis.rst
.. _duty_cycle: duty_cycle.rst
.. _signoff_ci: signoff_ci.rst
.. _scan_enable: scan_enable.rst
.. _platform_views: platform_views.rst
.. _full_rtl: full_rtl.rst
.. _delay_cells: delay_cells.rst
.. _clock_tree: clock_tree.rst
.. _first_pass: first_pass.rst
.. _em_ir: em_ir.rst
.. _trunk_width: trunk_width.rst
.. _outline_52: outline_52.rst
.. _mutants: mutants.rst
.. _long_tests: long_tests.rst
.. _sdf_sims: sdf_sims.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _clock_gating_proofs: clock_gating_proofs.rst
.. _release_1_2: release_1_2.rst

The cell count at each predictor setting, and the choice of two predictor lanes, are recorded in
`first_synthesis`_.
The HyperBus write at 45% and 55% clk duty cycle is timed in `duty_cycle`_.
Excerpts of the sign-off checks that CI runs are in `signoff_ci`_.
The clock trunk's pin-access stubs are drawn under the trunk rule in `trunk_width`_.
Supply EM and IR drop at the peak workload, with the power, corner and window they used, are in
`em_ir`_.
The layout on the specified 52% outline, and the runs that closed it, are in `outline_52`_.
The mutant survivors and the bench's time are in `mutants`_, the directed chip runs outside the
bench in `long_tests`_, and the timing-annotated netlist simulations in `sdf_sims`_.
Release 1.1, its clock gating, the 417-row outline and the runs that closed it are in
`release_1_1`_, and the equivalence proofs of the gated units in `clock_gating_proofs`_.
Release 1.2, its three RTL repairs, the lane rate at the 96-byte bound and the layout that
carries them are in `release_1_2`_.
The picture ``fbc_chip.png`` is drawn from the filled GDS of the Release 1.2 layout (flow at commit 9d1ee0f) by ``make gds-picture`` (fill not shown).
The picture ``em_ratio.png`` is drawn by ``make em_supply_fast`` and shows the supply EM ratio of that layout at the fast corner.
The file ``signoff.csv`` holds the main figures of the run that renewed them, the full run with ``--record`` of the Release 1.2 layout (flow at commit 9d1ee0f, record committed as 5d44cc3); the sign-off command writes it with ``--record``, and its record check holds later runs to it.
