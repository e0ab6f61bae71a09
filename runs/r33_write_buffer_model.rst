Write-buffer model, wait search and seeded frames (r33)
=======================================================

The count of r28 gave the write buffer's longest wait as 12 cycles under stream stalls and 10
with TREADY at 1, but its model and search were scratch scripts and were lost. We wrote the model
again as ``scripts/write_buffer_model.py`` and the search as ``scripts/write_buffer_search.py``.
We checked the model word by word against the RTL, and added a bench whose seed chooses its
frames. Everything ran on the copy that ``make 1g25_eco1-source`` writes, so the assertion bound
is 12. Simulator runs used the simulator's RTL command of the make include at one thread.

Model
-----

The model steps the engine one clock at a time from the cycle after ``frame_start``. It takes
two inputs per cycle: TREADY and the fetch unit's count of written block rows. Every register
that decides when a word enters the buffer, which words the ports take or when the stencil reads
a bank is modelled as the RTL has it.

.. csv-table::
   :header-rows: 1
   :widths: 30 70

   "Part", "Modelled"
   "reconstruction", "the block schedule (phase, blocks in flight, ``advance``), the reader's row and slot conditions and the row-word order, with each word's bank"
   "write buffer", "entries oldest first, the two port picks, ``rw_ready``, block-row tags, pending and drained rows, both wait counters (saturating at 15)"
   "tile scheduler", "drained block rows per slot, tile releases, released tiles"
   "stencil control", "position, block-row and lead gates, side loads, prefetch, line-store conflicts, the stage-1 bank reads and the token pipeline"
   "output path", "lanes (``LANE_LATENCY``), output FIFO credits, skid buffer and TVALID"

``make LEVEL-write-buffer-model`` binds a probe into each added bench of the level. The probe
prints TREADY and the written-row count per cycle, and every word that a port takes with the
buffer's own counters. The script then replays each frame in the model and compares the sorted
lists of (cycle, bank, wait, free-bank wait). A frame passes only if both lists are equal and
hold all of its 512 words per tile.

Model against the RTL
---------------------

.. csv-table::
   :header-rows: 1
   :widths: 40 15 45

   "Runs", "Frames", "Result"
   "both added benches of ``monviso_1g25_eco1``, seeds 1 to 4 each (make target)", "72", "PASS, 290,304 words equal; longest wait 11 in both"
   "grade's added bench, ``+seed=297 +frames=10``", "10", "PASS; longest wait 12 in both, frame 9"
   "design bench, ``workload``, ``backpressure`` and ``write_buffer``", "5", "PASS; longest wait 10 in both"

The longest free-bank wait was 3 in every RTL run. Seed 297 shows a slip in r28::

   PASS monviso_buffer_tb +seed=297 +frames=10 +period_ns=0.8 frame 9 (3x3 tiles): 4608 words in the RTL, 4608 in the model, longest wait 12 in the RTL and 12 in the model
     first wait of 12: bank 3 in cycle 1723 of the frame, at 46760.4 ns

r28 put this wait in frame 8. It falls in frame 9 (3 by 3 tiles, TREADY 90% in runs of 1,
latency 4). The bench prints a frame's line when the frame ends, so the last line before
46760.4 ns is frame 8's. Frame 9 alone (``+seed=288 +frames=1``) reaches only 9, because the
phase of TREADY to the frame start differs. The case therefore needs frames 0 to 9.

Search
------

The search runs frames of 1 to 4 by 1 to 4 tiles with the grade's lane latency. Its fetch side
is a model: one burst per block row at most every other cycle, up to 8 outstanding and 16 rows
held, returned in order after the latency, or a fetch buffer that is always full. That fetch
model was not checked against the RTL. It makes three sweeps:

* TREADY at 1 with latencies none, 4, 20 and 100 (64 frames);
* random TREADY, 80% to 95% high in runs of 1 to 8, latency none, 4 or 20 (300 frames per size,
  4,800 in all);
