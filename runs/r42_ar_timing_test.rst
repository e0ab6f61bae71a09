A port-level test for release 1.0's control survivor 100 (r42)
==============================================================

Review finding b asked for a port-level stimulus that reaches release 1.0's control survivors
100 and 107 (101 and 109 in the default draws of 1.2 and 1.3, 101 and 108 on 1.4), or the
internal scoreboards bound into the sign-off bench. The sign-off bench may not reach inside the
design, so r32 answered both with the scoreboards of ``make bench-probes`` and the argument that
they change only when a row starts. This run asked whether either mutant changes a port.

Ports of the mutants
--------------------

Each mutant was made by hand in a scratch copy of the level's source (commit ``b9d5159``) and
compared with the level by ``scripts/port_compare.py``, which runs every bench run on both and
compares every port at every clk and hclk edge (20 runs: the locked bench's 12 and the added
benches' 8).

.. csv-table::
   :header-rows: 1
   :widths: 34 16 50

   "Mutant (level's default draw)", "Runs that differ", "First difference"
   "101: in-row prefetch at ``beat < 6`` (``stencil_ctrl.sv:299``)", "16 of 20", "workload: clk cycle 1867, an AR request in another cycle; from the 43rd on, each AR handshake comes 1 to 14 cycles later than in the level"
   "108: entry 6's block-row tag inverted (``write_buffer.sv:90``)", "0 of 20", "none: every port equal in every cycle of every run"

A wider search for mutant 108 on the same copies, at ``24e965a``: the locked bench's 12 runs,
the seeded-frames bench with seeds 5 to 44 and the grade's write-buffer bench with seeds 5 to 24
(a scratch list of added benches for the port compare): 72 runs, every port equal in every cycle.

So mutant 101 moves the fetch's AR requests, which no check of the bench counted, and mutant 108
changes no port in any run of the benches.

The test
--------

Release 1.4 must keep release 1.3's ports in every clock cycle (r35 shows it for all 20 runs),
so release 1.3's AR handshake cycles are a stated expectation for the level.
``lp/ar_timing_tests.patch``, applied last to the level's bench copy, counts the clk cycle of
each AR handshake (ARVALID and ARREADY both 1 at a rising edge) from the first one in the
workload run and compares it with ``tests/cases/workload_ar_cycles.mem``, which holds the count
(256) and the cycles. ``scripts/ar_cycles.py`` writes that file from the port trace of release
1.3's workload run (``make 1g25_lp-ar-cycles``, which runs the port compare first; 256
handshakes over 15,389 cycles). Counting from the first handshake keeps the check free of the
phase between the AHB writes and ``clk``.

The first version of the patch (``1ae288e``) counted handshakes from time 0. The sign-off's
gate-level runs start the netlist from random values and all ones, and there ARVALID and ARREADY
read 1 before reset, so the workload run failed at 0.4 ns on the synthesis netlist (seeds 1 and
2, all ones) and the final netlist (all ones): ``AR handshake 0 at clk cycle 0, release 1.3 at
805033633``, before the file was read. The check now counts only once the workload run has read
the file, before it starts the frame.

Seen to fail
------------

* The bench with mutant 101, workload run::

     ERROR workload at 1495.600 ns: AR handshake 42 at clk cycle 1750, release 1.3 at 1749
     BENCH FAIL workload: errors found (1 errors)

* ``scripts/ar_cycles.py`` stops on a trace without ``m_axi_arready`` ("has no AR handshake"),
  on one without its end line ("the run did not end") and on a line after the end line.

Runs with the test
------------------

With the patch as committed (the check armed by the workload run):

.. csv-table::
   :header-rows: 1
   :widths: 44 56

   "Run", "Result"
   "``make ci-1g25_lp-function`` (lock, design, bench, coverage, mutants at 7 threads)", "SIGNOFF PARTIAL with all five passed: bench 16 of 16, lines 100% and branches 98.7%, default draw 30 of 30 and control 19 of 20 (95%), against 18 of 20 in r38; mutant 101 caught by ``test=workload``"
   "``signoff run signoff/monviso_1g25_lp.toml --only gatesim -j 7``", "PASS, 24 of 24 (synthesis and final netlists, three random starts and all ones)"
   "the bench with mutant 101 (port compare, reference side)", "``ERROR workload at 1495.600 ns: AR handshake 42 at clk cycle 1750, release 1.3 at 1749``; the level on the same bench: ``workload: 256 AR handshakes at release 1.3's cycles, 0 off``"

Then a whole sign-off of the level with the release bars at ``24e965a``, on the layout of r40
(DEF ``c54c0f783654b875``, GDS ``f5f42128513335a5``), alone at 14 threads, 1,477 s::

   signoff run signoff/monviso_1g25_lp.toml --release -j 14
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS monviso_1g25_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with power 111.80 mW, setup +16.0 ps and hold +4.0 ps, IR 1.76%, lines 100% and branches 98.7%
as in r40, and control mutants at 90% by the design's own bench (85% in r40).

The first version's default draw (``--only mutants -j 14``, alone) gave the same counts.

The one control survivor left is 108, entry 6's tag, which changes no port in any run.

Not done
--------

* Mutant 108 (release 1.0's 107) has no port-level test: none of 72 runs shows it at a port, and
  it is not proved equivalent either. By reading ``write_buffer.sv``, an inverted tag on entry 6
  can make a block row complete late (entry 6 holds a word of the next row) or early (it holds
  the last undrained word of the oldest open row), each by up to that entry's wait. r32's probes
  saw only the late case. An equivalence argument would need the stencil's slack after every
  completion, and is not written. It stays answered by the scoreboards (r32), which the sign-off bench may not bind.
* The test is on release 1.4 only. Releases 1.0 to 1.3 are released with their benches, and
  release 1.0's frozen bench takes no patch.
* The release run r40 at ``99fe6d4`` signed release 1.4 off without this test; the figures of
  this record come from the runs above, at ``1ae288e`` for the first version and at ``24e965a``
  with the armed check, including one whole sign-off of the level with the release bars. The
  other four levels were not signed off again at ``24e965a``. Since r40 their RTL and layout
  inputs are unchanged; release 1.3's added benches moved to the patched copy (``1cb669e``),
  and its added-bench step passed on them.
