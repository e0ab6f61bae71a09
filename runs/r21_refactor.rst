Sign-off levels as a make variable (r21)
========================================

The flow had one set of make rules for release 1.0 and a second copy of the synthesis, ECO
layout, GDS, hand-off, IR report, own checks and CI steps for the ECO level in
``flow/eco1.mk``. The 1.25 GHz grade would have needed a third copy, so the rules now take the
level as a variable:

- ``LEVEL`` names the sign-off level (``monviso`` by default, ``monviso_eco1``,
  ``monviso_1g25``). Its configuration ``signoff/LEVEL.toml`` gives the period and port budgets,
  and ``flow/levels/LEVEL.mk`` gives the layout kind (full flow, or ECO on a start level's routed
  database), the patches of its source copy and its placement settings. The result folders stay
  where they were (``build/`` and ``build/eco1/``), and the grade builds in ``build/1g25/``.
- The full flow (``flow/flow.mk``, ``flow/route.mk``), the ECO on a start database
  (``flow/patch.mk``), the GDS and hand-off (``flow/handoff.mk``), the own checks, CI and
  sign-off steps are written once. ``eco1-TARGET`` and ``ci-eco1-TARGET`` run a target at the
  ECO level, so the target names of release 1.1 still work, and ``1g25-`` does the same for
  the grade.
- The grade adds only its settings file. The spare-cell stage and the setup repair at placement
  of r20 (``SPARES``, ``PLACE_REPAIR_SETUP``) are level settings there, on for the grade and off
  for release 1.0, and ``GRID_SETTINGS`` takes grid settings of a level to ``flow/pdn.tcl``
  (none yet).
- ``flow/eco.tcl`` and ``flow/eco1.tcl`` source ``flow/eco_route.tcl`` for the session set-up,
  the start state, the clearing of touched nets and the route, fill and write. Each stage keeps
  its command sequence. The hold ECO now compares ports and orientations too, as the row-mark
  ECO did.
- ``scripts/xcheck.py`` runs a copy of the four-state bench with its clk generator and
  ``PERIOD_NS`` at ``CLK_PERIOD_PS``. The 0.909 that it held named the clock port only, and the
  locked bench has its clock written in. At 909 ps the copy equals ``tb/xcheck_tb.sv`` byte for
  byte. ``scripts/eco_design.py`` gives a copy at another period than ``design.json`` that
  clock and ``+period_ns=`` on every bench run.

Layouts
-------

We emptied the build folder and ran ``make final`` (synthesis and the 1.0 layout to GDS) and
``make eco1-gds`` (patched copy, its synthesis, the patch and the ECO stage to GDS) on 8 threads.
This was done twice, before and after the rules were put on top of the spare-cell stage of r20,
in 222 s and 163 s, then in 317 s and 149 s on a busier machine, with the same results::

   FLOORPLAN starting utilization 52.4% of the placeable area (target 53.0%)
   CTS tree cells 954, setup repair cells -599, hold cells 244
   ROUTE repair on global routes added 234 cells
   ROUTE detailed route violations 0
   PATCH 35 new registers, 10 changed registers, 290 gates added, 47 gates reused, 78 gates removed, 325 new nets, at most 660 nets with changed pins
   ECO1 cells after repair: 360 new, 0 start cells moved or resized
   ECO1 nets routed again: 611
   ECO1 detailed route violations 0

.. csv-table::
   :header-rows: 1

   "File (sha256, first 16 digits)", "Before (r19)", "After (r21)"
   "``build/pnr/6_final.def``", "6c3078e92b59a9e7", "6c3078e92b59a9e7"
   "``build/pnr/6_final.gds``", "d0e83bd3c5333f13", "d0e83bd3c5333f13"
   "``build/eco1/pnr/8_eco1.def``", "4c6095e372f78b77", "4c6095e372f78b77"
   "``build/eco1/pnr/8_eco1.gds``", "e06f9c0451273010", "e06f9c0451273010"

The ECO level's generated frozen table equals ``signoff/monviso_eco1_frozen.toml``, and its
``design.json`` equals the one that the old rules wrote. A second ``make final eco1-gds`` ran no
stage. In a build folder of the old rules, the first make will run the patched copy, the patch,
the ECO stage and both GDS streams once more, because their stamps or stamp names changed.

The hold ECO (``make eco``) was run with the old and the new ``flow/eco.tcl`` on the same
routed database, and wrote the same ``7_eco.def`` at each hold margin:

.. csv-table::
   :header-rows: 1

   "Hold margin", "Cells changed", "Nets routed again", "7_eco.def before", "7_eco.def after"
   "5 ps (default)", "0", "0", "6c3078e92b59a9e7", "6c3078e92b59a9e7"
   "10 ps", "31", "62", "fb36c73dbf90390d", "fb36c73dbf90390d"
   "25 ps", "6,209", "12,326", "98385262bdd94f38", "98385262bdd94f38"

Checks
------

The checks of the released levels ran on the first build. ``make ci-function`` and ``make
ci-eco1-function`` (the function checks on ``design.json`` and on the patched copy) gave SIGNOFF
PARTIAL with design, bench, coverage and mutants passed on both levels, in 273 s and 325 s. The
lock check was not applicable, because the clone has no locked files beside it. The four-state
check on the RTL passed with the bench at 909 ps and at 800 ps.

The project's own checks of the final layout ran on both levels, after the hand-off views
(``make handoff scan-flush xcheck vt-share-final check-final clock-final check-views`` and the
same with ``eco1-``), and all 14 passed. The four-state check ran its bench copy at 909 ps,
equal to the locked bench. The hand-off views (both Liberty models, LEF and netlist) equal those
built from the same layouts for r19 byte for byte::

   scan flush: PASS, 16 chains, 12657 flops
   scan flush: PASS, 16 chains, 12692 flops
   PASS floorplan check: 0 failures
   PASS view check: 0 failures, tolerance 3 ps

``make -n 1g25-final``, ``make -n ci`` and ``make -n signoff`` resolved every rule of the
grade: the copy patched with ``eco/`` and ``grade/rtl.patch``, the full flow in
``build/1g25/pnr`` with ``2_spares.odb`` between global placement and the scan stitch and
``PLACE_REPAIR_SETUP=1``, and the grade's function and early checks in CI. The grade's
``design.json`` gives clk 0.8 ns and ``+period_ns=0.8`` on every bench run, and its synthesis
counted 55,398 cells, as in r20.

With the grade's patch in place, ``make ci-1g25-early`` (synthesis of the copy and the early
check of its netlist, 100 s) gave SIGNOFF PARTIAL with constrained, exceptions and sdc passed,
and ``make ci-1g25-function`` (343 s, with the grade's added write-buffer bench) gave SIGNOFF
PARTIAL with design, bench, coverage and mutants passed. The bench ran at 800 ps, as its
steady-state window shows (4,437.6 to 10,991 ns, against 5,043.1 to 12,490 ns at 909 ps, for
the same 512 cycles a tile)::

   figures: bench_tile_cycles=512 bench_cycles=17977 bench_steady_start_ns=4437.6 bench_steady_end_ns=10991

The two control mutants that survive are those of release 1.0 (prefetch beat and write-buffer
entry 6).

Not run
-------

- No sign-off run, no hand-off package (it needs a run's IR maps) and no IR report.
- CI as a whole, the early checks of the released levels and the equivalence checks.
- The grade's layout and own checks.
