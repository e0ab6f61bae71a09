Sign-off from a clean checkout (r09)
====================================

``make signoff`` ran on a fresh clone of commit 2d06a58 with an empty build folder and an
empty HOME. Synthesis and the layout through the GDS took 286 s, the whole sign-off 2,051 s
and the project's own checks about a minute. The synthesized netlist and the routed DEF came
out byte for byte equal to those of r08, and the record check compared the run with
runs/signoff.csv::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 377 s
   PASS  electrical   13 of 13 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  slack        42 of 42 items passed, 404 s
   PASS  corners      11 of 11 items passed, 405 s
   PASS  crossings    5 of 5 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 501 s
   PASS  bench        15 of 15 items passed, 662 s
   PASS  macros       15 of 15 items passed, 872 s
   PASS  power        4 of 4 items passed, 1237 s
   PASS  exceptions   3 of 3 items passed, 1356 s
   PASS  constrained  19 of 19 items passed, 1359 s
   PASS  clocks       16 of 16 items passed, 1359 s
   PASS  sdc          21 of 21 items passed, 1360 s
   PASS  gatesim      22 of 22 items passed, 1429 s
   PASS  rtl          7 of 7 items passed, 1457 s
   PASS  routing      6 of 6 items passed, 1585 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS monviso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last lines of ``make signoff``::

   SIGNOFF signoff-layout: passed in 286 s
   SIGNOFF signoff-run: passed in 2051 s
   SIGNOFF scan-flush: passed in 14 s
   SIGNOFF xcheck: passed in 9 s
   SIGNOFF vt-share-final: passed in 7 s
   SIGNOFF check-final: passed in 20 s
   SIGNOFF clock-final: passed in 12 s
   7 passed, 0 failed
