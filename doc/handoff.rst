=======================
Lindesberg-FBC hand-off
=======================

The hand-off views describe the routed and filled ``fbc_chip`` as the full sign-off run judged
it. ``make handoff`` writes them into ``build/handoff`` from the released layout in
``build/layout`` (``HANDOFF_LAYOUT``) and the sign-off run in ``SIGNOFF_OUT`` (by default
``build/signoff/fbc_chip.full``), and renews ``runs/handoff_manifest.txt``, which lists the size
and SHA-256 of every view. The target starts no step of the flow. It copies the layout first and
works on the copies, so that a rebuild of ``build/layout`` during the run cannot mix two layouts.
It runs fourteen sessions of the router one after another, each on ``THREADS`` threads, and took
under four minutes on four threads. Session logs and the copied database stay in
``build/handoff/logs``, which is not part of the views.

The views of Release 1.2 were made in a clean clone of the project at commit f380820 after ``make
signoff`` with the release run, by ``make handoff SIGNOFF_OUT=build/signoff/fbc_chip.release``
(76 s on eight threads, 32 files, 689.0 MB). The release run (SIGNOFF PASS) and the own reports
made after it in the same clone judged them. The layout is the flow at commit 9d1ee0f. The views
of Release 1.1 and Release 1.0 came the same way from clones of commits ab2a140 and f5cd038.

The target fails when an input is missing or empty, when the DEF or the GDS is not the one whose
SHA-256 the sign-off run recorded, when the database does not hold the DEF's instances and ports,
or when an own report (EM, IR, TopMetal2 spacing, duty cycle) is older than the run or names a
run that judged another DEF. The sign-off verdict itself does not stop the hand-off. It is
written at the top of the manifest, with the run's version, the checks that did not pass and the checks that were not run.

Views
=====

Every view below is made from the same layout. ``CORNER`` stands for ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``, ``MODE`` for ``func``, ``shift`` and ``bist``.

.. table:: Views in build/handoff

   ==========================  ==============================================  ==============================================
   File                        Made by                                         Judged by
   ==========================  ==============================================  ==============================================
   gds/fbc_chip.gds            the flow's filled GDS with seal ring, copied    sign-off DRC and LVS, own TopMetal2 check
   def/fbc_chip.def            the flow's final DEF, copied                    sign-off placement, routing, grid, antenna
   netlist/fbc_chip.v          written from the final database                 sign-off gate-level simulation and equivalence
   netlist/fbc_chip.pg.v       written from the final database                 no check of its own
   spef/fbc_chip_CORNER.spef   sign-off's extraction, copied                   sign-off parasitics check
   sdf/fbc_chip_CORNER.sdf     the router's timer, one corner a session        no check of its own
   sdc/MODE.sdc                the router's timer, from the mode's SDC         read back: the same worst setup and hold slack
   sdc/source/MODE.sdc         the SDC of the repository, copied               sign-off SDC, constraint and exception checks
   lef/fbc_chip.lef            abstract of the final database                  read back: one pin for each port of the pad list
   lib/fbc_chip_CORNER.lib     timing model in func, one corner a session      read back: one pin for each signal port
   reports/pads.tsv            the final database                              south edge against the pad plan
   ==========================  ==============================================  ==============================================

The reports folder also holds the summaries that the receiver needs to judge the views.

.. table:: Reports in build/handoff/reports

   ==============================  ============================================================================
   File                            Contents
   ==============================  ============================================================================
   signoff_run.txt                 run folder, version, verdict, DEF and GDS that the run judged (SHA-256)
   timing.txt                      sign-off's slack by mode, corner and check with its path, the router's
                                   timer on the same parasitics, the duty-cycle check, clock tree and port skew
   drc.txt, lvs.txt                sign-off's DRC, antenna and LVS checks with their notes
   power.txt                       sign-off's power at the peak workload by group, and its IR check
   em_supply.txt, ir_peak.txt      supply EM and static IR at 1.25 times peak power (own checks)
   tm2_spacing.txt                 TopMetal2 wide-line spacing on the GDS (own check)
   duty_cycle_CORNER.txt           HyperBus windows and half-cycle paths at 45% and 55% clk high time, slow
                                   and fast corners (own check)
   physical_cells.tsv              cells left out of ``netlist/fbc_chip.v``, with their instance counts
   ==============================  ============================================================================

Netlists
--------

``netlist/fbc_chip.v`` leaves out every cell without a signal pin: the core fill
(``sg13g2_fill_*``), the IO fill (``sg13g2_Filler*``), the corner cells and the supply pad cells.
It keeps the antenna diodes (``sg13g2_antennanp``) and the bond pads (``bondpad_70x70``),
because both sit on signal nets and the parasitics name their pins. This is the rule by which
sign-off exports the netlist that it simulates and compares, and the target fails unless the
hand-off netlist holds the same instances as sign-off's export. The project's scan, reset and
BIST simulations run on the flow's netlist, which holds these instances and the IO fill. The bond
pad has no Liberty and no kit model. It is a passive pad with one pin (``pad``), and the netlist
simulations model it as an empty module with one input.

