Release run of 1.4 (r40)
========================

``make release SIGNOFF_THREADS=14`` on a clean clone of ``99fe6d4`` beside the project, with an
empty HOME and an empty build folder, from 00:31 to 02:35 (7,410 s) on an otherwise idle
machine. It ran the steps of all five levels in one lane: the layout and hand-off views, the
whole sign-off with ``--release``, the project's own checks of the final layout, and, new in this
commit, a step for the added benches of each level that has them (the coverage check without the
release bars, since the release bars leave the added benches out).

Result::

   47 passed, 1 open, 0 failed, in 7410 s

The open step is the grade's added bench, on its listed miss.

Sign-off with the release bars
------------------------------

.. csv-table::
   :header-rows: 1
   :widths: 24 26 25 25

   "Level", "Sign-off with --release", "DEF sha256 (16 digits)", "GDS sha256 (16 digits)"
   "``monviso`` (1.0)", "SIGNOFF PASS, 29 checks, 1,067 s", "``6c3078e92b59a9e7``", "``d0e83bd3c5333f13``"
   "``monviso_eco1`` (1.1)", "SIGNOFF PASS, 31 checks, 1,236 s", "``4c6095e372f78b77``", "``e06f9c0451273010``"
   "``monviso_1g25`` (1.2)", "SIGNOFF PASS, 29 checks, 1,050 s", "``e11d3300ea0f8083``", "``dd2d8a97c84b96ca``"
   "``monviso_1g25_eco1`` (1.3)", "SIGNOFF PASS, 31 checks, 1,102 s", "``482f01d4149e14f8``", "``e3284f5638cb9d18``"
   "``monviso_1g25_lp`` (1.4)", "SIGNOFF PASS, 29 checks, 1,094 s", "``c54c0f783654b875``", "``f5f42128513335a5``"

The verdict lines of the log::

   SIGNOFF PASS monviso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS monviso_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS monviso_1g25_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS monviso_1g25_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts of releases 1.0 to 1.3 are byte for byte those of r31, and 1.4's those of r38 and
r39. Every level passed its own checks of the final layout (scan flush, four-state check, SLVT
share, floorplan and chains, clock report, view check): eight steps a level, 40 in all.

Added benches
-------------

.. csv-table::
   :header-rows: 1
   :widths: 28 22 50

   "Step", "Result", "What the coverage check said"
   "``1g25-added-benches``", "open, 91 s", "run ``seed=1,period_ns=0.8`` of ``monviso_buffer_tb`` fails: write-buffer entry 3 waited 11 cycles; open on the row of ``monviso_1g25-added``"
   "``1g25_eco1-added-benches``", "passed, 130 s", "3 of 3 items"
   "``1g25_lp-added-benches``", "passed, 145 s", "3 of 3 items"

The grade's step ended::

   OPEN  coverage     1 of 2 items passed, 88 s
           error run: run seed=1,period_ns=0.8 of monviso_buffer_tb does not pass: %Error: write_buffer.sv:265:
           Assertion failed in monviso_buffer_tb.dut.u_stencil_engine.window.write_buffer.unnamedblk14:
           write-buffer entry 3 waited 11 cycles; ... [open: The added write-buffer bench fails ...]
   SIGNOFF PARTIAL monviso_1g25-added (not signed off): 0 passed; open: coverage; not run: ...

So the grade's write-buffer wait miss, the bound of 10 cycles of releases 1.0 to 1.2 against a
wait of 11 (r28), is judged at the release and stands open there, while the grade's own
sign-off with the release bars passes. In r39 the same row stood under the name
``monviso_1g25``, had nothing under it in the release bars' run and failed it.

Release 1.3 against 1.4
-----------------------

