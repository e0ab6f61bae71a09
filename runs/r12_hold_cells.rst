Hold cells of the tree and routing stages (r12)
===============================================

The layout of r08 holds 1,994 hold cells (151.5 um2 of 9,413 um2 of cells). The tree stage
inserted 1,786 of them and the repair on global routes 208. The tree stage counted 289 hold
misses but repaired 1,476 endpoints, because it padded every endpoint to 10 ps::

   CTS hold misses before repair: registers 289 sram_pins 0 gates 0
   CTS tree cells 914, setup repair cells -700, hold cells 1778

We rebuilt the tree checkpoint up to its hold repair, listed every endpoint within 40 ps of a
hold miss at FF and SS with its launch and capture arrivals, and repeated the repair on it
(1,755 cells on 1,473 endpoints, against 1,778 on 1,476 in the flow). Each new cell was given to
the endpoint of the worst path through it. One cell per endpoint is enough almost everywhere, so
the count follows the number of endpoints that the margin reaches and not the depth of the
misses.

Classes
-------

Endpoints and cells of the tree stage's repair, with the worst slack before it:

.. csv-table::
   :header-rows: 1

   "Class", "Endpoints under 10 ps", "Misses", "Cells", "Cells per endpoint", "Worst slack", "Corner"
   "scan shift, flops behind two different clock gates", "1,227", "177", "1,242", "1.01", "-8.7 ps", "FF"
   "scan shift, gated flop to free flop or back", "80", "15", "86", "1.08", "-12.6 ps", "FF"
   "scan shift, flops behind one gate or both free", "22", "0", "22", "1.00", "+4.9 ps", "FF"
   "scan shift, endpoints above 10 ps", "0", "0", "56", "", "", ""
   "scan_in port to the first flop", "8", "7", "16", "2.00", "-37.3 ps", "SS"
   "input ports (115 of them m_axi_rdata)", "136", "87", "118", "0.87", "-9.4 ps", "FF"
   "SRAM write data (fetch buffer)", "0", "0", "215", "", "+10.7 ps", "FF"
   "register to register, clock-gate enables, crossings, output ports", "0", "0", "0", "", "", ""
   "total", "1,473", "286", "1,755", "1.19", "", ""

The routing stage added 197 cells on scan inputs and 11 on AHB input paths.

Scan shift paths carry four fifths of the cells. The chains are cut into bands by y and ordered
as serpentines by location, so 5,095 of the 12,641 links join flops behind different clock gates.
Such a pair shares only the top levels of the tree. At FF the early arrival of the launching flop
and the late arrival of the capturing one differ by 26.8 ps on average, mostly from the 5% derates,
and reconvergence pessimism removal returns only 8 ps of it, because the two clock paths part near
the root. The nominal skew between them is 4.7 ps. With the 8 ps hold uncertainty and 5 to 7 ps
of scan-input hold, the 39 ps of clock to QN leave 0 to 10 ps. Of the 5,693 links within one leaf
net none came within 10 ps of a miss, and of the 1,155 links within one gate 10 did, against a
quarter of the links across gates. The tree itself is balanced, with the branch means at FF within
17 ps, and no functional register-to-register path came within 10 ps.

The input ports have a minimum delay of 0 at the registers' mean arrival, as the port budgets
specify, and their capture registers arrive late by the derates. The scan_in paths miss most at SS
because the first flop of chain 1 sits on a deeper free branch (334.7 ps late against a 284.5 ps
reference). Both classes follow from the port budgets and are left as they are.

The fetch buffer's write data runs from a register through an inverter (59 ps at FF) into the
SRAM's 50 ps input hold, with the SRAM clock hung 4 ps ahead of those registers. Those pins had
10.7 to 16 ps before the repair, and the cells there came from the margin alone.

Changes
-------

* The kit's HB delay cells are freed for both hold repairs. The platform's ``*xp*`` pattern bars
  them, so every hold cell was a BUFx2 or BUFx4. An HB1xp67 has four fifths of the area of a
  BUFx2 and a little more delay.
* The tree stage repairs its misses only (``-hold_margin 0``). The routing stage still pads hold to
  10 ps on global routes, which read 8 to 14 ps worse than the tree stage's estimates. On the same
  tree checkpoint, with buffers only, a margin of 10 ps took 1,755 cells, 2 ps took 953 and 0 took
  875. In the flow the routing stage then adds 761 instead of 219, and the two stages together save
  330 cells.
