Floorplan, grid and placed IR estimate (r04)
============================================

The outline comes from the scan netlist. Its cells cover 8,677 um2 once the 12,657 flops are
scan flops, against the 7,000 um2 of the first estimate, and the halos and pin channels of the
macros take about 3,130 um2. At 53% of the placeable area this gives a die of 217.30 x 155.25
um (1.40:1), with a core of 32,145 um2 of which 15,891 um2 is macros, halos and channels::

   FLOORPLAN die 217.296 x 155.250 um (aspect 1.400), core 212.976 x 150.930 um
   FLOORPLAN core 32144.5 um2, macros 12760.0 um2, keep-outs with macros 15890.8 um2, placeable 16253.7 um2
   FLOORPLAN starting utilization 53.4% of the placeable area (target 53.0%)

The first grid ran M8 and M9 strap groups under the bump rows and columns only. On the
stand-in netlist this read 2.5 to 2.7% of static drop, over the 2.4% limit at the workload's
power. Adding strap groups at the thirds between bump lines (about 48% of M8 and M9) brought
the placed design to the figures below. Before the clock tree the power of each clock gate's
output landed on the gate itself and read 2.4 to 2.6% there, so that power is spread over the
registers behind each gate.

.. csv-table::
   :header-rows: 1

   "net", "worst drop", "share of 0.7 V", "at 1.25 times the power"
   "VDD", "8.47 mV", "1.21%", "1.51%"
   "VSS", "10.06 mV", "1.44%", "1.80%"

These are estimates: the TT corner at 0.7 V, an activity of 0.2 on every net (no workload
activity was read), the macros at their full-rate figures (41 mW of 78 mW), and a 4 x 3 bump
array centred on the die, because the chip's bump grid is not known. Placement met 909 ps at
SS with ideal clocks by 21.3 ps, with no global-route overflow (17.5% of tracks used).
