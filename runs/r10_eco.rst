ECO stage on the signed-off layout (r10)
========================================

``make eco`` ran flow/eco.tcl once on the signed-off database (6_final.odb of the r09 layout,
rebuilt byte for byte at commit 741b597), to see the scripted stage complete on this design
before it is needed. The stage extracts the routed database, or reads sign-off's SPEF files
where ECO_SPEF_SLOW and ECO_SPEF_FAST are given, repairs slew, capacitance, fanout, setup and
hold by sizing and buffering only, legalizes new and resized cells with every other cell
locked, routes again only the nets whose pins or cells changed, refills and writes
7_eco.odb and 7_eco.def. It took 25 s on 8 threads.

It found nothing to repair, changed nothing and routed nothing again::

   worst slack max 16.86
   worst slack min 6.83
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   ECO 0 new, resized or moved cells, 0 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO detailed route violations 0
   worst slack max 16.86
   worst slack min 6.83

The 7_eco.def equals 6_final.def line for line apart from its header, so its timing is the
routed layout's by construction. The slacks before and after agree to the digit.

.. csv-table::
   :header-rows: 1

   "", "Before", "After"
   "setup WNS, own extraction (ps)", "16.86", "16.86"
   "hold WNS, own extraction (ps)", "6.83", "6.83"
   "cells changed", "", "0"
   "nets routed again", "", "0"
   "router violations", "", "0"

The stage's own extraction reads setup 5 ps worse and hold 3 ps better than sign-off (+22.0
and +3.9 ps in r08), because it loads both corners in one session with the same parasitics.
A hold miss of under 3 ps at sign-off would therefore pass unseen with the stage's own
extraction. Run it with sign-off's parasitics of the failing run for a real repair, as
flow/route.mk allows.

Not tried here: an ECO that has something to repair, so the legalization with locked cells,
the partial reroute and the antenna loop have not been exercised on this design.
