Whole sign-off without the release bars (r57)
=============================================

``make signoff`` on a clean checkout failed on the grade, at its coverage check::

   run seed=1,period_ns=0.8 of monviso_buffer_tb does not pass: %Error: write_buffer.sv:265:
   Assertion failed in monviso_buffer_tb.dut.u_stencil_engine.window.write_buffer.unnamedblk14:
   write-buffer entry 3 waited 11 cycles

This is the grade's listed miss of the added write-buffer bench (seeds 1, 3 and 4 at 11 cycles
against the assertion's bound of 10, no data error). Its pending row stands under the name
``monviso_1g25-added``, and only CI's steps and the release's added-bench step took that name.
The level's whole run without the release bars binds the added bench as well, but ran under the
level's own name, where no row stands.

Fix
---

The configuration now names every run ``monviso_1g25-added`` by default, and the run with the
release bars, which leaves the added bench out, takes ``-D added=`` from the level's settings to
keep the level's own name (``f83e905``). The coverage check alone on the grade::

   default name before   ERROR coverage  ... SIGNOFF FAIL monviso_1g25
   default name after    OPEN  coverage  ... SIGNOFF PARTIAL monviso_1g25-added; open: coverage

CI on a clean clone of ``f83e905`` with an empty HOME took 13 minutes 28 seconds: 19 passed, 1
open (the grade's released lane, on the same row), 0 failed.

``make signoff SIGNOFF_THREADS=14`` on a clean clone of ``f83e905`` with an empty HOME then
rebuilt all seven levels and ran every whole sign-off (13,176 s). Six levels gave SIGNOFF PASS
and every level's own checks passed. The grade failed on a second check::

   OPEN  coverage     1 of 2 items passed, 157 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for monviso_1g25-added: run once with --record, and commit it
   SIGNOFF FAIL monviso_1g25-added (not signed off): 27 passed; failed: record; open: coverage
   62 passed, 0 open, 1 failed, in 13176 s

The record check keys its figures by the run's name. A whole run of the grade with ``--record``
on the same build wrote the 17 figures under the new name (``467a19c``). They equal the rows of
``monviso_1g25``: setup +19.1 ps at SS, hold +5.2 ps at FF, 122.17 mW, 55,387 cells::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN monviso_1g25-added (not signed off): 27 passed; open: coverage

The seven layouts of this run are byte for byte those of release 1.5 (DEF ``6c3078e9``,
``4c6095e3``, ``e11d3300``, ``482f01d4``, ``c54c0f78``, ``466f9f1a``, ``d363eb6b``). The grade's
mutants without the release bars read 100% of all and 85% of control by the design's own bench.

The grade's sign-off step alone (``make 1g25-signoff-run SIGNOFF_THREADS=14``) was run again at
``467a19c`` on the same build, in 25 minutes::

   OPEN  coverage     1 of 2 items passed, 307 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN monviso_1g25-added (not signed off): 28 passed; open: coverage

So ``make signoff`` now counts the grade's step as open on its listed miss. A second whole
``make signoff`` of all seven levels at ``467a19c`` was not run.
