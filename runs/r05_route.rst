Clock tree and routing (r05)
============================

The SRAM models need 50 ps of input hold. With the stock tree, the macro pins land in the
tree's own balance and the pin channels fill with hold buffers. On the first netlist the stock
tree needed 1,209 hold buffers at the tree stage and left 225 SRAM hold misses before repair.
We take the 11 SRAM clock pins off the clock net before the tree is built, build the register
tree on M5/M6 wire values with LVT buffers, and hang each SRAM on the trunk net whose fast-corner
arrival is about 30 ps ahead of the registers' mean. On that netlist this cut the hold buffers
to 742 and left no SRAM hold miss.

On the current netlist (RTL cccb517)::

   CTS hold misses before repair: registers 351 sram_pins 0 gates 0
   CTS tree cells 938, setup repair cells -594, hold cells 2218
   ROUTE global route overflow markers 0
   ROUTE detailed route violations 0

.. csv-table::
   :header-rows: 1

   "clock", "corner", "group", "mean latency", "spread"
   "clk", "SS", "registers", "322.6 ps", "34.6 ps"
   "clk", "SS", "gated registers", "320.8 ps", "35.4 ps"
   "clk", "SS", "SRAM pins", "267.5 ps", "51.3 ps"
   "clk", "FF", "registers", "182.2 ps", "20.6 ps"
   "clk", "FF", "SRAM pins", "148.0 ps", "25.3 ps"
   "hclk", "SS", "registers", "133.5 ps", "3.2 ps"

The flow's own extraction read setup +8.2 ps and hold +6.2 ps after detailed routing, with no
router violation. Most of the 2,218 hold cells sit on paths from input ports whose minimum
delay is 0 at the mean clock arrival, and on the scan paths between clock-gate branches. The
whole sign-off run on this layout is r06.