* The design repair on global routes runs with scan_en and test_mode free of case analysis, and so
  does the flow's final limit report. With the first two changes alone, sign-off's electrical check
  failed at SS on 8 scan-enable pins behind rebuffer693 (an INVx1 with 22 fF, 0.333 ns against
  0.32 ns). The net was the same in r08 and stayed under the limit there. The flow never saw it,
  because the held nets carry no slew in its timing. With the controls free the repair resized 5
  cells and added 6 buffers, and the worst slew at SS fell to 0.222 ns.

.. csv-table::
   :header-rows: 1

   "", "r08", "HB cells", "and tree misses only", "and scan-enable slew"
   "hold cells after the tree stage", "1,786", "1,626", "754", "754"
   "hold cells added on global routes", "208", "219", "761", "761"
   "hold cells in the layout", "1,994", "1,845", "1,515", "1,515"
   "hold cell area", "151.5 um2", "109.5 um2", "89.8 um2", "89.8 um2"
   "cells (without fill and taps)", "56,377", "56,227", "55,899", "55,903"
   "cell area", "9,413.3 um2", "9,363.0 um2", "9,343.8 um2", "9,344.0 um2"
   "power at the workload (TT)", "101.93 mW", "101.77 mW", "101.82 mW", "101.82 mW"
   "setup, func / shift, SS", "+22.0 / +537.9 ps", "+16.0 / +551.4 ps", "+29.4 / +538.7 ps", "+28.9 / +537.0 ps"
   "hold, func / shift, FF", "+3.9 / +3.9 ps", "+5.2 / +5.2 ps", "+4.0 / +4.0 ps", "+4.4 / +4.4 ps"
   "hold, func / shift, SS", "+15.2 / +15.2 ps", "+15.7 / +15.7 ps", "+17.2 / +17.2 ps", "+17.1 / +17.1 ps"
   "worst slew at SS (limit 0.32 ns)", "0.300 ns", "not run", "0.333 ns", "0.222 ns"
   "router violations", "0", "0", "0", "0"

Slack, power and slew are sign-off's ``slack``, ``power`` and ``electrical`` checks on each final
layout. Power barely
moves, because the hold cells draw little of the 33 mW of the standard cells. Setup slack moves with
each run's repairs and legalization, and its worst paths stay in the lane multipliers.

Chain order
-----------

A chain order that follows the clock gates is the remaining lever, and it is the cause that the
layout can remove. Each band of a chain is now ordered by nearest neighbour from its west end,
counting a change of clock gate as 5 um of wire (``flow/scan_stitch.tcl``, section CHAIN
ORDER), on top of the three changes above. The links across gates fell from 5,095 to 1,157 and
the scan wire grew from 22.0 to 23.2 mm. The bands, their lengths and their ports stay as they
were (828 or 829 flops on ``clk``, 232 on ``hclk``).

All four changes landed together at commit 709bee3. ``make signoff`` with the record option on
that commit (run r13, from an empty build folder) rebuilt the layout and gave SIGNOFF PASS. The
tree stage counted 119 misses and inserted 244 hold cells, the routing stage 229, and the layout
holds 470 hold cells, all HB delay cells.

.. csv-table::
   :header-rows: 1

   "", "r08", "r13 (all four changes)"
   "hold cells in the layout", "1,994", "470"
   "hold cell area", "151.5 um2", "28.6 um2"
   "placed cells (sign-off's ``placed_cells``)", "56,377", "54,998"
   "cell area", "9,413.3 um2", "9,305.3 um2"
   "power at the workload (TT)", "101.93 mW", "101.68 mW"
   "setup, func / shift, SS", "+22.0 / +537.9 ps", "+23.3 / +532.9 ps"
   "hold, func / shift, FF", "+3.9 / +3.9 ps", "+6.4 / +6.4 ps"
   "hold, func / shift, SS", "+15.2 / +15.2 ps", "+16.7 / +16.7 ps"
   "wire length", "491,450 um", "492,961 um"
   "clock skew / port skew", "31.9 / 11.0 ps", "34.6 / 16.1 ps"
   "router violations", "0", "0"

The hold cells now fall in the classes that follow from the specification's budgets: input
ports with a minimum delay of 0 at the mean register arrival, the scan_in ports, and the
remaining shift links across clock gates. The clock skew and the port skew grew by 2.7 and
5.1 ps with the changed tree loads. Both stay within their limits (sign-off's clocks check
passed in r13).

The chain order was judged on routed layouts rather than at global route, because it changes
nothing until the hold repairs and their count is the figure it moves.
