First release run, outside the project's folder (r14)
======================================================

``make release`` ran on a fresh clone of commit ecfe0fe in a folder away from the project, with an empty build
folder and an empty HOME. Synthesis and the layout through the GDS and the hand-off views took
352 s, the sign-off run with ``--release`` 1,856 s, the whole target 38 min 55 s. The
synthesized netlist, the routed DEF (sha256 6c3078e92b59a9e7) and the GDS (d0e83bd3c5333f13)
came out byte for byte equal to those of r13, and the record check compared the run with
``runs/signoff.csv`` of r13.

The verdict was SIGNOFF PASS, but the lock check had nothing to compare, because the clone lay
outside the folder that holds the project's locked limits. This run is therefore not the
release; the release run repeats it from a clone beside the project::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the report names the missing folder of locked limits], so nothing was compared
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  crossings    5 of 5 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 508 s
   PASS  electrical   13 of 13 items passed, 508 s
   PASS  slack        42 of 42 items passed, 511 s
   PASS  corners      11 of 11 items passed, 511 s
   PASS  coverage     3 of 3 items passed, 568 s
   PASS  macros       15 of 15 items passed, 649 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  bench        16 of 16 items passed, 983 s
   PASS  power        4 of 4 items passed, 1275 s
   PASS  exceptions   3 of 3 items passed, 1346 s
   PASS  constrained  19 of 19 items passed, 1347 s
   PASS  clocks       16 of 16 items passed, 1347 s
   PASS  sdc          21 of 21 items passed, 1349 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  rtl          7 of 7 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 1844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS monviso: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout::

   SIGNOFF signoff-layout: passed in 352 s
   SIGNOFF signoff-run: passed in 1856 s
   SIGNOFF handoff-views: passed in 22 s
   SIGNOFF scan-flush: passed in 14 s
   SIGNOFF xcheck: passed in 12 s
   SIGNOFF vt-share-final: passed in 7 s
   SIGNOFF check-final: passed in 24 s
   SIGNOFF clock-final: passed in 13 s
   SIGNOFF check-views: passed in 35 s
   9 passed, 0 failed