``netlist/fbc_chip.pg.v`` holds every instance of the layout with its supply connections, fill
and corners included, for physical checks on the receiving side. The layout holds no decap
cells, since they break the Metal1 spacing rule beside some cells of the kit, and no tap cells.

Parasitics and delays
---------------------

The SPEF files are sign-off's own extraction. The kit's extraction rules are nominal only, so
the slow and fast files carry the nominal capacitance scaled by 1.12 and 0.88 in their
``*C_UNIT`` line. The 75 nets from a signal port through its bond pad to the pad cell carry no
routed wire and have no parasitics.

Each SDF is written in a session that loads one corner, the sign-off SPEF of that corner and
the func constraints, which set the board loads and input transitions. The mode straps
(``test_mode``, ``scan_en``, ``scan_in``) are released before the file is written, and the reset
arcs are computed as well, so the same file serves functional, reset and scan simulation. The
hierarchy divider is ``/`` and the time unit 1 ns. The 5% derates of the constraints do not enter
the file, which gives the corner's own delays. The router's timer that writes the SDF and the
Liberty models does not reproduce sign-off's timer to the picosecond. Both sets of worst slacks
are listed in ``timing.txt``, and sign-off's are the judgement.

Constraints
-----------

The SDC files of the repository source the sign-off command's helper ``/opt/signoff/sdc.tcl``,
which provides ``at_mean_arrival``. The HyperBus and panel port delays use it to reference the
forwarded clocks, and the constraints switch to propagated clocks only where
``::clock_tree_built`` is set. A receiver who reads ``sdc/source`` must therefore have the
helper, or a procedure of the same name, set ``::clock_tree_built`` to 1 and read the files from
the repository root, because ``bist.sdc`` sources ``constraints/func.sdc``. ``shift.sdc`` also
uses the OpenSTA command ``get_name``.

The files in ``sdc/`` need none of this. They are written by the timer after it has read the
mode's constraints on the routed chip, with every clock propagated and every loop, condition and
helper call resolved into plain SDC commands. On this chip the helper returns the clock alone for
``hb0_ck``, ``hb1_ck`` and ``panel_pclk``, since no register takes a forwarded clock, so nothing
depends on the corner. The target fails unless the resolved file of a mode is the same at all
three corners and gives the same worst setup and hold slack as the original at the slow corner.
Times are in ns and capacitances in pF, the units of the kit's Liberty. The comments and the
reasons given for the exceptions are only in ``sdc/source``.

Abstract and timing models
--------------------------

The LEF abstract is a block of the die's size with 79 pins: the 75 signal pins on Metal5 over
their bond pads, and VDD, VSS, IOVDD and IOVSS on TopMetal2 over theirs. Every layer in use is
blocked over the whole die.

The Liberty files model the chip in func at one corner each, with arcs and checks at the ports,
clock-tree delays and pin loads. The model leaves out path exceptions given with ``-to`` or
``-through``, so it can be tighter than the SDC where such an exception applies. Its voltage map
gives IOVDD the core voltage of the corner, so the model serves timing only.

Pad list
--------

``reports/pads.tsv`` lists every bond pad by edge in the order of the pad plan: the south and
north edges from west to east, then the west and east edges from south to north, each numbered
from 1.

.. table:: Pad list columns

   ========  =====================================================================
   Column    Contents
   ========  =====================================================================
   edge      south, north, west or east
   number    position on the edge, from 1
   signal    port name, or VDD, VSS, IOVDD, IOVSS for a supply pad
   pad       instance name of the IO cell
   cell      IO cell (``sg13g2_IOPad*``)
   bond_pad  instance name of the bond pad
   x_um      bond-pad centre from the west die edge, um
   y_um      bond-pad centre from the south die edge, um
   ========  =====================================================================

The target fails unless the south edge matches the table of the integration notes (Pad plan)
in order and position to 1 nm, every signal port has exactly one bond pad, and the counts of
signal and supply pads are those of the interface document (Ports).

Receiving side
==============

Board and clock
---------------

The views are timed with the board of the integration notes (Clock, Board loads and timing).
The same loads stand in the sign-off configuration, and the SDF and Liberty views hold only for
them.

