Release run of the four levels (r31)
====================================

``make release`` ran on a fresh clone of commit ``793ecbe`` beside the project folder that
holds the locked limits, with an empty build folder and HOME and 14 sign-off threads
(``make release SIGNOFF_THREADS=14``), from 14:11 to 15:14 (63 minutes). It passed 36 of 36
steps and built and judged the four levels in turn with the release bars:

.. csv-table::
   :header-rows: 1

   "Level", "Sign-off with --release", "DEF sha256", "GDS sha256"
   "``monviso`` (1.0)", "SIGNOFF PASS, 29 checks", "6c3078e92b59a9e7", "d0e83bd3c5333f13"
   "``monviso_eco1`` (1.1)", "SIGNOFF PASS, 31 checks", "4c6095e372f78b77", "e06f9c0451273010"
   "``monviso_1g25`` (1.2)", "SIGNOFF PASS, 29 checks", "e11d3300ea0f8083", "dd2d8a97c84b96ca"
   "``monviso_1g25_eco1`` (1.3)", "SIGNOFF PASS, 31 checks", "482f01d4149e14f8", "e3284f5638cb9d18"

The layouts of releases 1.0, 1.1 and 1.2 came out byte for byte as released, and release
1.3's as r29 made it. Every level's package and own checks passed (scan flush, four-state
check, SLVT share, floorplan and chains, clock report, view check). Release 1.3's sign-off
judged frozen 17 of 17 (every item 0 changes), goals 7 of 7 (cells added, removed, moved and
resized 0, nets rerouted 5 of at most 5), the record of r30 (19 of 19), bench 16 of 16, lines
100% and branches 99.1%, mutants 100% (30 of 30) and control 85%, gate simulation 24 of 24.
Its rtl check rests 5 of 45,353 compare points on 20,000 random cycles.

Release 1.2 against release 1.3
-------------------------------

Printed by ``scripts/compare_levels.py`` from r31's two reports, with the fix's figures from
r31's sign-off and mask list and, for the new path, from r29 (the same DEF):

.. csv-table::
   :header-rows: 1

   "Figure", "1.2 (r31)", "1.3 (r31)"
   "setup slack, func, SS / FF", "+19.1 / +253.1 ps", "+19.1 / +253.1 ps"
   "setup slack, shift, SS", "+480.6 ps", "+480.6 ps"
   "hold slack, func, SS / FF", "+26.8 / +5.2 ps", "+26.8 / +5.2 ps"
   "new path through the NOR2, setup SS / FF (r29)", "", "+1663.3 / +1828.6 ps"
   "new path through the NOR2, hold SS / FF (r29)", "", "+178.5 / +80.6 ps"
   "power at the workload", "122.17 mW", "122.17 mW"
   "static IR drop", "1.77%", "1.77%"
   "placed cells, cell area", "63,249, 10,557.1 um2", "63,249, 10,557.1 um2"
   "clk insertion at SS, skew", "300.7 ps, 23.9 ps", "300.7 ps, 23.9 ps"
   "nets rerouted", "", "5"
   "changed layers (mask list)", "", "V1, M2, V2, M3, V3, M4 (M1 same geometry)"

The package ``build/1g25_eco1/handoff/`` holds ``mask_list.rst`` with the layer table, and its
``MANIFEST.txt`` lists 19 files (GDS ``e3284f5638cb9d18``, mask list ``c37c0682a96ff3cb``).

Not run
-------

* The new path's slack was not reported again in r31; r29 reported it on the same DEF.
* After r31, the grade's configuration went back to its released added-bench seeds 2 and 6
  (commit after ``462991d``), because with seeds 1 to 4 its function check fails in CI on the
  listed write-buffer wait miss of releases 1.0 to 1.2. r31's grade sign-off ran with seeds 1 to
  4, where the release bars bind the design's own bench alone.
