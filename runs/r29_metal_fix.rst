Metal-only fix of release 1.3 (r29)
===================================

The first metal-only stage ran on the routed database of release 1.2 (``make 1g25_eco1-layout``
at commit 281f226, and twice more after changes to the stage's last session and its layer
setting, with the same DEF and GDS each time). The sign-off's layout checks then ran with ``--only`` on everything but the
function checks (``--out build/signoff/s6_metal_layout``, 6 threads, 40 minutes).

Finding the fix
---------------

The cone comparison of release 1.1 found two changed registers, IRQ_STATUS.ROW and bit 2 of
HRDATA. Its patch of release 1.1's kind would have added 112 gates and removed 11, because
synthesis built the read multiplexer afresh. ``scripts/eco_spares.py`` found two single-point
fixes among the gate inputs of the old cones, both on the AO21 that ORs the row event into the
held bit, and took A1::

   SPARES changed registers: u_control.registers.irq_status[2]$_SDFF_PP0_ u_control.registers.s_ahb_hrdata[2]$_SDFFE_PP0P_
   SPARES signals read by the fix: reg_u_control.registers.irq_enable[2]$_SDFFE_PP0P__QN
   SPARES 2 single-point fixes found
   SPARES fix at u_control.registers._0739_/A1: NOR2 spare_38_gate1 (NOR2x1_ASAP7_75t_R), 1 spare cells, 10.3 um from the centre of its nets
   SPARES proof: 2 registers behind the fix equal the new netlist

The NOR2 reads the QN nets of the request synchronizer and of IRQ_ENABLE[2]. The proof was seen
to fail once on a bad input: with the NOR2 wired to the uninverted request net instead, the cone
comparison reported both registers as different. The script also stops with a message when the
new netlist equals the old one ("no register changes its function") and when the change adds
registers (release 1.1's netlist against 1.0's).

Routing with the other wires held
---------------------------------

The patch touched five nets. In the scratch session read from the patched DEF, 67,947 nets with
1,272,253 shapes were held as special wiring, and the five routed on M2 to M4::

   [INFO GRT-0014] Routed nets: 5
   [INFO GRT-0018] Total wirelength: 45 um
   METAL detailed route violations 0

The whole stage, the two sessions and the splice included, took 1.5 minutes.
``scripts/def_splice.py`` passed the patched DEF as equal to release 1.2's outside the five
nets (68,256 nets unchanged). It was seen to fail on a patched DEF with one point of one
untouched net moved ("untouched net u_control.registers._0554_ differs") and on release 1.0's
DEF as the start. The first try of the layout's floorplan check failed because it could not
parse the route script's layer setting, which then came from make; the layers are now written
in the script, and the check passed.

Sign-off of the layout
----------------------

23 checks passed; ``antenna`` has nothing to judge in this kit. The goals check failed only on
the bench's cycles a tile, which a run without the bench does not measure, so the verdict was
FAIL and the function checks were left for the whole run. Among the passes:

* ``frozen``: 17 of 17, with 0 changes to ports, pins, pin order, outline, placement, base
  layers, clock tree and each of V4 to M9
* goals: 0 cells added, removed, moved or resized, 5 nets rerouted (at most 5)
* ``equiv`` and ``rtl``: the final netlist equals the synthesized one and the patched RTL; 5 of
  45,353 compare points rest on 20,000 random cycles, as for the grade
* ``drc`` (0 markers on 71 of 352 windows) and ``lvs``

Mask list (``make 1g25_eco1-mask-list``, 46 s)::

   M1 (19/0): 5 shapes added, 4 removed, same geometry
   V1 (21/0): 5 shapes added, 4 removed, 5 polygons new and 4 gone after merge
   M2 (20/0): 23 shapes added, 16 removed, 7 polygons new and 5 gone after merge
   V2 (25/0): 9 shapes added, 6 removed, 9 polygons new and 6 gone after merge
   M3 (30/0): 34 shapes added, 19 removed, 9 polygons new and 5 gone after merge
   V3 (35/0): 10 shapes added, 4 removed, 10 polygons new and 4 gone after merge
   M4 (40/0): 15 shapes added, 6 removed, 5 polygons new and 2 gone after merge
   MASKS CHANGED: V1 M2 V2 M3 V3 M4

Timing through the fix (``make 1g25_eco1-patch-paths`` with this run's parasitics)::

   PATCH worst setup slack through the patch cells, slow corner: 1663.3 ps to u_control.registers.s_ahb_hrdata[2]$_SDFFE_PP0P_/D
   PATCH worst setup slack through the patch cells, fast corner: 1828.6 ps to u_control.registers.s_ahb_hrdata[2]$_SDFFE_PP0P_/D
   PATCH worst hold slack through the patch cells, slow corner: 178.5 ps to u_control.registers.irq_status[2]$_SDFF_PP0_/D
   PATCH worst hold slack through the patch cells, fast corner: 80.6 ps to u_control.registers.irq_status[2]$_SDFF_PP0_/D
   PATCH worst setup slack through the rerouted nets, slow corner: 1617.0 ps to u_control.registers.irq$_SDFF_PP0_/D
   PATCH worst hold slack through the rerouted nets, fast corner: 30.1 ps to u_control.registers.config_base[9]$_SDFFE_PP0P_/SI

.. csv-table::
   :header-rows: 1

   "Figure", "1.2 (r24)", "1.3 (r29)"
   "setup slack, func, SS / FF", "+19.1 / +253.1 ps", "+19.1 / +253.1 ps"
   "hold slack, func, SS / FF", "+26.8 / +5.2 ps", "+26.8 / +5.2 ps"
   "slack through the NOR2, setup SS / hold FF", "", "+1663.3 / +80.6 ps"
   "power at the workload", "122.17 mW", "122.17 mW"
   "static IR drop", "1.77%", "1.77%"
   "cells added, removed, moved, resized", "", "0, 0, 0, 0"
   "nets rerouted", "", "5"
   "masks changed", "", "V1 M2 V2 M3 V3 M4"
   "routed DEF sha256", "e11d3300ea0f8083", "482f01d4149e14f8"
   "GDS sha256", "dd2d8a97c84b96ca", "e3284f5638cb9d18"

The project's own checks passed on this layout: scan flush (16 chains, 14,637 flops), the
four-state check (8 control outputs in 5 phases), SLVT 7.6%, the floorplan check at 59%, the
clock report and the view check (0 failures, 3 ps tolerance). The clock report reads the
``clk`` registers' mean arrival at SS as 309.2 ps, against 304.8 ps for release 1.2 in r24,
although the clock wiring is unchanged and the sign-off's own extraction gives 300.7 ps for both.
The report reads the stage's SPEF, extracted from a database read back from the DEF. The same
last session run on release 1.2's DEF gave the flow's worst setup and hold slack as 12.43 and
5.42 ps, as on release 1.3, where the router's own session of release 1.2 had given 13.07 and
6.27 ps. So the difference comes from extracting a database read from the DEF, not from the
layout. The hand-off models are written from that database, so they differ from release 1.2's in their
values by the same cause (for example the largest transition index, 319.335 against 319.168 ps).

Not run here: the function checks (bench, coverage, mutants, gate simulation), which the whole
sign-off of the level runs.
