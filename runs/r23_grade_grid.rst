Upper grid of the grade (r23)
=============================

r22 measured 2.58% of drop on VSS for the grade, against 2.4% at the workload, with most of it
in the spreading from the bumps on M8 and M9. Those straps were already 2 um wide, which is the
deck's widest for both layers (M8.W.5, M9.W.5), so only their spacing and number can change.
The grade's grid settings (``flow/levels/monviso_1g25.mk``) close the straps up to the deck's
1 um for long edges (M8.S.8, M9.S.8) and put four groups of four straps in each 50 um bump
pitch instead of three. Each net gets 32% of M8 and M9 against 24%, and the feed points under
the pads rose from 192 to 288 a net (``signoff/monviso_1g25_bumps.toml``, written by ``make
1g25-power-sources``). The lower layers are unchanged.

The layout was rebuilt with the grade's make rules at commit ``2768739`` (the same spare cells
as r22) and judged with ``--only power,ir``:

.. csv-table::
   :header-rows: 1

   "Run", "Power", "VDD drop", "VSS drop", "Feed points a net"
   "r22, grid of release 1.0", "122.07 mW", "2.28%", "2.58% (18.1 mV)", "192"
   "r23, closer M8 and M9 straps", "121.99 mW", "1.81% (12.6 mV)", "1.73% (12.1 mV)", "288"

The worst nodes are still the clock leaves in the bottom corners beside the outer banks
(VDD at (205.5, 5.7) um, VSS at (11.6, 10.3) um). The flow routed the layout with no overflow,
no router violation, +9.2 ps of setup and +5.2 ps of hold by its own extraction.

r23 ran only the power and IR checks. DRC, the grid check, routing and timing of the closer
straps are left to the grade's whole sign-off that follows.
