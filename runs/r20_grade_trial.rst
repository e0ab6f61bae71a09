Trial of release 1.1 at 800 ps (r20)
=====================================

The 1.25 GHz grade starts from the RTL of release 1.1 (``rtl/`` with ``eco/rtl.patch``). We
synthesized and placed that RTL unchanged at 800 ps, with the grade's port budgets (AXI 320 ps,
stream outputs 360 ps, TREADY 320 ps), scan flops, clock gates, 5% OCV and 27 ps of setup
uncertainty, with the layout scripts of release 1.0 at commit ``e88baa4`` and the grade's
configuration. The worst endpoints were then grouped by the registers at their two ends
(``flow/endpoints.tcl`` and ``scripts/endpoint_classes.py``), as r03 did by hand.

Placed design
-------------

Synthesis built 50,840 cells (48,827 at 909 ps) and estimated the clock missed by 19 ps. At
placement, with ideal clocks and estimated wires at SS, the worst slack was -32.8 ps (TNS
-67.2 ps, 7 endpoints below zero), within 5% of the period. The endpoints with less than
40 ps fell into these classes::

   endpoints  worst ps  start -> end
          22     -32.8  stencil.lane.preadd.sum_N -> stencil.lane.multiply.product_high
          30     -13.8  stencil.lane.preadd.sum_N -> stencil.lane.multiply.product_low
          55      -6.1  stencil.lane.lane_kernel -> stencil.lane.multiply.product_low
          48      -1.3  stencil.lane.lane_kernel -> stencil.lane.multiply.product_high
           8       9.8  recon.dequant.coefficient_row2 -> recon.transform.transpose
          46      12.1  stencil_ctrl.token_stage -> stencil.lane.preadd.sum_N
           8      14.6  recon.dequant.coefficient_row0 -> recon.transform.transpose
          11      17.1  recon.dequant.coefficient_row3 -> recon.transform.transpose
           5      19.1  stencil.lane.adder_tree.quad_sum -> stencil.lane.adder_tree.half_sum
           6      20.0  stencil.lane.adder_tree.half_sum -> stencil.lane.adder_tree.rounded

The first stage of the lane multiplier heads the list, as it did at 909 ps. Each partial
product is a 14 x 6 bit product of a pre-add sum and six coefficient bits, ending in a carry
chain of MAJ cells (13 cell levels, about 510 ps), behind about 100 ps of fan-out buffers on the
sum bits. After the clock tree and its timing repair the multiplier classes were still the
worst, with +14.3 ps.

The same layout routed with +10.7 ps of setup and +6.1 ps of hold by the flow's own
extraction, and sign-off's timing group (``--only timing``) read +16.8 ps of setup and +5.5 ps of
hold on it. Its sdc check failed, because the configuration held the shift-mode ports to
360 ps where the grade's constraints give the AXI ports 320 ps; the configuration was mended.

Changes tried
-------------

.. csv-table::
   :header-rows: 1
   :widths: 34 12 14 14 14 12

   "Run", "cells after synthesis", "placed WNS", "after tree", "routed", "hold"
   "1.1 RTL unchanged", "50,840", "-32.8 ps", "+14.3 ps", "+10.7 ps", "+6.1 ps"
   "multiplier in three stages (g2)", "55,398", "-57.6 ps", "+16.1 ps", "+17.7 ps", "+6.9 ps"
   "g2 with a synthesis late derate of 1.10 (g3)", "54,901", "-75.8 ps", "", "", ""
   "g2 with 574 spare cells (g4)", "55,398", "-57.8 ps", "+12.4 ps", "+14.0 ps", "+5.2 ps"
   "g4 with setup repair at placement (g5)", "55,398", "+20.9 ps", "+13.2 ps", "+10.0 ps", "+7.9 ps"

The routed and hold figures are the flow's own extraction. The three-stage multiplier takes
four coefficient bits a digit, so each carry chain spans a 14 x 4 product, adds the two low
digits in the second stage and the high digit in the third. It moved the worst class off the
multiplier after the tree and gained 7 ps after routing, for 1,880 more registers. Before any
timing repair its placed slack was worse, because the sum bits now fan out to three digit
products and placement only repairs slew and load: the first cells behind a sum bit were
x1 inverters of about 100 ps each. A setup repair on the placed design removes that (g5:
+20.9 ps placed), and the later stages came out alike within the spread of a few ps between
runs. Building for a later derate in synthesis made the placed slack worse and was dropped.

The first placement of spare cells, full islands of 14 cells on a 14 x 8 grid with the lane
array included, left three global-routing overflow markers next to island points in the array
(at (104, 84), (113, 86) and (87, 111) um), so g4 kept the islands out of the array. A later
layout put small islands on every other point of the array instead (r24).

The grade therefore takes the three-stage multiplier (``grade/rtl.patch``) and a setup repair at
placement. The other classes of the list (reconstruction's transpose, the stencil's token
register into the pre-add, the adder tree) stayed above +9 ps at placement and were left as
they are.

Not run
-------

Trials g2 to g5 were not judged by sign-off; g5's layout went into the first whole sign-off of
the grade. The trials synthesized with the stock settings and built the layout with the
scripts of release 1.0; the grade's own settings came later.
