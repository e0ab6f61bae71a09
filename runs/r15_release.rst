Release 1.0 (r15)
=================

``make release`` ran on a fresh clone of commit cc46180 beside the project, so that the sign-off
command read its locked limits, with an empty build folder and an empty HOME. The checkout had
no local change. The target rebuilt synthesis, the layout through the GDS and the hand-off views
(343 s), ran the whole sign-off with the release bars (2,015 s), collected the hand-off package and ran
the project's own checks; 41 min 20 s in all.

The synthesized netlist, the routed DEF (sha256 6c3078e92b59a9e7) and the GDS (d0e83bd3c5333f13)
are byte for byte those of r13 and r14, and every figure of the report equals r13's except the
RTL simulation time (2.888 s against 2.856 s). The record check compared the run with
``runs/signoff.csv`` of r13, and the lock check compared the project's copy of the locked
limits::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  crossings    5 of 5 items passed, 297 s
   PASS  grid         7 of 7 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  electrical   13 of 13 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 424 s
   PASS  slack        42 of 42 items passed, 429 s
   PASS  corners      11 of 11 items passed, 429 s
   PASS  equiv        6 of 6 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 986 s
   PASS  macros       15 of 15 items passed, 992 s
   PASS  bench        16 of 16 items passed, 1185 s
   PASS  routing      6 of 6 items passed, 1302 s
   PASS  exceptions   3 of 3 items passed, 1367 s
   PASS  clocks       16 of 16 items passed, 1369 s
   PASS  constrained  19 of 19 items passed, 1369 s
   PASS  sdc          21 of 21 items passed, 1370 s
   PASS  gatesim      24 of 24 items passed, 1502 s
   PASS  power        4 of 4 items passed, 1654 s
   PASS  rtl          7 of 7 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  ir           2 of 2 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 2003 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS monviso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open: ``report.json`` gives the verdict PASS with ``release``
true and no check left out.

The project's own checks on the same layout::

   SIGNOFF signoff-layout: passed in 343 s
   SIGNOFF signoff-run: passed in 2015 s
   SIGNOFF handoff-views: passed in 22 s
   SIGNOFF scan-flush: passed in 14 s
   SIGNOFF xcheck: passed in 12 s
   SIGNOFF vt-share-final: passed in 6 s
   SIGNOFF check-final: passed in 25 s
   SIGNOFF clock-final: passed in 14 s
   SIGNOFF check-views: passed in 30 s
   9 passed, 0 failed

Hand-off package
----------------

``build/handoff/MANIFEST.txt`` of the run, as ``make handoff-views`` wrote it (sha256, size in
bytes, file). The IR report in it names the run as "make signoff at commit cc46180"::

   d0e83bd3c5333f13970570baff889c3cc8dfb248356220487618d00fd12de9e1   110466804  monviso.gds
   ce0ee241be654efbcab2a6f40092d38ed21bc6074dd2c8f39f3b5f4a8d6b0135       67456  monviso.lef
   fdf69498ea4c8a30f4336efe0a77cbfd4141c28d8482fddc30000bbe7c4d60d4    19459152  monviso.v
   622cf576889e8b60c3f5721754ff610f8a9ad6a1179fbdfc80e3732a18b6649d      181111  monviso.sdc
   fd66069d20f3234fd4ea531df07a4b3d561acd162c691901ca9f9ffe72cfbb7d      915914  monviso_slow.lib
   9b8e5a28c124c2be1468f674cba2e4f1c8dc061243cffbb8caf3adf45d5213c9    79357133  monviso_slow.spef
   785d3b3d0246ab00fb4b9b61dd7b8232c5c1bf57cb0bd21ff6d8f0855690a0fe        4685  monviso_views_slow.sdc
   d8f4acf110c363e13d7d6aa4d6cc567155382905532e3b37aecd5d12381bfbe9      929107  monviso_fast.lib
   c17b8ff10f6e4b4bb47b45bf60d55740070095dab90fd9ce9129d2d576e4cc1a    79357181  monviso_fast.spef
   785d3b3d0246ab00fb4b9b61dd7b8232c5c1bf57cb0bd21ff6d8f0855690a0fe        4685  monviso_views_fast.sdc
   e8a6537312e0ec09ca8074843fcc7ff959bf4a317fe4b0b23f8fd3eb31dbc229       11267  pin_order.csv
   eb8b8e6bca83dee7b52c173b9436cee778b2b83dc340786be722e787bb5fedf0     1050726  scan_chains.txt
   ffd28d1d280bf97c4d88ffdf0e64819935f9eecf54fde73e0554c004a92a3d95        1048  ir_report.txt
   970123f8116468287b41e0ed514707794dda6d15abd64e621301c5485b87532f        7455  ir_report.rst
   d59cd3b7d289f846b6df75d09285ba649240f919e73f55c1fd552d56da8d79ac       19651  VDD_ir_map.png
   bf61fd0b1441fd0b1826f50f078a489851fddbcfbef06a01711473f3ef970d22         362  VDD_ir_map.txt
   1e29aa5a9373c8246a829fd7d8a695fd55f63a7bbe45e57b7114689c1b95df6e       19233  VSS_ir_map.png
   774c45a07937eda9c57559b1aae911a820a1ffdb0a16a9fe9cc60b668bd73e81         310  VSS_ir_map.txt
