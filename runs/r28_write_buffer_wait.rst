Write-buffer wait under stream backpressure (r28)
=================================================

Under random TREADY the write buffer's assertion that a word waits at most 10 cycles fired at
11 on releases 1.1 and 1.2, with no data error. The sign-off's simulator builds leave RTL
assertions out, and the grade's added write-buffer bench ran seeds 2 and 6, which had been kept
because they left the assertion quiet. So no check of the grade showed the failure.

Cause
-----

A beat held by the stream reads no bank, so a stall never lengthens a bank's busy run, but it
stops the read rotation while reconstruction goes on writing, and in a stall cycle the write
ports take the oldest words. Reconstruction writes a block's four rows into four consecutive
banks and the next block one bank further on, so a bank receives its words in runs of four,
three cycles apart. The bank of the first-column prefetch of row c, (c+3) mod 8, is read in
beats 9 to 13 of row c-1, 0 to 4 of row c, by the prefetch in beat 6 and in beats 8 to 12. It
is free only in beat 14 of row c-1 and in beats 5, 7 and 13 of row c. Four words that reach it
from beat 9 of row c-1 on take those four cycles, and the last waits 10 cycles, the figure of
review A2. When the first of them arrives as the stream stalls for two cycles just before beat
9, and older words take both ports in both cycles, the last word arrives in beat 1 of row c
and waits 12 cycles.

We counted the buffer's picks against every read sequence that the stencil control can make in
frames of 1 to 4 by 1 to 4 tiles, with any gate outcome in any cycle, and every pause of
reconstruction, and visited every state that the buffer can reach. The control's rules, the
bank of each reconstruction word and the two ports' picks follow the RTL. The buffer takes a
word only below eight entries.

.. csv-table::
   :header-rows: 1

   "Stencil holds", "States", "Longest wait", "Passed over with its bank free"
   "block-row gate and line stores only (TREADY at 1)", "1,401,085", "10", "3"
   "a stall in any cycle (stream backpressure)", "3,138,712", "12", "4"

The bound under backpressure is therefore 12 cycles, and the free-bank bound of 4 holds. The
wait bounds throughput only, because every row start, prefetch and side-register load waits for
the drained count of its block row, which counts a block row once its last word has left the
buffer.

Runs
----

``scripts/bench_probes.py`` now runs the added benches of a sign-off configuration
(``--extra-bench``) or chosen runs (``--plusargs``), binds the internal scoreboards to the
added bench, and prints each run's longest wait from the buffer's own counter. All runs used the
simulator's RTL command of the make include at one thread, on the copies of ``make
1g25-source`` and ``make 1g25_eco1-source``, in ``build/s6_wait/``.

A search of seeds 1 to 434 of the unchanged added bench on the 1.2 copy, with a scratch probe
that reads the same counter, gave a longest wait of 10 cycles in 273 seeds, 11 in 160 and 12 in
one (seed 297). Every run passed on data. Seed 297 with the scoreboards bound in::

   FAIL +seed=297 +period_ns=0.8: exit 1, 1 probe summaries, longest write-buffer wait 12, see build/s6_wait/final_1g25_297/...
     ERROR: build/1g25/src/rtl/write_buffer.sv:265: write-buffer entry 0 waited 12 cycles
   PASS +seed=297 +period_ns=0.8: 48640 bank writes, 224424 reads, buffer up to 8 words, 2945 rows checked, longest write-buffer wait 12, 1 s
   longest write-buffer wait 12 cycles in monviso_buffer_tb +seed=297 +period_ns=0.8: 3 words over 10 cycles, bank 3 at 46760.4 ns, stencil at tile (0, 0) row 8 beat 13

The first two lines come from the 1.2 copy and the last two from the 1.3 copy. The longest wait
fell in frame 8 (2 by 4 tiles, TREADY 95% in runs of up to 4 cycles, memory latency 20), in the
first-column tile (0, 0), on bank 3, the prefetch bank of row 8. The first of four words for
bank 3 arrived in the first of two stall cycles between beats 8 and 9 of row 7, lost both to
older words and left in beat 14. The last arrived in beat 1 of row 8 and was written 12 cycles
later. The scoreboards found every bank word equal to the model's pixels and no read ahead of
its write.

Seeds
-----

The sign-off runs the added bench with seeds 1 to 4, the first four in order, whatever they
show (specification, section Release 1.2, Verification).

.. csv-table::
   :header-rows: 1

   "Seed", "Release 1.2, wait bound 10", "Release 1.3, wait bound 12"
   "1", "assertion fails at 11, data pass", "pass, longest wait 11"
   "2", "pass, longest wait 10", "pass, longest wait 10"
   "3", "assertion fails at 11, data pass", "pass, longest wait 11"
   "4", "assertion fails at 11, data pass", "pass, longest wait 11"
   "297", "assertion fails at 11 and 12, data pass", "pass, longest wait 12"

Every run printed BENCH PASS and no scoreboard error. The locked bench's 12 runs of release 1.0
with the script passed, with a longest wait of 10 cycles (``+test=workload``).

In the sign-off the added bench's runs count for the coverage and mutants checks, not for the
bench check. In the grade's function checks with seeds 1 to 4 (``make ci-1g25-function`` on the
files of ``e09d1d7``) the coverage check fails, because its build keeps the RTL assertions and
the runs of seeds 1, 3 and 4 stop on the wait assertion at 11 cycles. Its item names seed 1
("write-buffer entry 3 waited 11 cycles"). The failure stands as the grade's listed miss, a row
of the sign-off's pending list (item ``coverage:run``), so the grade's function checks end
PARTIAL with coverage open, and CI counts that step as open. The mutants check passed with these
seeds. Release 1.3's function checks pass them under the bound of 12 (CI at ``8dcb6bf``). At a
release only the design's own bench binds, as in r31, and no release run has been made with the
pending row.

Amended in release 1.4: at a release the row had nothing under it, which the sign-off fails (r39).
The row now stands under the name ``monviso_1g25-added``, which the grade's configuration takes
with ``-D added=-added`` in the runs that judge the added benches (CI's function step and the
release's step ``1g25-added-benches``); the grade's whole sign-off keeps the name
``monviso_1g25``.

Fix
---

The 1.0 RTL and its assertion stay as they are, and the failure stays a listed miss of releases
1.0 to 1.2. ``eco/write_buffer_wait.patch`` sets ``WAIT_LIMIT`` to 12 for release 1.3 and
applies after the row interrupt patches. It changes only the limit that the assertion reads.

Not run
-------

* No sign-off run of either level in this run. The mutants check ran the new seeds later in the
  function checks of both levels (release 1.3's in CI at ``8dcb6bf``). Seed 2, which caught the
  age-order mutant at the grade's sign-off, is among them.
* No synthesis or equivalence of the patched 1.3 copy.
* The count's model and search are scratch scripts and are not in the repository.
* The locked bench's runs on the 1.2 and 1.3 copies with the script, and a make target for the
  added bench.
* The bench draws each frame from the seed XOR the frame's index, so seeds 1 to 3 run the same
  twelve frames in another order and seeds 1 to 4 draw 16 frames between them.
* The tile scheduler's drain assertion (34 cycles) fired in no run, but its comment still derives
  the figure from a 9-cycle conflict. It was not derived again.