Both columns are this run's, from the sign-off with the release bars and the clock report of the
final layout.

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "1.3 (``monviso_1g25_eco1``)", "1.4 (``monviso_1g25_lp``)"
   "power at the workload", "122.17 mW", "111.80 mW"
   "internal / switching / leakage", "56.62 / 17.47 / 1.48 mW", "46.65 / 17.04 / 1.50 mW"
   "sequential / combinational / macros", "22.27 / 14.38 / 78.12 mW", "20.76 / 14.74 / 69.48 mW"
   "clock network", "7.40 mW", "6.82 mW"
   "setup func SS / TT / FF", "+19.1 / +188.1 / +253.1 ps", "+16.0 / +169.7 / +239.0 ps"
   "setup shift SS / FF", "+480.6 / +652.6 ps", "+481.8 / +652.5 ps"
   "hold (both modes) FF / TT / SS", "+5.2 / +16.7 / +26.8 ps", "+4.0 / +13.8 / +19.2 ps"
   "clk arrival at SS, clock skew, worst port skew", "301 ps, 24 ps, 12.0 ps", "328 ps, 34 ps, 16.4 ps"
   "static IR drop VDD / VSS", "1.77% (12.4 mV) / 1.72%", "1.76% (12.3 mV) / 1.61%"
   "cells (synthesis) / placed", "55,525 / 63,249", "55,575 / 63,775"
   "cell area", "10,557 um2", "10,562 um2"
   "clock gates (clock report)", "83", "94"
   "registers behind a gate (clock report)", "11,840 of 14,574 (81.2%)", "12,423 of 14,578 (85.2%)"
   "lines / branches", "100% / 99.1%", "100% / 98.7%"
   "mutants / control (default draw)", "100% / 85%", "100% / 85%"

The control share of the default draw reads 85% in this run for 1.4, against 90% in r38: at a
release only the design's own bench binds, and r38's figure counted the added benches too.

Power by kind and unit (``scripts/power_breakdown.py --run`` on each level's sign-off folder of
this run, with the routed DEF), in mW:

.. csv-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   "Unit", "1.3", "1.4", "Change", "Work in 512 cycles"
   "window banks", 51.89, 51.97, +0.08, "362 (SRAM enabled, mean of eight banks)"
   "stencil lanes", 29.54, 28.83, -0.71, "512"
   "line stores and seam", 22.86, 16.58, -6.28, "40 (SRAM enabled, mean of two stores)"
   "fetch buffer", 9.28, 6.93, -2.35, "160 (SRAM enabled)"
   "control", 2.50, 2.21, -0.29, "every cycle"
   "transform", 1.64, 1.62, -0.02, "512"
   "unpack and dequantizer", 1.28, 1.35, +0.07, "128"
   "stream out", 1.27, 1.23, -0.04, "512"
   "fetch", 1.32, 0.52, -0.80, "88 (RVALID beats)"
   "clock trunk", 0.44, 0.39, -0.05, ""
   "spare cells", 0.16, 0.17, +0.01, ""
   "total", 122.17, 111.80, -10.37, ""

.. csv-table::
   :header-rows: 1
   :widths: 40 20 20 20

   "Kind", "1.3", "1.4", "Change"
   "clock tree", 7.23, 6.64, -0.59
   "clock gates", 0.16, 0.18, +0.02
   "register internal", 19.66, 18.21, -1.45
   "register switching", 2.60, 2.53, -0.07
   "combinational internal", 5.24, 5.45, +0.21
   "combinational switching", 9.09, 9.22, +0.13
   "leakage", 1.48, 1.50, +0.02
   "SRAM access (their Liberty power)", 30.10, 21.47, -8.63
   "SRAM fixed figures of the specification", 46.60, 46.60, 0.00
   "total", 122.17, 111.80, -10.37

The SRAM rows rest on the SRAM views' Liberty power and the specification's fixed figures, and
are estimates. The standard cells drew 44.05 mW on 1.3 and 42.32 mW on 1.4.

Hand-off package of 1.4
-----------------------

``build/1g25_lp/handoff/`` of this run, with ``MANIFEST.txt``, the same files as release 1.2's
package (no mask list, since every mask is new). The main files are the same bytes as r39's:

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
   "``monviso_slow.spef``", "86,097,751", "``bd9ea567c475a1c6``"
   "``monviso_fast.spef``", "86,097,743", "``0244374463d616f6``"
   "``scan_chains.txt``", "1,262,921", "``094d9644a1041f4b``"
   "``MANIFEST.txt``", "1,684", "``7e561e0ece070d20``"

Not run here
------------

* A whole sign-off of the grade without the release bars. It runs the added bench under the
  name ``monviso_1g25``, where no row stands, so its coverage check fails there on the listed
  miss; the verdict on that miss comes from the runs named ``monviso_1g25-added``.
* The mutant draws with other seeds; r32, r37 and r41 hold those.
