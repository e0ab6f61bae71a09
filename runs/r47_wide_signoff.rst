Sign-off of the wide-frame level (r47)
======================================

The wide level's layout of r45 (no global-routing overflow, no router violation) and its bench
of r46 were signed off by ``make wide-signoff-run`` on the tree of ``92a4abc`` (later commits change no
input of the level), twice:
once without and once with ``--record``. The first run passed 28 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for the level yet. The second wrote the
row, which was committed, and gave::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS monviso_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run took about 34 minutes at 11 threads. The project's own checks on the final layout all
passed: scan flush through 16 chains (14,675 flops), the four-state check on the final netlist
(8 control outputs known in every cycle of 5 phases), SLVT 12.9% of 64,245 cells, the floorplan
and chain check (52.9% of the placeable area, 0 failures), the clock report and the view check
(0 failures within 3 ps, 401 pins).

Release 1.4 against 1.5
-----------------------

Release 1.4's figures are those of its sign-off (r38, the same in r40 and r44), the level's those
of this run.

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Release 1.4", "Release 1.5 level"
   "die, core", "217.728 x 155.520 um, 32,267 um2", "245.430 x 175.500 um, 41,273 um2"
   "starting utilization of the placeable area", "59.1% (release 1.0's outline)", "52.9%"
   "macros", "11 (2 line stores)", "13 (4 line stores)"
   "cells after synthesis, final cell area", "55,575, 10,561.5 um2", "55,166, 10,654.7 um2"
   "setup func SS / FF", "+16.0 / +239.0 ps", "+18.3 / +258.4 ps"
   "setup shift SS / FF", "+481.8 / +652.5 ps", "+417.4 / +623.1 ps"
   "hold FF / SS (both modes)", "+4.0 / +19.2 ps", "+3.3 / +16.4 ps"
   "static IR drop VDD / VSS", "1.76% / 1.61% (12.33 mV)", "1.80% / 1.79% (12.59 mV)"
   "power at the workload", "111.80 mW", "126.75 mW"
   "internal, switching, leakage", "46.65, 17.04, 1.50 mW", "46.92, 17.82, 1.77 mW"
   "macros (Liberty and fixed figures)", "69.48 mW", "83.39 mW"
   "clock network", "6.82 mW", "6.96 mW"
   "clock gates, registers behind them", "94, 12,423", "96, 12,425"
   "clock insertion at SS, skew, port skew", "328.4, 34.1, 16.4 ps", "about 344, 38.0, 14.5 ps"
   "wire length", "519,266 um", "605,791 um"

Power by unit (``scripts/power_breakdown.py`` on both runs), in mW:

.. csv-table::
   :header-rows: 1
   :widths: 40 20 20 20

   "Unit", "Release 1.4", "Release 1.5 level", "Change"
   "window banks", "51.97", "52.02", "+0.05"
   "line stores and seam", "16.58", "30.70", "+14.12"
   "stencil lanes", "28.83", "29.52", "+0.69"
   "fetch buffer", "6.93", "6.94", "+0.01"
   "control", "2.21", "2.21", "0.00"
   "transform, unpack and dequantizer", "2.97", "2.98", "+0.01"
   "stream out, fetch, clock trunk, spares", "2.31", "2.38", "+0.07"
   "total", "111.80", "126.75", "+14.95"

Of the 14.95 mW, 13.64 mW are the specification's fixed figures of the two new stores (6.82 mW
each, counted at full rate whatever their use) and 0.26 mW their leakage. Each of the four stores
is enabled in 20 of 512 cycles on the workload, against 40 for each of the two in release 1.4, so
the stores' access power stays at 0.57 mW in all. The rest is the longer wires of the larger
outline. The SRAM parts are estimates, since the macros' views are typical only.

The workload is release 1.4's frame, not a 4,096-pixel one. A 64-tile frame takes the same accesses
per tile at the same tile rate, so its power is taken as this figure, as an estimate.

Not run: a power run on a 64-tile frame, the added benches at gate level.

Released layouts with the changed floorplan script
--------------------------------------------------

The floorplan script and the flow's settings now place four stores for the wide level. On a
clean clone of ``e6d7fc7``, ``make 1g25_lp-final`` rebuilt release 1.4's layout from RTL in 4
minutes: its DEF (``c54c0f78``) and GDS (``f5f42128``) are byte for byte as released. Releases
1.1 and 1.3 came out byte for byte with the new cone comparison before the floorplan change; the
other levels were not rebuilt here, and the release run will judge all of them.
