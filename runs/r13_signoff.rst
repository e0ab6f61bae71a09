Whole sign-off with the clock-gate chain order (r13)
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran at commit 709bee3 with an empty build folder, on
the layout that the chain order, the HB delay cells, the tree stage's miss-only hold repair and
the scan-enable slew repair give (``runs/r12_hold_cells.rst``). Synthesis and the layout through
the GDS and the hand-off views took 367 s, the sign-off run 2,048 s. The run wrote its main
figures to ``runs/signoff.csv``, so its record check had nothing to compare::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  crossings    5 of 5 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  slack        42 of 42 items passed, 611 s
   PASS  corners      11 of 11 items passed, 612 s
   PASS  macros       15 of 15 items passed, 732 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  gatesim      24 of 24 items passed, 1575 s
   PASS  exceptions   3 of 3 items passed, 1643 s
   PASS  clocks       16 of 16 items passed, 1643 s
   PASS  constrained  19 of 19 items passed, 1643 s
   PASS  sdc          21 of 21 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  rtl          7 of 7 items passed, 1821 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monviso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout::

   SIGNOFF signoff-layout: passed in 367 s
   SIGNOFF signoff-run: passed in 2048 s
   SIGNOFF handoff-views: passed in 23 s
   SIGNOFF scan-flush: passed in 12 s
   SIGNOFF xcheck: passed in 14 s
   SIGNOFF vt-share-final: passed in 8 s
   SIGNOFF check-final: passed in 27 s
   SIGNOFF clock-final: passed in 14 s
   SIGNOFF check-views: passed in 33 s
   9 passed, 0 failed

Figures of this run: setup +23.3 ps at SS (func), hold +6.4 ps at FF, 54,998 placed cells,
9,305.3 um2 of cells, 492,961 um of wire, 101.68 mW at the workload (68.89 mW of it in the
macros), static IR drop 13.89 mV (1.98%), clock skew 34.6 ps, port skew 16.1 ps, SLVT 8.5% of the
final netlist, mutants 100% and control mutants 90% (18 of 20; survivors 100 and 107, as in r11),
lines 100% and branches 99.1%.
