Whole sign-off of both levels (r18)
===================================

``make signoff SIGNOFF_OPTIONS=--record`` ran at commit 631e105 on the build folder of the
ECO trials (r17), so nothing of release 1.0 was rebuilt and the ECO layout was the last trial's.
It judged both levels one after the other: ``monviso`` in 1,519 s and ``monviso_eco1`` in
1,778 s. Release 1.0 read SIGNOFF PASS again with every figure as in r13, so the record of
``monviso`` in ``runs/signoff.csv`` did not change. The ECO level's record was written for the
first time.

The ECO level::

   PASS  frozen       10 of 10 items passed, 298 s
   PASS  crossings    5 of 5 items passed, 319 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  bench        16 of 16 items passed, 1144 s
   FAIL  gatesim      23 of 24 items passed, 1406 s
           fail final/test=reset_ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL reset_ahb:
           errors found (1 errors), after: ERROR reset_ahb at 22403.337 ns: in AHB reset:
           HREADYOUT 1 HRESP 0 irq 1
   PASS  ir           2 of 2 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL monviso_eco1 (not signed off): 29 passed; failed: gatesim; not applicable:
   antenna, levels, faults, record

The project's own checks passed on both layouts: the scan flush through the 16 chains (12,692
flops on the ECO layout), the four-state check on the routed netlists, the SLVT share (8.5% and
8.6%), the floorplan, pin and chain check, the clock report and the view check.

Gate simulation failure
-----------------------

The failing check sits in the 1.0 part of the bench: from the second ``hclk`` edge of an AHB
reset, HREADYOUT must be 1, HRESP 0 and ``irq`` 0. The bench drives ``hresetn`` low with a
nonblocking assignment at a rising edge of ``hclk``, and the check counts the edges of the reset
in a block on the same edge. A trace of the sign-off's own simulation of the routed netlist,
built again with tracing, showed ``hresetn`` fall at 22401.337 ns and ``irq`` fall at the next
edge, 22403.337 ns, as the design must. The check had already counted 22401.337 ns as an edge of
the reset, because in that build the simulator ran it after the reset's assignment, and so it
read ``irq`` at 22403.337 ns before the register's update. The RTL, the synthesized netlist
and the 1.0 routed netlist pass this check, so in those builds the block read the reset before
the assignment. The same bench on the routed ECO netlist in the four-state simulator passed
this part. The logic is as synthesized:
the input cones of all 464 control registers of the routed netlist were proved equal to the
synthesized netlist's, and sign-off's equivalence passed.

The check now samples ``hresetn`` at the falling edge of ``hclk`` and counts the rising edges
after it, which gives the same count in either order (test patch). The fix was judged with
``signoff run --only bench,gatesim`` on the same layout.

.. csv-table::
   :header-rows: 1

   "", "Release 1.0 (r13, r18)", "ECO layout (r18)"
   "cells after synthesis", "48,371", "48,827"
   "placed cells", "54,998", "55,280"
   "registers", "12,659", "12,694"
   "cell area", "9,305.3 um2", "9,339.9 um2"
   "setup, func SS / TT / FF", "+23.3 / +248.4 / +308.4 ps", "+23.3 / +247.5 / +307.2 ps"
   "setup, shift SS", "+532.9 ps", "+531.7 ps"
   "hold, func FF / TT / SS", "+6.4 / +14.1 / +16.7 ps", "+6.3 / +14.3 / +17.0 ps"
   "power at the workload", "101.68 mW", "101.75 mW"
   "static IR drop", "13.89 mV (1.98%)", "13.90 mV (1.99%)"
   "clock skew / clock slew", "34.6 ps / 27.4 ps", "35.5 ps / 39.6 ps"
   "wire length", "492,961 um", "503,127 um"
   "cells added / removed / moved / resized", "", "360 / 78 / 0 / 0"
   "nets routed again (frozen check)", "", "939"
   "mutants, all / control", "100% / 90%", "100% / 90%"
   "lines / branches", "100% / 99.1%", "100% / 99.1%"

The worst setup paths of both levels are the lanes' paths of release 1.0, from a lane kernel
register into ``product_low``. Through the new cells (``make eco1-patch-paths``, sign-off's
parasitics) the worst setup slack is +148.5 ps at SS (into ``row_req``) and +401.3 ps at FF, and
the worst hold slack +44.9 ps at SS and +9.4 ps at FF (a shift path into ``tile_column[1]``), so
no path through the new logic comes within 50 ps of the period. The frozen check counts 939
rerouted nets, against the 611 whose pins the stage changed: the detailed router moved the
wires of neighbouring nets to make room.
