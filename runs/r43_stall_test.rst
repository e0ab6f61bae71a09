A port-level test for release 1.0's control survivor 107 (r43)
==============================================================

r42 left release 1.0's control survivor 107 (108 in release 1.4's default draw: the block-row
tag of write-buffer entry 6 inverted, ``write_buffer.sv:90``) without a port-level test: a
hand-made copy of the mutant changed no port in 72 bench runs. This run found a stimulus that
moves a port, and made it a test of release 1.4's bench.

Where the mutant can show
-------------------------

By reading ``write_buffer.sv``: a word takes the lowest free entry, so entry 6 is filled only
while entries 0 to 5 all hold words. In a cycle with no stencil read every valid entry is
eligible, the oldest is written, and reconstruction brings at most one word, so the buffer never
holds more than one word while the stencil reads nothing. Entry 6 is therefore filled only while
the stencil reads banks, and the mutant's block-row completion differs from the design's only by
the cycles entry 6 waits. That moves a port only when the stencil is waiting for that very block
row at that time.

A probe bound into the write buffer and the stencil control of the level's RTL (a scratch file,
not committed) logged the cycles in which the mutant's completion would differ and the cycles in
which the stencil waits for a block row. In the locked bench's 12 runs the stencil waits for a
block row only at the start of a frame (the lead of three tiles), except in the ``write_buffer``
run after its held burst; entry 6 is filled in every run (2 to 3,920 times), but no difference
falls on a cycle in which the stencil waits for that block row. This is why the 72 runs of r42
saw no port change.

Search
------

A scratch copy of the seeded-frames bench added one to three bursts of later tile rows held for
500 to 4,400 cycles, and TREADY always high in half of the draws, so that the stencil catches up
with reconstruction and then follows it. It ran on the level's RTL and on the mutant copy of r42,
and the two outputs were compared, with a hash of the clk cycles of every stream and AR handshake
and of TVALID printed per frame:

* seeds 1 to 1,000, six frames each: seed 444 differs, from its first frame on;
* seeds 1,001 to 3,310, one frame each: none differs.

Seed 444's first frame is 3x3 tiles, kernel centre 128, TREADY 85% of cycles in runs of one,
memory latency 4 to 5 cycles and three held bursts. In tile (0, 1), in bank slot 3, the stencil
waits before output row 22 for block row 6 (rows 24 to 27). Entry 6 was filled four cycles
before with a word of block row 7; the mutant counts it as a word of block row 6, so block row 6
completes later, and the stencil starts row 22 a cycle later. ``scripts/port_compare.py`` on that
run (the level against the mutant copy)::

   FAIL monviso_buffer_stall_tb +seed=444 +frames=1 +period_ns=0.8: traces differ
     first difference at clk cycle 4216 (3373.200 ns): m_axis_tvalid 1 against 0, ...

TREADY is low in that cycle, so every stream handshake keeps its cycle: a check of handshake
cycles, like r42's AR test, passes the mutant (it did, on the first version of the test).

The test
--------

``lp/stall_timing_tests.patch`` (a copy diff of the seeded-frames bench, applied last by the
level) makes the added bench ``monviso_buffer_stall_tb`` with the draw above. With
``+stream_cycles=FILE`` it checks the clk cycle in which each stream beat is first offered
(TVALID 1, with no beat held from the cycle before), counted from the run's first AR request,
against the file. The sink drives TREADY by its own random sequence, cycle by cycle, so these
cycles also fix every handshake. ``signoff/monviso_1g25_lp.toml`` runs seed 444's frame with the
file ``tests/cases/stall_stream_cycles.mem`` (4,608 beats), which ``scripts/valid_cycles.py``
writes from release 1.3's trace of the same run without the check (``tests/stall_run.toml``, run
by the port compare through the level's ``PORT_COMPARE_RUNS``; ``make 1g25_lp-valid-cycles``).
Release 1.4 keeps release 1.3's ports in every cycle, so release 1.3's cycles are its
expectation; the port compare gives 21 of 21 runs identical, the stall run included (8,141 clk
cycles).

``scripts/ar_cycles.py`` became ``scripts/valid_cycles.py`` (``--channel ar`` or ``stream``),
and r42's AR test checks first offers the same way. In the workload run the memory takes every
AR request in the cycle it is offered, so ``tests/cases/workload_ar_cycles.mem`` keeps its 256
cycles; only its header changed.

Seen to fail
------------

* The stall run on the mutant copy::

     ERROR at 3374.800 ns: stream beat 1800 offered at clk cycle 4099, release 1.3 at 4098
     BENCH FAIL: errors found (2 errors)

* The stall run on the level with beat 2997's cycle raised by one in a copy of the file:
  ``stream beat 2997 offered at clk cycle 6039, release 1.3 at 6040``, BENCH FAIL; with a file
  that does not exist: ``lists 0 stream beats``, BENCH FAIL.
* The workload run on r42's copy of mutant 101, with the AR test checking offers:
  ``AR request 42 offered at clk cycle 1750, release 1.3 at 1749``, BENCH FAIL.
* ``scripts/valid_cycles.py`` stops on a trace without ``m_axis_tready``, one without its end
  line, one with a line after the end line and a missing trace; on the real trace it writes the
  committed file byte for byte.

Runs with the test
------------------

.. csv-table::
   :header-rows: 1
   :widths: 44 56

   "Run", "Result"
   "``make 1g25_lp-valid-cycles`` (port compare of 1.4 against 1.3, then both files)", "21 runs identical, 0 failed; 256 AR requests over 15,389 cycles, 4,608 stream beats over 7,941 cycles"
   "``make ci-1g25_lp-function`` (lock, design, bench, coverage, mutants at 8 threads) on the tree committed as ``638fb51``", "SIGNOFF PARTIAL with all five passed: bench 16 of 16, lines 100% and branches 98.7%, default draw 30 of 30 (1 proved equivalent, 1 set aside) and control 20 of 20; mutant 108 caught by ``monviso_buffer_stall_tb`` seed 444, mutant 101 by ``test=workload``; by the level's own bench alone control 90%"
   "``signoff run signoff/monviso_1g25_lp.toml --only mutants --seed 1 -j 14`` at ``638fb51``, alone, 306 s", "PASS: 26 of 30 and control 16 of 20, the same survivors as r41 (3, 5, 9, 21; 90, 91, 93, 95)"

The whole release with this commit is r44.

Not done
--------

* The test is on release 1.4 only, as r42's: releases 1.0 to 1.3 are released with their
  benches, and release 1.0's frozen bench takes no patch.
* The stimulus was found by a random search and holds one occurrence: one frame in about 8,300
  drawn. Other ways for the mutant to reach a port (an early completion that lets the stencil
  read the word before it is written) were not found and are not tested.
* The sign-off's gate-level check runs the level's own bench, not its added benches, so the stall
  run was not run on the netlists.
* Seeds 2 and 3 were not drawn again on the level.
