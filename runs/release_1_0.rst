Release 1.0 from a clean clone
==============================

Release 1.0 was built and judged from a fresh clone of commit f5cd038, with an empty build
folder: synthesis, the flow at eight threads, the fill and the GDS merge, then
``make signoff SIGNOFF_ARGS=--release SIGNOFF_OUT=build/signoff/fbc_chip.release``, which runs
the release run and after it the fast-corner power and IR run, the project's own checks, the
duty-cycle script, the netlist simulations and the four timing-annotated simulations. The make
ended with exit 0. ``make long-tests`` and ``make handoff`` followed in the same clone.

Commit f5cd038 differs from the layout commit of run p (7a3b951, fill 5757c9f) only in make
files and documents. The clean clone rebuilt the DEF and the netlist byte for byte (SHA-256
``99ef46ac...`` and ``060187f3...``, as in run p). The GDS differs from run p's only in the dates
of its library and structure records: with the 461 date records zeroed, both files have the
same SHA-256, by a scratch script (not committed).

Release run
-----------

The release run (``signoff run --release``, sign-off 1.6d) started at 22:48 UTC and wrote its
verdict at 00:29 UTC, on a machine shared with the extra-rule DRC run and the mutant proofs:

.. code-block:: text

   PASS  bench        7 of 7 items passed, 100 s
   PASS  slack        60 of 60 items passed, 968 s
   PASS  clocks       21 of 21 items passed, 1970 s
   PASS  power        5 of 5 items passed, 2754 s
   PASS  ir           2 of 2 items passed, 3077 s
   PASS  mutants      2 of 2 items passed, 3147 s
   PASS  lvs          27 of 27 items passed, 3828 s
   PASS  drc          3 of 3 items passed, 6042 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1084 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS fbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of the full run of run p
and found all 27 within their bands. Setup slack is +0.239 ns (func and bist, slow) and
+1.537 ns (shift), hold +0.045 ns (fast), power 119.0 mW (typical), utilization 51.78%, as in
run p.

Scripts after the run
---------------------

Every figure below equals that of run p:

.. code-block:: text

   em_supply: pass, ... (56% of the derated limit), 0 of 1158405 items over        [fast]
   ir_peak: pass, worst rail VSS drops 6.5 mV at 1.25x peak (0.49% of 1.32 V at fast_1p32V_m40C)
   tm2_spacing: pass, ... closest 5.000 um at 1318.3,175.2 um over 64 um
   clock_trunk_width: pass, ... 2.00 times the minimum width against 2.0, 0 of 9 segments narrower
   insertion_delay slow_1p08V_125C: pass, worst 2.442 ns ... against 3.50 ns, 0 of 15926 pins over
   port_skew slow_1p08V_125C: pass, worst hb0 on clk_core 0.079 ns off its mean against 0.500 ns
   utilization: pass, 51.78% of the core ... against 52% +/- 0.5 points
   own checks: none failed
   duty_cycle fast_1p32V_m40C 45%: pass, setup 0.067 ns, hold 0.012 ns
   duty_cycle slow_1p08V_125C 45%: pass, setup 0.187 ns, hold 0.139 ns
   scan_shift_sim PASS: lengths 4170 4170 4169 4169, 25020 cycles at 25 MHz (183 s)
   bist_netlist_sim PASS (fault on macro 9): BIST_STATUS 20803fff, done 3fff, fail 0200
   sdf_sim bist_slow_1p08V_125C PASS ... timing checks: 0 violations after 20 ns, 1 before
   sdf_sim bist_fast_1p32V_m40C PASS ... timing checks: 0 violations after 20 ns, 0 before
   sdf_sim scan_slow_1p08V_125C PASS: lengths 4170 4170 4169 4169 ... 0 violations after 20 ns
   sdf_sim scan_fast_1p32V_m40C PASS: lengths 4170 4170 4169 4169 ... 0 violations after 20 ns

``make long-tests`` at f5cd038, while the simulations above ran:

.. code-block:: text

   late_lane PASS (21 s)
   late_frame PASS (24 s)
   bist_blanking PASS (43 s)
   completion_sweep PASS (64 s)
   long tests: all passed

Hand-off
--------

``make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release`` took 92 s and renewed
``runs/handoff_manifest.txt`` (32 files, 762.7 MB). Against the manifest of the views made in
the working checkout, only the GDS (record dates), the three SPEF files (their ``*DATE`` line),
and the DRC and run summaries (the run folder's path and the GDS hash) differ.

.. code-block:: text

   handoff inputs: the DEF and GDS are those that build/signoff/fbc_chip.release judged, verdict PASS
   handoff timing slow_1p08V_125C func: setup 0.1900 ns, hold 0.1386 ns, from constraints/func.sdc
   handoff timing fast_1p32V_m40C func: setup 0.5671 ns, hold 0.0123 ns, from constraints/func.sdc
   handoff readback: abstract with 79 pins, 3 timing models with 75 signal pins
   handoff manifest: 32 files, 762.7 MB, written to runs/handoff_manifest.txt

The hand-off timing is the router's timer on the same parasitics, which does not reproduce
sign-off's timer to the picosecond. Its worst slacks lie 49 ps (slow setup) and 32 ps (fast
hold) below the release run's, and sign-off's are the judgement.

Extra-rule DRC tables
---------------------

The kit's extra-rule tables are left out of the release run above 10,000 cells and run in a
sign-off run of their own (``make drc-extra``). On the refilled GDS, in the working checkout:

* The first run (22:02 UTC, six tables at a time beside the release run) lost table 0 to the
  machine's out-of-memory killer after 73 minutes (5.5 GB), while the release run peaked.
  It ended ``ERROR drc, 2 of 3 items passed`` on that table alone. Its other marker files hold
  no marker: tables 1 to 5, front end, back end, wells and density, counted from the ``<item>``
  entries of each file, besides the 1,084 bond-pad markers of the back-end table.
* The second run (23:54 UTC, four tables at a time, table 0 protected from the killer) found no
  marker in tables 1 to 5, front end, wells and density, and only the 1,084 bond-pad markers in
  the back end, counted the same way. Its table 0 started at 00:10 UTC and had run for 3 hours
  24 minutes, alone for the last hour, without ending when this record was written. It gives
  no progress output, so how far it got is not known.
