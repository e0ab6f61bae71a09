Release run of 1.4 (r39), not complete
======================================

``make release SIGNOFF_THREADS=14`` started at 22:28 on a clean clone of ``9675f66`` beside the
project, with an empty HOME and build folder. Each level's whole sign-off took about 21 to 23
minutes, against about 14 in r31, so the five levels would have needed about two hours and did
not fit the time left in the session. The run was stopped after release 1.0, and the steps of
the two levels that decide the release, 1.4 and the grade with its listed miss, were then run on
the same clone and commit with the same step runner, options and threads::

   python3 scripts/run_steps.py --head SIGNOFF --logs build/signoff_logs_s8 --no-open \
       --lane "1g25_lp-signoff-layout ... 1g25_lp-check-views 1g25-signoff-layout ... 1g25-check-views" \
       -- make --no-print-directory LEVEL=monviso SIGNOFF_OPTIONS=--release SIGNOFF_THREADS=14

So this is not the one ``make release`` of five levels at one commit that the release needs.
Releases 1.1 and 1.3 were not run here.

Results
-------

.. csv-table::
   :header-rows: 1
   :widths: 22 30 48

   "Level", "Sign-off with --release", "Own checks and layout"
   "``monviso`` (1.0)", "SIGNOFF PASS, 29 checks, 1,239 s", "all eight steps passed; DEF ``6c3078e92b59a9e7`` and GDS ``d0e83bd3c5333f13``, byte for byte as released"
   "``monviso_1g25_lp`` (1.4)", "SIGNOFF PASS, 29 checks, 1,389 s", "all eight steps passed; DEF ``c54c0f783654b875`` and GDS ``f5f42128513335a5``, as r38"
   "``monviso_1g25`` (1.2)", "SIGNOFF FAIL, 28 passed, coverage failed on its pending row, 1,379 s", "DEF ``e11d3300ea0f8083`` and GDS ``dd2d8a97c84b96ca``, byte for byte as released; own checks not run after the failed step"

The level's own checks on its final layout::

   SCAN FLUSH PASS chains=16 flops=14641
   xcheck: PASS, 8 control outputs known in every cycle of 5 phases (idle, frame, engine_reset, ahb_reset, both_reset), and held as specified in reset
   vt_share: PASS, SLVT is 11.1% of cells, at most 32%
   PASS floorplan check: 0 failures
   clk    slow   gated_registers   12423    310.4    326.3    352.2      41.8

and the view check passed on the level's models (26 s).

Release 1.3 against 1.4
-----------------------

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "1.3 (r31, r34)", "1.4 (r38, r39)"
   "power at the workload", "122.17 mW", "111.80 mW"
   "internal / switching / leakage", "56.62 / 17.47 / 1.48 mW", "46.65 / 17.04 / 1.50 mW"
   "SRAM Liberty power (estimate)", "31.52 mW", "22.88 mW"
   "standard cells", "44.05 mW", "42.32 mW"
   "clock network", "7.40 mW", "6.82 mW"
   "setup func SS / FF", "+19.1 / +253.1 ps", "+16.0 / +239.0 ps"
   "setup shift SS / FF", "+480.6 ps / not recorded", "+481.8 / +652.5 ps"
   "hold FF / SS (both modes)", "+5.2 / +26.8 ps", "+4.0 / +19.2 ps"
   "static IR drop", "1.77%", "1.76%"
   "cells (synthesis) / placed", "55,525 / as 1.2", "55,575 / 63,775"
   "cell area", "10,557 um2", "10,562 um2"
   "SLVT share", "7.6%", "11.1%"
   "clock gates", "83", "94"
   "registers behind a gate", "81.2%", "85.2%"

The power by unit is in r38.

Hand-off package of 1.4
-----------------------

``build/1g25_lp/handoff/`` of this run holds the same files as release 1.2's package (no mask
list, since every mask is new). Its main files:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "116,852,666", "``f5f42128513335a5``"
   "``monviso.lef``", "68,276", "``8d455d3452d109f1``"
   "``monviso.v``", "22,522,653", "``f369db7bf47015cc``"
   "``monviso.sdc``", "197,635", "``4f14039b49bbdbd7``"
   "``monviso_slow.lib``", "923,454", "``53884afd24dad12d``"
   "``monviso_fast.lib``", "936,910", "``8e88bdd06353d39e``"
   "``scan_chains.txt``", "1,262,921", "``094d9644a1041f4b``"

Not run
-------

* The sign-off and own checks of releases 1.1 and 1.3 with the release bars at this commit, and
  their byte-for-byte layouts.
* The grade's own checks after its failed sign-off step.

The grade failed one item at the release bars::

   FAIL  coverage     3 of 4 items passed, 341 s
           fail pending/run: nothing fails under the pending row monviso_1g25:coverage:run: remove the row
   SIGNOFF FAIL monviso_1g25 (not signed off): 28 passed; failed: coverage

At a release the added benches do not bind, so the write-buffer wait miss does not fail there
and its pending row has nothing under it, which the sign-off fails. In CI the same row is what
makes the grade's function checks open. One configuration can't serve both as it stands; this
is the next item to mend.
* One ``make release`` over all five levels.