* TREADY at 1 except for one burst of 1 to 4 low cycles, at every cycle of the frame, each from a
  copy of the engine and for 200 cycles after it (sizes 2 to 4 by 2 to 4, fetch buffer full).

``python3 scripts/write_buffer_search.py --bound 12 --steady-bound 10 --jobs 3`` at ``927c64b``
took 7 minutes and exited 0::

   TREADY at 1, 64 frames (memory latency none, 4, 20 and 100 cycles): longest wait 10, first in 2x2 tiles with latency none: wait 10 on bank 5 in cycle 1837, stencil at tile (0, 0) row 18 beat 14; passed over with its bank free at most 3 times
   random TREADY, 4800 frames: frames by longest wait 0: 1500, 6: 13, 7: 89, 8: 364, 9: 814, 10: 1932, 11: 85, 12: 3
     first with 12: 2x2 tiles, seed 234034, TREADY 85% in runs up to 1, memory latency 20: wait 12 on bank 7 in cycle 1796, stencil at tile (0, 0) row 12 beat 14
   TREADY at 1 but one burst of 1 to 4 low cycles, at every cycle, 9 frames: longest wait 12, first in 4x3 tiles with TREADY low in cycles 5842 to 5844: wait 12 on bank 7 in cycle 5867, stencil at tile (0, 2) row 20 beat 14; passed over with its bank free at most 3 times

.. csv-table:: Longest wait by frame size
   :header-rows: 1

   "Tiles", "TREADY at 1", "Random TREADY", "One burst"
   "1x1, 1x2, 1x3, 2x1, 3x1", "0", "0", "not run"
   "1x4", "8", "10", "not run"
   "4x1", "10", "11", "not run"
   "2x2, 3x2", "10", "12", "11"
   "2x3, 2x4, 3x3, 3x4, 4x2", "10", "11", "11"
   "4x3, 4x4", "10", "11", "12"

Frames of up to three tiles never wait. The first row waits until all of their tiles are
drained (the specification, section Tile scheduler), so reconstruction has ended before the
stencil reads a bank.

The search gives the figures of r28: 12 cycles under stalls and 10 with TREADY at 1, with no
wait above either. These are the longest waits that it found, not a bound. r28 describes a
count over every state that the buffer can reach, with free gate outcomes (1,401,085 and
3,138,712 states), and we did not write that count again. A trial of it on this model, one 2 by
2 frame with TREADY at 1, held 8.7 million states after 36 minutes with no end in sight. We
stopped it (its longest wait was 10) and did not keep it. The bound of 12 still rests on the
derivation in the specification (section Reconstruction latency and write buffer) and on r28's
lost count. The search and the RTL runs reached a free-bank wait of 3, where r28 counted 4
under stalls. The assertion's limit of 4 holds either way.

Fail once
---------

.. csv-table::
   :header-rows: 1
   :widths: 45 55

   "Bad input", "Outcome"
   "model with one write port, against the ``workload`` run", "exit 1: FAIL, first difference at cycle 1577 (RTL bank 2 wait 1, model bank 3 wait 3), longest wait 14 in the model"
   "search with one write port, frames 2 to 3 by 2 to 3", "longest wait 14 with TREADY at 1 and with random TREADY; exit 1 against ``--bound 12`` and ``--steady-bound 10``"
   "search of the 4x3 frame with ``--bound 11``", "exit 1: a wait of 12 cycles is longer than the bound of 11"

Seeded frames
-------------