.. table:: Conditions behind the timing views

   =================================  =================================================================
   Condition                          Value
   =================================  =================================================================
   HyperBus pads (``hb*``)            3 pF or less
   every other output pad             5 pF or less
   input transition at every pad      1.0 ns or less
   clk                                100 MHz, 45% to 55% high, period jitter within 100 ps
   HyperBus device                    DQ and RWDS change 0 to 5.5 ns after each CK edge, and need data
                                      4.5 ns before each CK edge, at the chip pins
   panel                              9 ns setup before the rising pixel-clock edge, board included
   host port                          host_io changes at most 4 ns after each host_sclk edge
   ring                               inputs change at most 40 ns after a ring_clk edge, ring_out is
                                      needed 45 ns before the next one
   =================================  =================================================================

Sign-off times clk at 50% duty. The duty-cycle reports time the HyperBus windows and every
half-cycle path at 45% and 55% at the slow and fast corners, and a clock source outside that
range is not covered by any run.

HyperRAM
--------

Each channel expects one industrial-grade 64 Mbit x8 HyperRAM with 3.0 V IO in its default
configuration: initial latency 6 clocks with fixed latency and linear bursts. The chip never
reprograms the device. It keeps CS# low for at most 2.23 us, within the device's tCSM of 4 us,
which holds only up to 85 C case temperature, so the device must stay within 85 C. The chip
holds ``hb*_rst_n`` low while the channel is in reset and for at least 32 clk_core cycles
(320 ns) after, and lets the first CS# fall no earlier than 64 cycles (640 ns) after
``hb*_rst_n`` rises. The figures come from the integration notes (HyperRAM devices), the
interface document (HyperBus) and the specification (Refresh budget).

Power by rail and corner
------------------------

The sign-off command's power check measures power in func over the peak window of the workload
run (incompressible host bands at the full port rate while both channels refresh), at the
typical corner in the full run and at the fast corner in a run of its own (``make
signoff-ir-fast``). It reports power by cell group, not by supply net. The standard cells and
the SRAM macros draw from VDD alone, while the pad cells draw from VDD and IOVDD in a share that
no run gives. The SRAM macros carry the datasheet's access power on top of their Liberty (see
the supply EM sign-off note). The table holds the figures of the Release 1.1 layout, the flow at
commit e429289.

.. table:: Power at the peak workload (mW)

   ===================================  ===============  ===============  ===============
   Cells and rail                       slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
   ===================================  ===============  ===============  ===============
   standard cells and macros, VDD       not measured     43.2             52.4
   of which SRAM macros                 not measured     5.8              7.0
   pad cells, VDD and IOVDD             not measured     55.5             67.8
   total                                not measured     98.6             120.2
   ===================================  ===============  ===============  ===============

The supply EM and IR reports scale the currents of both corners by 1.25 and judge the fast one,
whose supply current is the higher. The IR check leaves out the pads' own current and does not
analyse IOVDD and IOVSS.

Bring-up
--------

The chip is brought up in the order below, which follows the integration notes (Reset sequence,
BIST sequence) and the interface document (Configuration ring).

1. With the supplies and clk stable, hold rst_n low for at least 100 ns, then release it. The
   ring accepts frames from the third ring_clk edge after the release, the panel receives a
   black raster and each HyperRAM comes out of reset as given above.
2. Configure the chip over the ring. ID reads 0x46424301, CONTROL resets with the display
   enabled, and BURST may be written for another burst length. Wait 10 us before reading back a
   status register.
3. Run memory BIST: write BIST_CONTROL with the macro mask in bits 13 to 0 and bit 16 set, poll
   BIST_STATUS until bit 29 is set (about 0.82 ms for all 14 macros), then check that bits 27 to
   14 are zero and bits 13 to 0 match the mask. The end of BIST resets the core and invalidates
   every row. The ring registers keep their values, and the core reloads them.
4. Start host traffic: one WRITE_BAND transfer per row, each started while host_rdy is high, with
   the host-port timing of the interface document (Host port). A row is shown from the first
   frame whose vertical blanking starts after its band is stored.

Open
====

These points are covered neither by the hand-off nor by the run that judged it:

* The SDF, the Liberty models, the LEF abstract and the netlist with supplies are not checked by
  sign-off. The target reads the abstract and the models back and compares their pins with the
  pad list, and nothing more.
* The hand-off netlist is compared with sign-off's export by instance names only, not by
  connection.
* Only the south edge of the pad list is compared with a document. The other edges follow the
  floorplan script.
* The kit's extra-rule DRC tables run in a sign-off run of their own (``make drc-extra``), not in
  the release run. On the Release 1.1 GDS all of them, table 0 included, ran to their end and
  found no marker. The markers where a bond pad meets its IO cell are not
  counted, and macros, pad cells and bond pads are checked as black boxes. The antenna check skips the pad inputs, whose LEF gives
  no gate area.
* Power and IR are not measured at the slow corner, whose supply current is the lowest.
