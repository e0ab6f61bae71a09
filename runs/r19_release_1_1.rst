Release 1.1 (r19)
=================

``make release`` ran on a fresh clone of commit bce8511 beside the project, so that the lock
check read the locked files, with an empty build folder and an empty HOME. The target rebuilt
synthesis and the 1.0 layout through the GDS and the hand-off views (287 s), judged release 1.0
with the release bars (1,851 s), then applied the patches, synthesized the patched copy, ran the
ECO stage with its GDS and views (217 s) and judged the ECO level with the release bars
(2,023 s). It gathered both hand-off packages and ran the project's own checks on both layouts,
about 77 minutes in all::

   SIGNOFF PASS monviso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_eco1: 31 passed; not applicable: antenna, levels, faults
   18 passed, 0 failed

The lock and record checks compared both levels; the ECO level's rebuilt check compared its
generated frozen table with the committed one. The 1.0 routed DEF (sha256 6c3078e92b59a9e7)
and GDS (d0e83bd3c5333f13) are byte for byte those of r13 and r15, and the ECO layout's DEF
(4c6095e372f78b77) and GDS (e06f9c0451273010) those of r18. Every sign-off figure equals
r18's, the RTL simulation time aside.

The ECO level::

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  crossings    5 of 5 items passed, 255 s
   PASS  frozen       10 of 10 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        42 of 42 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 487 s
   PASS  bench        16 of 16 items passed, 885 s
   PASS  clocks       16 of 16 items passed, 1230 s
   PASS  coverage     3 of 3 items passed, 1354 s
   PASS  routing      6 of 6 items passed, 1416 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  rtl          7 of 7 items passed, 1610 s
   PASS  power        4 of 4 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 1864 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS monviso_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0 against release 1.1
-------------------------------

.. csv-table::
   :header-rows: 1

   "", "1.0 (r15, r19)", "1.1 (r19)"
   "cells after synthesis", "48,371", "48,827"
   "placed cells, fill and taps aside", "54,998", "55,280"
   "registers", "12,659", "12,694"
   "cell area", "9,305.3 um2", "9,339.9 um2"
   "setup, func, SS / TT / FF", "+23.3 / +248.4 / +308.4 ps", "+23.3 / +247.5 / +307.2 ps"
   "setup, shift, SS", "+532.9 ps", "+531.7 ps"
   "hold, func and shift, FF / TT / SS", "+6.4 / +14.1 / +16.7 ps", "+6.3 / +14.3 / +17.0 ps"
   "power at the workload", "101.68 mW", "101.75 mW"
   "static IR drop (VSS)", "13.89 mV, 1.98%", "13.90 mV, 1.99%"
   "clock skew / port skew", "34.6 / 16.1 ps", "35.5 / 16.0 ps"
   "wire length", "492,961 um", "503,127 um"
   "cells added / removed / moved / resized", "", "360 / 78 / 0 / 0"
   "nets routed again (frozen check)", "", "939"
   "mutants, all / control", "100% / 90%", "100% / 90%"
   "lines / branches", "100% / 99.1%", "100% / 99.1%"

The worst setup path of both releases runs from a lane kernel register into ``product_low``,
and the ECO touched no lane cell. Through the 360 new cells, timed with the sign-off parasitics
of the same layout (``make eco1-patch-paths`` on r18), the worst setup slack is +148.5 ps at SS
(into ``row_req``) and +401.3 ps at FF, and the worst hold slack +44.9 ps at SS and +9.4 ps at
FF (a shift path into ``tile_column[1]``). No path through the new logic comes within 50 ps of
the period.

``runs/r19_eco1_changes.txt`` (``make eco1-changes`` on this layout) lists the 360 added cells
(the 325 cells of the patch, 34 buffers of its repair and 1 hold cell; by
name), the 78 removed gates and the 611 nets that the stage routed again. No start cell was
resized.

Hand-off package of release 1.1
-------------------------------

``build/eco1/handoff/MANIFEST.txt`` of this run (sha256, first 16 digits)::

   e06f9c0451273010   111333358  monviso.gds
   ce0ee241be654efb       67456  monviso.lef
   afa51d44265cd9fd    19522181  monviso.v
   cca10fd5103b063e      177511  monviso.sdc
   a085b34c5f01db55      915344  monviso_slow.lib
   735a03f744f315b9    80638682  monviso_slow.spef
   785d3b3d0246ab00        4685  monviso_views_slow.sdc
   66ca1795acb36160      929771  monviso_fast.lib
   e687e59353e3c380    80638730  monviso_fast.spef
   785d3b3d0246ab00        4685  monviso_views_fast.sdc
   e8a6537312e0ec09       11267  pin_order.csv
   118a980fc6e60b72     1052877  scan_chains.txt
   eb28c56648d16961        1048  ir_report.txt
   19e3f91f4a9a390a        7460  ir_report.rst
   82e5e6b528245552       19609  VDD_ir_map.png
   bf61fd0b1441fd0b         362  VDD_ir_map.txt
   9b13cb5cccf51868       19204  VSS_ir_map.png
   29ff9b5ec04cb519         310  VSS_ir_map.txt

The view check passed on it (tolerance 3 ps), rst_n included. Not run in this release: a
chip-level integration that reads the views, and any check of the SRAMs beyond their
typical-only models and LEF.
