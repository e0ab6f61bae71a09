Release run of all five levels with the stall test (r44)
========================================================

After r43 added the stall bench to release 1.4's tests, we ran the whole release again, so that
the five levels are signed off at one commit that holds every test. One ``make release
SIGNOFF_THREADS=14`` on a clean clone of commit ``638fb51`` beside the project folder, with an
empty HOME, alone on an idle machine: 8,922 s, 47 steps passed, 1 open, 0 failed.

.. csv-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   "Level", "Sign-off with --release", "Run", "DEF sha256 (8 digits)", "GDS sha256 (8 digits)"
   "``monviso``", "SIGNOFF PASS, 29 checks", "1,143 s", "``6c3078e9``", "``d0e83bd3``"
   "``monviso_eco1``", "SIGNOFF PASS, 31 checks", "1,492 s", "``4c6095e3``", "``e06f9c04``"
   "``monviso_1g25``", "SIGNOFF PASS, 29 checks", "1,318 s", "``e11d3300``", "``dd2d8a97``"
   "``monviso_1g25_eco1``", "SIGNOFF PASS, 31 checks", "1,324 s", "``482f01d4``", "``e3284f56``"
   "``monviso_1g25_lp``", "SIGNOFF PASS, 29 checks", "1,455 s", "``c54c0f78``", "``f5f42128``"

The DEF and GDS of every level are byte for byte those of r40 (releases 1.0 to 1.3 as r31,
release 1.4 as r38). Every level's own checks passed (hand-off views, scan flush, four-state
check, SLVT share, floorplan and chains, clock report, view check). The added-bench steps: the
grade's ended open on its listed write-buffer wait miss (``monviso_1g25-added``, 109 s), 1.3's
passed (168 s) and 1.4's passed (183 s), its stall run included.

The figures are r40's: 1.4 at 111.80 mW, setup +16.0 ps, hold +4.0 ps; 1.0 at 101.68 mW, 1.1 at
101.75 mW, 1.2 and 1.3 at 122.17 mW. The hand-off package of 1.4 has the same bytes as r40's
in every file of its table (GDS ``f5f42128513335a5``, LEF ``8d455d3452d109f1``, netlist
``f369db7bf47015cc``, SDC ``4f14039b49bbdbd7``, slow and fast Liberty ``53884afd24dad12d`` and
``8e88bdd06353d39e``, SPEF ``bd9ea567c475a1c6`` and ``0244374463d616f6``, scan chains
``094d9644a1041f4b``); ``MANIFEST.txt`` (``957bf56b8a8ca585``) names the new commit.

Mutants at the release
----------------------

At a release the added benches do not count, so 1.4's mutants check judges the level's own bench
(the locked bench with its test patches): control 18 of 20, the bar 70%, with survivors 100
(``write_buffer.sv:165``, the age matrix) and 108 (entry 6's tag). Both are caught by the added
benches in the runs where they count (``make ci-1g25_lp-function``, r43: control 20 of 20);
108 only by the stall bench. The release bars pass either way.

The stall run on the final netlist
----------------------------------

The sign-off's gate-level check runs the level's own bench only. As an own check we built the
sign-off's gate-level command line of this run (``gatesim/final/build.log.cmd``) again with the
stall bench as the top, and ran seed 444's frame with its check from all ones and from three
random starts (the random-start option of the sign-off's run lines, seeds 1 to 3): all four passed, ``4608 stream beats
offered at release 1.3's cycles, 0 off``, BENCH PASS. This was run once, by hand, and is not a
step of the flow.
