Whole sign-off of the grade (r24)
=================================

The grade was laid out by its make rules at commit ``19830ae`` (three-stage multiplier, setup
repair at placement, 65 spare islands with small ones in the lane array, the closer M8 and M9
straps of r23, and view constraints with the level's values written in), and judged with
``make 1g25-signoff-run SIGNOFF_OPTIONS=--record``, which wrote the grade's rows of
``runs/signoff.csv``::

   SIGNOFF PASS monviso_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tile_cycles=512 synth_cells=55387 cell_area_um2=10557 power_mw=122.17 period_ns=0.8
            setup_slack_ns=0.019119 hold_slack_ns=0.005214

The layout routed with no global-routing overflow and no router violation. Placement ended at
+25.1 ps with ideal clocks after its setup repair, and the flow's own extraction read +13.1 ps of
setup and +6.3 ps of hold after routing. The project's own checks on the routed layout passed:
the scan flush through all 16 chains (14,637 flops, spare flops included), the four-state check
in its five phases, the SLVT share (7.6% of the final netlist), the floorplan, pin and chain check
(starting utilization 59.1%), the clock report and the check of the hand-off views.

Against release 1.1, printed by ``scripts/compare_levels.py`` from the two runs' reports:

.. csv-table::
   :header-rows: 1

   "Figure", "1.1 (r18, equal to r19)", "grade (r24)"
   "clk period", "909 ps", "800 ps"
   "setup slack, func, SS", "+23.3 ps", "+19.1 ps"
   "setup slack, func, TT", "+247.5 ps", "+188.1 ps"
   "setup slack, func, FF", "+307.2 ps", "+253.1 ps"
   "setup slack, shift, SS", "+531.7 ps", "+480.6 ps"
   "hold slack, func, SS", "+17.0 ps", "+26.8 ps"
   "hold slack, func, TT", "+14.3 ps", "+16.7 ps"
   "hold slack, func, FF", "+6.3 ps", "+5.2 ps"
   "cells after synthesis", "48,827", "55,387"
   "registers", "12,694", "14,574"
   "placed cells", "55,280", "63,249"
   "cell area", "9,339.9 um2", "10,557.1 um2"
   "utilization with macros", "68.7%", "72.5%"
   "power at the workload", "101.75 mW", "122.17 mW"
   "internal power", "45.67 mW", "56.62 mW"
   "switching power", "13.61 mW", "17.47 mW"
   "leakage power", "1.48 mW", "1.48 mW"
   "clock network power", "5.32 mW", "7.40 mW"
   "static IR drop", "1.99%", "1.77%"
   "clk insertion, SS", "294.1 ps", "300.7 ps"
   "clk skew", "35.5 ps", "23.9 ps"
   "port skew", "16.0 ps", "12.0 ps"
   "cycles a tile", "512", "512"

The setup margin at SS fell from +23.3 ps to +19.1 ps while the period fell by 109 ps. Most of
that came from synthesis building the logic for 800 ps (50,840 cells for the unchanged RTL in
r20, against 48,827 at 909 ps), which met with +16.8 ps on its own, and the three-stage
multiplier added about 7 ps after routing (r20, by the flow's own extraction). The clock tree and the grid below
M8 are those of release 1.0. SLVT was not needed as a lever: the final netlist holds 7.6%.

Notes of the run that are not failures: the rtl check's proof rests on 20,000 random cycles for
4 of 45,353 compare points (bits of ``u_recon.dequant.coefficient_row1``); the DRC deck ran
on 71 of the die's 352 windows; the control mutants reach 85% by the locked bench alone (90%
with the added write-buffer bench), and survivors 101 and 109 are the two of release 1.0.
