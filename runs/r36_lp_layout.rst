Power measures at placement and the first layout of release 1.4 (r36)
=====================================================================

The power patch (``lp/rtl.patch``, as committed at ``c65e626``) was taken through the level's
flow with ``make 1g25_lp-place``, ``make 1g25_lp-cts`` and ``make 1g25_lp-signoff-layout``.
Synthesis gave 55,575 cells (release 1.3's patched copy 55,525), 94 clock gates (83) and 12,423
of 14,578 registers behind a gate (85.2%, against 81.2%).

Judging the measures at placement
---------------------------------

The sign-off's power check needs routed wires: on the placed DEF it stopped with "extraction
found no routed net", after its activity step had run the workload on the placed netlist.
``flow/power_estimate.tcl`` takes that activity and gives the typical corner's power with
placement parasitics, instance by instance, and ``scripts/power_breakdown.py --estimate`` sums
it by unit and kind. On the grade's routed database, with the sign-off's own activity, it read
76.19 mW without the macro figures, where the sign-off read 75.57 mW. The grade's placed
design was judged the same way, from a scratch configuration that pointed the check at its
placed DEF.

.. csv-table:: Estimate at placement in mW, grade against the level, by the units that the measures touch
   :header-rows: 1
   :widths: 30 14 14 14 28

   "Unit", "Grade", "Level", "Change", "Measure"
   "line stores and seam", 22.65, 16.31, -6.34, "line-store clock gates (SRAM 6.84 to 0.59)"
   "fetch buffer", 9.25, 6.92, -2.33, "fetch-buffer clock gate (SRAM 3.42 to 1.08)"
   "fetch", 1.00, 0.40, -0.60, "burst state and write-word gates"
   "stencil lanes", 28.09, 27.02, -1.07, "kernel-copy gates (registers 13.63 to 12.96)"
   "control", 1.94, 1.83, -0.11, "shadow configuration gate"
   "total", 118.34, 107.89, -10.45, ""

Every measure saved power, so none was dropped. The totals lack the clock tree, which placement
does not have yet.

Power recovery stage
--------------------

``make 1g25_lp-power POWER_RECOVERY_PERCENT=100`` ran on the tree's checkpoint (setup +15.3 ps
at SS) with a setup margin of 30 ps and again with 10 ps. Both times the repair took its own
changes back::

   [INFO RSZ-9930] The repair is taken back (WNS 15.340, TNS 0.0, area +0.0%): it saved no area, or it cost slack.
   POWER cell area 23348.9 um2 before, 23348.9 um2 after, 10 s

No cell changed, because the placement repair had already sized every cell for area and
threshold voltage where slack allowed (8,827 threshold swaps and 809 downsizes at placement).
The level therefore leaves the stage out, and routes from the tree's checkpoint.

Global routing
--------------

The first route stopped at global routing with 16 congested places, 11 of them on M2, each one
track over its adjusted capacity, at x 118 to 137 um and y 78 to 87 um, where the line stores'
read rows meet the lanes' pre-adders::

   M2              358944         94843           26.42%             1 /  0 / 11
   Total          3745416        900611           24.05%             3 /  1 / 16
   ROUTE global route overflow markers 16

The placer had reported a minimum feasible density of 0.6928, so the grade's target of 0.62 was
raised to it, and a target of 0.60 gave the same placement. At 0.70 global routing ended with no
congested place, and at 0.72 with two. The level keeps 0.70.

.. csv-table:: The layout at a density of 0.70 (the flow's own figures, SS setup and FF hold)
   :header-rows: 1
   :widths: 40 20 20

   "Step", "Setup", "Hold"
   "tree (placement parasitics)", "+13.3 ps", "+4.9 ps"
   "global routes, after repair (234 cells)", "+8.5 ps", "+10.0 ps"
   "routed, extracted", "+9.6 ps", "+6.3 ps"

Detailed routing ended with no router violation and no antenna violation, in 16 s. The clock
report of the routed design gives an insertion of 328 ps at SS (mean of 14,399 registers) and
a spread of 41.8 ps over the gated registers.

Not run here
------------

The sign-off's checks of this layout are in the level's sign-off run. The scratch configuration
for the grade's placed design is not committed.