The grade's bench takes ``+seed``, ``+frames`` and ``+period_ns``. ``+frames`` sets only the
count, and each frame is drawn from the seed XOR its index. So no plusargs entry lets a run choose
its frames. ``tests/write_buffer_frames_tb.sv`` (top ``monviso_buffer_frames_tb``) keeps that
bench's hook-up, reference filter and stream checks. Its seed starts one random sequence that
every frame continues, and each frame draws its size (1 to 4 by 1 to 4 tiles), kernel centre,
TREADY (75% to 95% in runs of 1 to 8) and memory latency (4 or 20, plus 0 to 2). It runs six
frames. We added it to ``signoff/monviso_1g25_eco1.toml``, with seeds 1 to 4 and
``+period_ns=0.8``, beside the grade's bench.

Amended in release 1.4, after r40: the file was a copy of the locked bench with these changes.
It is now made in each level's source copy by ``tests/write_buffer_frames.patch``, a copy diff
from the locked bench, which levels 1.3 and 1.4 apply; the bench that comes out is the same file
byte for byte, and both levels' added-bench steps passed with it (``make 1g25_eco1-added-benches``
and ``make 1g25_lp-added-benches``, frame lines of seed 3 as in the table below).

.. csv-table:: Frames of the sign-off run (tiles, TREADY percent and run length, latency)
   :header-rows: 1

   "Frame", "Seed 1", "Seed 2", "Seed 3", "Seed 4"
   "0", "3x4, 75/7, 20", "3x2, 75/3, 4-5", "3x2, 95/4, 20-22", "1x2, 75/6, 4-5"
   "1", "4x2, 75/2, 20-21", "3x3, 85/6, 4", "2x1, 80/2, 20", "2x4, 95/1, 4-6"
   "2", "2x4, 80/8, 20-22", "3x4, 85/7, 20-21", "3x2, 85/4, 4", "2x2, 80/7, 4"
   "3", "3x2, 75/5, 20-21", "2x1, 85/4, 4-5", "3x1, 85/8, 4-5", "1x4, 90/6, 4-6"
   "4", "3x4, 80/2, 20", "2x1, 90/1, 4", "2x3, 75/8, 4", "4x2, 90/7, 4-5"
   "5", "1x1, 75/2, 4", "1x1, 90/2, 20-21", "4x4, 75/1, 4-6", "4x4, 95/6, 4"

``signoff run signoff/monviso_1g25_eco1.toml --only lock,design,bench,coverage --out
build/signoff/h3_bench -j 2`` at ``f6916d8`` ended SIGNOFF PARTIAL with all four checks passed.
The bench check runs only the design's bench (12 of 12 BENCH PASS, 5.7 s of simulation). Added
benches count for coverage and mutants, so coverage is the check that ran the new bench. Its 20
runs all printed BENCH PASS: the design's 12 (7.6 s), the grade's bench (12.7 s) and the new
bench (1.8, 0.9, 1.3 and 1.3 s, 5.3 s). That is 25.6 s together with coverage built in, under the
40 s budget. Lines stayed at 100% and branches at 99.1% (457 of 461).

The sign-off's simulator builds leave RTL assertions out. The wait assertion, with its bound of
12 on the 1.3 copy, runs only in the project's simulator runs, here ``scripts/bench_probes.py
--extra-bench``. There seeds 1 to 4 of the new bench passed with the scoreboards, with a longest
wait of 10 each. Of seeds 5 to 44, seeds 24, 36 and 40 reached 11 and all passed. On the 1.2
copy (``make 1g25-source``, bound 10), with a configuration in ``build/`` that points the new
bench at that copy, seed 24 fails the assertion as it should::

   ERROR: build/1g25/src/rtl/write_buffer.sv:265: write-buffer entry 1 waited 11 cycles

Not run
-------

* The count over every reachable state, as r28 describes it (see Search). The r28 state counts
  and its free-bank figure of 4 are not reproduced.
* The mutants check with the new bench, and any gate-level run of it. The new bench is not in
  the configurations of the other levels.
* The search's fetch model against the RTL's fetch unit. The RTL check takes the RTL's own
  written-row count.
* The open items of release 1.3 in the release notes still name the lost scripts and the
  repeated frames. They were not updated here.
