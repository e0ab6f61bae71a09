Release run of the three levels (r25)
=====================================

``make release`` ran on a fresh clone of commit ``8f3dd23`` beside the project folder that
holds the locked limits, with an empty build folder and HOME, from 00:50 to 02:46 (115 minutes).
It built and judged the three levels in turn with the release bars:

.. csv-table::
   :header-rows: 1

   "Level", "Sign-off with --release", "Package and own checks", "DEF sha256", "GDS sha256"
   "``monviso`` (1.0)", "SIGNOFF PASS, 29 checks", "7 of 7", "6c3078e92b59a9e7", "d0e83bd3c5333f13"
   "``monviso_eco1`` (1.1)", "SIGNOFF PASS, 31 checks", "6 of 7", "4c6095e372f78b77", "e06f9c0451273010"
   "``monviso_1g25`` (1.2)", "SIGNOFF PASS, 29 checks", "7 of 7", "e11d3300ea0f8083", "dd2d8a97c84b96ca"

The layouts of releases 1.0 and 1.1 came out byte for byte as released (r15, r19) and as r21
rebuilt them after the level variable came in. The grade's came out byte for byte as r24's. The
lock, record, frozen and rebuilt checks were judged where a level has them. The grade's
record check compared 19 figures with the rows that r24 wrote.

One step failed::

   check_floorplan.py: error: argument --utilization-target: expected one argument
   SIGNOFF eco1-check-final: failed in 6 s
   26 passed, 1 failed

The floorplan check had been given each level's starting utilization for the grade (59%), but
the ECO level has no floorplan of its own and passed none, so its check did not run. Commit
``5155607`` gives the ECO level its start level's figure (53%). In the same clone, pulled to
that commit, ``make eco1-check-final`` then passed on r25's ECO layout in 19 s without
rebuilding anything (``PASS floorplan check: 0 failures``, chains of 829 and 830 flops). So
every sign-off of r25 passed with the release bars and every own check passed, one of them at the
next commit. A second ``make release`` (r26), on a clone of ``f56595c``, which holds that fix, at 14
sign-off threads, passed every step of the first two levels with the release bars, the ECO
level's floorplan check included, and rebuilt all three layouts byte for byte as r25. Its
sign-off of the grade had not finished when the session ended, so no whole release run at the
fixed commit has ended.

SLVT shares of the final netlists (own check): 8.5% (1.0), 8.6% (1.1) and 7.6% (1.2).

Release 1.1 against the grade
-----------------------------

Printed by ``scripts/compare_levels.py`` from r25's two reports:

.. csv-table::
   :header-rows: 1

   "Figure", "1.1 (r25)", "1.2 (r25)"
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
   "SLVT share of cells", "8.6%", "7.6%"
   "starting utilization, placeable area", "52.4% (1.0 netlist)", "59.1%"

Where the margin came from. The period fell by 109 ps and the setup slack at SS by 4.2 ps.
Synthesis built the unchanged RTL for 800 ps with 2,013 more cells and met with +16.8 ps on its
own (r20, sign-off timing); the three-stage multiplier took the lanes off the worst class and
gave about 7 ps more after routing (r20, the flow's extraction); the setup repair at placement
started the tree from a met design (+25.1 ps with ideal clocks). The clock tree is built as in
release 1.0 and came out with 23.9 ps of skew against 35.5 ps. SLVT was not used as a lever. The power
rose by 20% with the clock, and the closer M8 and M9 straps brought the IR drop down to 1.77%
(r23, r24).

Hand-off package of release 1.2
-------------------------------

``build/1g25/handoff/MANIFEST.txt`` of r25 (sha256, size in bytes, file)::

   dd2d8a97c84b96ca93e7f8b56d3bed2babe23005b2efc2324ee65ab8ad58bf3c   117390572  monviso.gds
   8d455d3452d109f1e9330af9ca63c1347bfc043fef09309551d243849a11e31c       68276  monviso.lef
   0b1095f3977cf882e18e0b9c40f9a913eee0caae4f8d57bf5d3ccebed0d3ea33    22604065  monviso.v
   b4823cfaadd1adfda8bb47842b971cd7c3420220bc0999117128d403a4499b10      164155  monviso.sdc
   9b4644bd5bbeaca88201079b956ab15a0e0adfa0b3b84b34b7880132678ce84c      911918  monviso_slow.lib
   7a96859516d34ecd07d794b2ce98337b955015f5d9d7364e98aa01d02de0f174    85905636  monviso_slow.spef
   69b2bea7020c16cf1d780335957203c87e569a5fbccfc71247a199dbff60a818        5015  monviso_views_slow.sdc
   dddf31c45e4feecc4334fed4a3f2fb831555d60a5360f40681bd15aab0a12b85      927996  monviso_fast.lib
   20cc1c7b638712b7b3e3fd9629a027d7a9d8270cd43e734fbea0f172893898c3    85905681  monviso_fast.spef
   69b2bea7020c16cf1d780335957203c87e569a5fbccfc71247a199dbff60a818        5015  monviso_views_fast.sdc
   e8a6537312e0ec09ca8074843fcc7ff959bf4a317fe4b0b23f8fd3eb31dbc229       11267  pin_order.csv
   38e78f47d016eb6c446c5f0c3b4a2fe79e47b2828238614017ccb02a3aaab9d7     1263104  scan_chains.txt
   ae68afaefeac475481769fbc2af7f9252a7e61b567d6f47d402e3c4ceb6973e7        1048  ir_report.txt
   f9d74498bcff59ca305e68f143e34b700daea6036f03fbe5fa2365b869793bc0        7441  ir_report.rst
   25fe22b08cdac8a655f1bcdfdb10ce9f4d0ed554278548b067449d03774e89ea       19822  VDD_ir_map.png
   f88efd09e1a0988713912812cbae731760f59cd1f8ead48d117fd4a99026f390         314  VDD_ir_map.txt
   01f2d622ee1ccb76a795ffe898d6169090190900c1c9562d47354c23a0ffde5a       19700  VSS_ir_map.png
   6fb36680206e0f8b354d6c41ded0b052de75bc04ecb306a3dc24779616651ce6         360  VSS_ir_map.txt
