Power of the 1.25 GHz grade by unit and kind (r34)
==================================================

The grade's released layout was rebuilt with ``make 1g25-signoff-layout`` on an empty build
folder at ``906d930`` (DEF ``e11d3300ea0f8083``, GDS ``dd2d8a97c84b96ca``, the released sums).
The sign-off's power check then ran on it alone, with 6 threads in 511 s::

   signoff run signoff/monviso_1g25.toml --only power --out build/signoff/s8_grade_power -j 6

   PASS  power        4 of 4 items passed, 511 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 4437.6 to 10991.2 ns of the run's 14546.8
           note: the power of fakeram7_64x256, fakeram_256x64, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=122.17

The window is 8,192 cycles, 16 tiles of 512 cycles, of full-rate streaming. Its other figures
(``report.json``) are internal 56.62 mW, switching 17.47, leakage 1.48, clock 7.40, sequential
22.27, combinational 14.38 and macro 78.12 (the specification's 46.6 mW and 31.52 mW of the
SRAMs' own Liberty power).

Breakdown
---------

``scripts/power_breakdown.py`` reads the check's instance table and activity, gives each
instance a unit by its name, and gives cells that the layout added (repair buffers, hold cells,
leaf buffers of the free-running clock) the unit that most cells on their nets have. It stops
when an instance has no unit or when the units do not add up to the run's ``power_mw``. It was
seen to fail once on a bad input: with the second line store's row taken out of the instance
table it stopped with "units sum to 111.795 mW, the sign-off's power_mw is 122.167". ::

   python3 scripts/power_breakdown.py --run build/signoff/s8_grade_power \
       --config signoff/monviso_1g25.toml --def build/1g25/pnr/6_final.def

.. csv-table:: Power by unit and kind in mW, and each unit's cycles of work in a 512-cycle tile
   :header-rows: 1
   :widths: 20 7 7 7 7 7 7 7 7 7 8 24

   "Unit", "Tree", "Gates", "Reg int", "Reg sw", "Comb int", "Comb sw", "Leak", "SRAM", "Fixed", "Total", "Work in 512 cycles"
   "window banks", 0.48, 0.12, 1.41, 0.23, 0.39, 1.15, 1.04, 19.80, 27.28, 51.89, "362 (SRAM enabled, mean of eight banks)"
   "stencil lanes", 4.64, 0.02, 13.22, 2.09, 3.89, 5.66, 0.04, 0.00, 0.00, 29.54, "512 (first lane stage valid)"
   "line stores and seam", 0.22, 0.02, 1.06, 0.02, 0.23, 0.55, 0.26, 6.86, 13.64, 22.86, "40 (SRAM enabled, mean of two)"
   "fetch buffer", 0.02, 0.00, 0.00, 0.00, 0.00, 0.01, 0.13, 3.44, 5.68, 9.28, "160 (SRAM enabled)"
   "control", 0.49, 0.00, 1.07, 0.03, 0.17, 0.74, 0.01, 0.00, 0.00, 2.50, "every cycle"
   "transform", 0.20, 0.00, 0.73, 0.11, 0.26, 0.34, 0.00, 0.00, 0.00, 1.64, "512 (row words into the banks)"
   "fetch", 0.35, 0.00, 0.87, 0.01, 0.02, 0.07, 0.00, 0.00, 0.00, 1.32, "88 (RVALID)"
   "unpack and dequantizer", 0.14, 0.00, 0.54, 0.08, 0.19, 0.33, 0.00, 0.00, 0.00, 1.28, "128 (unpacked block valid)"
   "stream out", 0.20, 0.01, 0.67, 0.04, 0.10, 0.25, 0.00, 0.00, 0.00, 1.27, "512 (TVALID)"
   "clock trunk", 0.44, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.44, ""
   "spare cells", 0.06, 0.00, 0.10, 0.00, 0.00, 0.00, 0.00, 0.00, 0.00, 0.16, ""
   "total", 7.23, 0.16, 19.66, 2.60, 5.24, 9.09, 1.48, 30.10, 46.60, 122.17, ""

Tree is the clock tree's buffers, Gates the clock gates, SRAM the macros' own Liberty power
(access, from their clock pins, and their pin switching), and Fixed the specification's macro
figures, which no implementation changes. Leakage holds the SRAMs' 1.42 mW.

What it shows
-------------

* **SRAM clocks.** The macros' Liberty charges 1.345 pJ on every edge of the clock pin, whether
  or not the macro is enabled, so each macro whose clock runs every cycle costs 3.37 mW. The
  line stores' and the fetch buffer's clocks run every cycle, though the stores are enabled in
  40 of 512 cycles and the fetch buffer in 160. Their idle edges cost 6.2 mW and 2.3 mW. The
  window banks' clocks already stop with their enables, in 150 of 512 cycles.
* **Registers.** 14,639 flops draw 19.66 mW of internal power. A flop with a running clock and
  still data draws about 1.5 uW, one with toggling data about 2.2 uW, and one behind a stopped
  gate about 0.3 uW. The lanes' 6,364 flops work every cycle of the tile, so no gate there saves
  anything but on the kernel copies, 431 flops that hold the kernel for the frame (0.67 mW).
  The fetch path's data and address registers (about 520 flops, 0.76 mW) are clocked every cycle
  for 64 beats a tile. The seam store's 2,963 flops are already gated.
* **Clock tree.** 4.64 of the tree's 7.23 mW is in the lanes' gated branches, which run every
  cycle. Most of it is switching of the flops' clock pins and wires, which fewer buffers would
  not change.
* **Combinational logic.** 14.33 mW, two thirds of it in the lanes, which work every cycle.

Not run
-------

The breakdown rests on one workload, the sign-off's, and on the SRAM models' Liberty power,
so the SRAM figures are estimates. Glitch power is not counted by the check.
