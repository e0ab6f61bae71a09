Release 1.5 (r55)
=================

``make release SIGNOFF_THREADS=14`` ran on a clean clone of ``0e7a7e6`` beside the folder that
holds the locked limits, with an empty HOME and nothing else running. It rebuilt all seven
levels from an empty build folder and signed each off with the release bars, one whole run at a
time, then ran the project's own checks and the added-bench steps::

   SIGNOFF PASS monviso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS monviso_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS monviso_1g25_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_1g25_lp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS monviso_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   67 passed, 1 open, 0 failed, in 8124 s

The open step is the grade's added bench (``1g25-added-benches``), which ends open on its listed
write-buffer wait miss, as in r40 and r44. The added-bench steps of 1.3, 1.4, the grade's start
fix and the wide level passed. Every level's own checks passed (scan flush, four-state check,
SLVT share, floorplan and chains, clock report, view check). The whole run took 2 hours 15
minutes.

Layouts
-------

.. csv-table::
   :header-rows: 1
   :widths: 34 33 33

   "Level", "DEF sha256", "GDS sha256"
   "``monviso`` (1.0)", "``6c3078e9``, as released", "``d0e83bd3``, as released"
   "``monviso_eco1`` (1.1)", "``4c6095e3``, as released", "``e06f9c04``, as released"
   "``monviso_1g25`` (1.2)", "``e11d3300``, as released", "``dd2d8a97``, as released"
   "``monviso_1g25_eco1`` (1.3)", "``482f01d4``, as released", "``e3284f56``, as released"
   "``monviso_1g25_lp`` (1.4)", "``c54c0f78``, as released", "``f5f42128``, as released"
   "``monviso_1g25_lp_eco1`` (1.5)", "``466f9f1a``, as r53", "``a7d40233``, as r53"
   "``monviso_wide`` (1.5)", "``d363eb6b``, as r52", "``f4634e23``, as r52"

The layouts of releases 1.0 to 1.4 are byte for byte those of r40 and r44, with the changed
patch search of the metal-only stage and the floorplan script of the four stores. The two new
levels' layouts and hand-off files equal those of their sign-offs r52 and r53 file for file
(the integration notes give the sums).

Figures
-------

The record check passed on every level (figures within 2% of ``runs/signoff.csv``).

.. csv-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   "Level", "Setup SS", "Hold FF", "Power", "IR", "Mutants all / control"
   "``monviso``", "+23.3 ps", "+6.4 ps", "101.68 mW", "1.98%", "100% / 90%"
   "``monviso_eco1``", "+23.3 ps", "+6.3 ps", "101.75 mW", "1.99%", "100% / 90%"
   "``monviso_1g25``", "+19.1 ps", "+5.2 ps", "122.17 mW", "1.77%", "100% / 85%"
   "``monviso_1g25_eco1``", "+19.1 ps", "+5.2 ps", "122.17 mW", "1.77%", "100% / 85%"
   "``monviso_1g25_lp``", "+16.0 ps", "+4.0 ps", "111.80 mW", "1.76%", "100% / 90%"
   "``monviso_1g25_lp_eco1``", "+16.0 ps", "+4.0 ps", "111.80 mW", "1.76%", "100% / 90%"
   "``monviso_wide``", "+22.5 ps", "+5.9 ps", "126.74 mW", "1.81%", "100% / 90%"

With the release bars the mutants check counts the levels' own benches alone. The rtl check
rests 4 of 46,009 compare points on random cycles on the wide level and 10 of 45,377 on the
grade's start fix.

The hand-off packages of the two new levels are in ``build/wide/handoff/`` (``MANIFEST.txt``
``a9c659f9923c0d43``) and ``build/1g25_lp_eco1/handoff/`` (``6d8969b00d94f033``), whose IR
reports name ``0e7a7e6``.
