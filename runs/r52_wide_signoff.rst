Sign-off of the wide-frame level with the start fix (r52)
=========================================================

The wide level's new layout of r50 and its bench with the start test of r51 were signed off by
``make wide-signoff-run SIGNOFF_OPTIONS=--record`` at 14 threads on the tree of ``9cf34bb``
(the commits up to ``4662af9``, which holds its row of ``runs/signoff.csv``, change no input of
the level). The run took about 17 minutes::

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS monviso_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check rests 4 of 46,009 compare points on 20,000 random cycles, in the dequantizer's
coefficient rows, as before. The project's own checks on the final layout passed: scan flush
through 16 chains (14,675 flops), the four-state check (8 control outputs known in every cycle
of 5 phases), SLVT 9.6% of 65,282 cells, the floorplan and chain check (0 failures), the clock
report and the view check (0 failures within 3 ps, 401 pins). The port compare against release
1.4 gave 22 runs identical, one of them apart from named reads of GEOMETRY's bit 5.

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Level in r47 (no start fix)", "Level in r52"
   "cells after synthesis, final cell area", "55,166, 10,654.7 um2", "55,551, 10,729.8 um2"
   "setup func SS / FF", "+18.3 / +258.4 ps", "+22.5 / +249.7 ps"
   "setup shift SS / FF", "+417.4 / +623.1 ps", "+397.6 / +611.8 ps"
   "hold FF / SS", "+3.3 / +16.4 ps", "+5.9 / +25.7 ps"
   "static IR drop VDD / VSS", "1.80% / 1.79% (12.59 mV)", "1.81% / 1.81% (12.64, 12.69 mV)"
   "power at the workload", "126.75 mW", "126.74 mW"
   "clock network", "6.96 mW", "7.14 mW"
   "clock skew, port skew", "38.0, 14.5 ps", "50.4, 23.0 ps"
   "wire length", "605,791 um", "595,969 um"

The layout is new from RTL, so every figure moves a little. Synthesis gave 385 more cells for
one more term of the capture condition, from its restructuring of the design, not from the term
itself. The clock skew and port skew grew but stay inside the clocks check.
