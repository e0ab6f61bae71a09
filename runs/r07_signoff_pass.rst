Whole sign-off runs on the frozen RTL (r07, r08)
================================================

After the fixes of r06 the layout was rebuilt from RTL d23bd91: input ports buffered (198
buffers, with scan_en, test_mode and rst_n buffered by hand), a 12-load scan-enable tree, the
test-mode reset bypass as a kept gate, and shift-mode crossings bounded like func. Placement
read -5.3 ps at SS with ideal clocks, since every input now passes a buffer. The tree needed
1,778 hold cells (2,218 in r05) and routing had no overflow and no router violation.

r07, the second whole run, passed 28 checks and failed only record, because runs/signoff.csv
did not exist yet. r08 repeated it with ``--record`` on the same layout (outline 217.728 x
155.520 um, fixed at RTL freeze) and wrote the 17 main figures to runs/signoff.csv::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  macros       15 of 15 items passed, 197 s
   PASS  crossings    5 of 5 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 406 s
   PASS  parasitics   3 of 3 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  slack        42 of 42 items passed, 430 s
   PASS  corners      11 of 11 items passed, 438 s
   PASS  gatesim      22 of 22 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  routing      6 of 6 items passed, 717 s
   PASS  power        4 of 4 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  exceptions   3 of 3 items passed, 1283 s
   PASS  clocks       16 of 16 items passed, 1284 s
   PASS  constrained  19 of 19 items passed, 1284 s
   PASS  sdc          21 of 21 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  rtl          7 of 7 items passed, 1385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monviso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. csv-table:: Main figures of r08
   :header-rows: 1

   "figure", "value", "limit"
   "setup slack, func, SS / TT / FF", "+22.0 / +256.1 / +316.7 ps", ">= 0"
   "hold slack, func, FF / SS", "+3.9 / +15.2 ps", ">= 0"
   "setup slack, shift, SS", "+537.9 ps", ">= 0"
   "hold slack, shift, FF / SS", "+3.9 / +15.2 ps", ">= 0"
   "clock skew / latency / slew", "31.9 ps / 302.9 ps / 27.5 ps", "slew <= 60 ps"
   "port skew", "11.0 ps", "5% or 30 ps"
   "power at the workload (TT)", "101.9 mW, of which macros 68.9 mW", ""
   "static IR drop", "2.02% (14.15 mV on VSS)", "2.4% (3% at 1.25 times)"
   "utilisation (cells, taps and macros over the core)", "69.0%", ""
   "cells in the synthesized netlist", "48,371", "1.5 x 102,000 (locked)"
   "DRC / router violations", "0 / 0", "0"
   "lines / branches covered", "99.4% / 98.4%", "90%"
   "mutants caught, all / control", "100% / 85%", "85% / 70%"
   "bench tile_cycles", "512", "512"

The IR maps of r08 (doc/ir/) put the worst drop in the two bottom corner pockets between the
outer banks and the die edge, not over the lane array, whose drop peaks at 7.6 mV. Each pocket
is about 70 um from the nearest bump of its own net, and macros on two sides keep the lower
grid from feeding it. The drop rests on the specification's macro powers and is an estimate.

Not judged by these runs: antenna rules (the kit has none), the macros' insides (the fakeram
views have no GDS and are black boxes in DRC and LVS), and 102,176 DRC markers in 15 rules
that stock blocks break too, which the deck does not judge. The three mutants that survive
(write-buffer age order, an entry's block-row tag, the earliest prefetch beat) are within the
bars and are described in the README.
