Platform views and the early sign-off run
=========================================

The early sign-off run could not read the placed DEF. Sign-off takes the platform's LEF files,
whose technology LEF names its TopVia arrays ``viagen56`` and ``viagen67``, and the flow had
used the kit's, which name them ``viaTop1Array`` and ``viaTop2Array``::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The flow now reads the platform's views throughout. Its pad LEF has no corner site, so the pad
rows use sites of their own. The platform's technology LEF also lacks the TopMetal2 spacing
table, so the 5 um rule for wide TopMetal2 lines is kept by the grid's own settings.

With the RTL of two predictor lanes, the early run then read the design and passed the
constraint check in every mode. It failed on a case analysis in the shift constraints with no
written reason, since fixed, and on port limits that the sign-off configuration does not give
yet: board loads for every output, and budgets for the pins in shift mode.

==============================  ================  ==========================
Item                            Before            After
==============================  ================  ==========================
DEF read by sign-off            no                yes
constrained (26 items)          not run           pass
exceptions                      not run           1 reason missing, fixed
sdc                             not run           5 items fail (limits)
Functional WNS, placed          --                -0.90 ns
Global route overflow           --                0
==============================  ================  ==========================

This run had no frame control yet (a placeholder of its ports), and the early run used a
design description written for it, since the project's was not there.
