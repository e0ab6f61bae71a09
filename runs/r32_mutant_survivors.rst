Mutant survivors of release 1.3 and the grade (r32)
===================================================

The three further draws of r27 left survivors outside the row interrupt logic, and seed 1 caught
25 of 30 mutants (83.3%), under the bar of 85%, on release 1.3 and on the grade alike. We ran
the four draws again on both levels, answered every survivor with a test or a reason, and ran
the draws once more with the tests in place.

The tests are one test patch, ``eco/survivor_tests.patch``, applied last on both levels: after
``eco/write_buffer_wait.patch`` on ``monviso_1g25_eco1`` and after ``grade/rtl.patch`` on
``monviso_1g25``. It changes the bench and the AXI memory model of the level's copy and nothing
else, so the phases count for the design's own bench, which is what binds at a release. They
are phases of existing runs, because the bench already has its twelve runs. The synthesis
inputs' stamp (``build/<level>/synth/inputs.sha256``, 55 lines) is byte for byte the same with
and without the patch on both levels, so the layouts do not change.

New checks
----------

.. csv-table::
   :header-rows: 1
   :widths: 16 60 24

   "Run", "Phase", "Mutant it catches"
   "``reset_engine``", "A START is accepted and the engine reset falls 0.5 ns (then 1.3 ns) after its data phase, before the engine takes it. A second START moves one ``hclk`` cycle a trial over six trials, at one phase of ``clk``. Each is refused either as busy (OKAY, STATUS 0x4, IRQ_STATUS 0x2) or by the reset (ERROR, STATUS and IRQ_STATUS 0), and once refused by the reset never OKAY again. Both sweeps must cross from busy to reset", "seed 1: 5"
   "``slow_memory``", "A 2x6 frame with every burst at a read latency of 440 cycles keeps one tile every 512 cycles (specification, section Fetch latency: 8 bursts cover 512 cycles)", "seed 1: 1"
   "``axi_latency``", "SLVERR on RRESP in every cycle with RVALID low, with random latency and RVALID gaps: no AXI_ERROR and no error interrupt. Then one SLVERR beat (beat 150) in a clean frame: AXI_ERROR and IRQ_STATUS.ERROR set", "seed 2: 109"
   "``edges_w32``", "A frame of 4x34 tiles (136 tiles, any GEOMETRY is a legal frame), checked beat by beat and at 512 cycles a tile. The tile counts between reconstruction and the stencil pass 128, and no earlier frame of the bench had more than 96 tiles", "seed 3: 99"

In the START sweep the first trial refused by the reset is the one whose data phase falls in
the first cycle in which the reset has crossed, while the pending flag is still 1. STATUS never
shows that cycle, because it reads the flag's next value. A scratch simulation with the flag
printed showed the second START's decision cycle with ``engine_reset_sync`` and ``pending``
both 1 in the trial at 4 cycles, and mutant 5 fails exactly that trial in both sweeps.

The bench's reference arrays grow from 128 to 136 tiles of pixels. The memory model gets two
settings (``error_beat``, ``idle_response``), and with neither set it now drives RRESP to OKAY
while RVALID is low instead of holding the last beat's code. The twelve runs took between 4.4
and 7.2 s of simulation in the eight runs after (5.1 s in the first run before, on a machine
with other runs), under the 40 s of the sign-off's rule.

Draws before and after
----------------------

All runs are ``signoff run CONFIG --only lock,design,bench,coverage,mutants [--seed N] -j 4``,
one at a time, on the copies of ``make 1g25_eco1-source`` and ``make 1g25-source``. Before is
commit ``906d930`` (``build/signoff/h2_seed1``, ``h2_before_*``, ``h2_grade_before_*``), after is
commit ``56d49d1`` (``build/signoff/h2_after_eco1_*``, ``h2_after_grade_*``). Figures are caught
of 30 and control caught of 20. The grade's added bench ran its released seeds 2 and 6, release
1.3's ran seeds 1 to 4.

.. csv-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   "Level", "Draw", "Before", "After", "Bars"
   "``monviso_1g25_eco1``", "default", "30 (100%), 18 (90%)", "30 (100%), 18 (90%)", "85%, 70%"
   "", "seed 1", "25 (83.3%), 16 (80%)", "27 (90%), 16 (80%)", ""
   "", "seed 2", "29 (96.7%), 15 (75%)", "29 (96.7%), 16 (80%)", ""
   "", "seed 3", "28 (93.3%), 19 (95%)", "28 (93.3%), 20 (100%)", ""
   "``monviso_1g25``", "default", "30 (100%), 18 (90%)", "30 (100%), 18 (90%)", ""
   "", "seed 1", "25 (83.3%), 16 (80%)", "27 (90%), 16 (80%)", ""
   "", "seed 2", "29 (96.7%), 15 (75%)", "29 (96.7%), 16 (80%)", ""
   "", "seed 3", "28 (93.3%), 19 (95%)", "28 (93.3%), 20 (100%)", ""

Seed 1 now passes the bar of 85% on both levels. The grade's draws list the same survivors as
release 1.3's, before and after, numbers included (seed 2's mutant 103 names line 385 of
``ahb_regs`` there and 387 here). By the design's own bench alone, which binds at a release,
every figure is the same except the default draw's control count, 17 of 20 (85%) on both
levels before and after, because the added bench catches one more.

All 16 runs passed lock, design, bench (12 of 12 runs and the added bench's runs) and coverage
(lines 100%, branches 99.1%, the four branches of release 1.2 still open), and the verdict of
every run after is SIGNOFF PARTIAL with all five checks passed.

Survivors and answers
---------------------

.. csv-table::
   :header-rows: 1
   :widths: 10 8 42 40

   "Draw", "Mutant", "Change", "Answer"
   "seed 1", "1", "``fetch``: ``outstanding`` starts at 4 at reset and frame start", "caught by the 440-cycle latency frame (707.1 cycles a tile)"
   "seed 1", "5", "``ahb_regs``: START_ERROR also set by a START refused during an engine reset", "caught by the START sweep"
   "seed 1", "4, 91", "``seam_store``: ``loading`` held at 1, or read inverted", "equivalent (below)"
   "seed 1", "90", "``recon_reader``: ``read_last_column`` loads when ``block_start`` is 0", "equivalent (below)"
   "seed 1", "93", "``recon_reader``: ``tile_row[6]`` flips at each block start that is not a last column", "equivalent (below)"
   "seed 1", "19", "``reset_sync``: ``rst_n`` stuck at 1 at the test-mode reset gate", "equivalent (below)"
   "seed 1", "8, 95", "``recon_reader.active`` set by reset; ``fetch.read_valid`` not cleared by reset and frame start", "reached only by an R beat without an outstanding burst or RVALID during reset (below)"
   "seed 2", "109", "``fetch``: ``read_response`` loads while RREADY is 0", "caught by the idle SLVERR frame"
   "seed 2", "3", "``stencil_ctrl``: ``active`` set in every cycle outside reset", "equivalent (below)"
   "seed 2", "102", "``recon_reader``: ``tile_row[6]`` stuck at 0", "reached only with TH of 65 or more and an R beat without a burst (below)"
   "seed 2", "103", "``ahb_regs``: HRDATA also loads in write transfers", "no test: AHB-Lite leaves HRDATA undefined in a write's data phase, as in release 1.1"
   "seed 2", "107", "``write_buffer``: entry 7's block-row tag stuck at 1", "timing only (below)"
   "seed 2", "108", "``stencil_ctrl``: ``prefetch_done`` cleared on every beat of a row", "timing only (below)"
   "seed 3", "99", "``tile_scheduler``: ``win_tiles_released[7]`` stuck at 0", "caught by the 136-tile frame (the frame hangs at tile 128)"
   "seed 3", "0", "``stencil_ctrl``: the in-row prefetch waits for block row 4 or more", "timing only (below)"
   "seed 3", "29", "``stencil_ctrl``: ``load_position < 1`` for ``load_select`` of window row 3 of a side load", "equivalent (below)"
   "default", "101", "``stencil_ctrl``: in-row prefetch at ``beat < 6`` (release 1.0's mutant 100)", "timing only (below)"
   "default", "109", "``write_buffer``: entry 6's block-row tag inverted (release 1.0's mutant 107)", "timing only (below)"

Equivalent mutants
------------------

Each of these changes no output under any input sequence, from a start of zeros or after a
reset of at least two ``clk`` edges. The sign-off's proof left each undecided within its time,
so they stay survivors in its count.

* 4 and 91. The five window registers load only at ``load_count == i``, from seam row
  ``clamp(base + i)``, and ``base`` loads with ``load``, so a load that is early, late or repeated
  loads the same seam row as the design. The seam window is read only on the first beat of a
  non-first-column row (``stencil``), and each such row is preceded by a ``load`` on the first
  beat of the row before, at least 16 cycles earlier (rows of 16 or 17 beats). A model of the
  two mutated controls from every state of ``loading`` and ``load_count`` writes every window
  register within 5 cycles of ``load`` (mutant 4) or 10 cycles (mutant 91), so each is written
  after the load and before the use. Between the two, the seam rows read are never captured:
  a row captures only seam row ``row + 2`` (the window loaded is ``row + 3`` to ``row + 7``) and,
  on the tile's last row, seam rows 32 to 35 while the window loaded is for the next tile's
  first row (seam rows 0 to 6).
* 90. ``block_start`` needs ``phase == 3`` and ``advance``, and ``phase`` then steps to 0, so two
  block starts are never in adjacent cycles, and the cycle before a block start has no reset or
  frame start (both set ``phase`` to 0). ``block_column`` changes only at a block start, so
  the value the mutant loads in the cycle before equals ``last_column`` at the block start.
  ``read_last_column`` is read only in the next cycle, with ``fb_rd_en``.
* 93. A block row has 15 block starts that are not its last column, so since the frame start
  ``tile_row[6]`` has flipped 15 times for each finished block row plus ``block_column`` times.
  It is therefore inverted exactly while ``block_row + block_column`` is odd, and correct at the
  only place ``tile_row`` is read (``last_block``, with ``block_row`` 7 and ``block_column`` 15)
  and at the increment that follows.
* 19. The gate's output is ``test_mode & !rst_n``. Whenever ``rst_n`` is 0, ``release_stages``
  is already cleared asynchronously, so ``rst`` is 1 through the other term. The outputs differ
  only before the first edge of a simulation that starts with ``test_mode`` 1, ``rst_n`` 0 and
  ``release_stages`` not zero, where the mutant takes its reset one edge later.
* 3. With ``active`` held at 1 after the frame's last tile, the control sits at a row start of
  the next slot, and after a reset at the first row of slot 0. Either gate needs a drained
  block row in a slot whose count is 0 (its tile was released, or it was never used, and
  counts clear at reset). Counts rise only through reconstruction, whose reader is inactive
  until the next frame start, which also restarts this control. So no beat, read or load
  issues.
* 29. The mutated comparison is that of window row 3 of a side load, whose position is
  ``load_row + 1`` with ``load_row`` 0 or -2 by construction, so it is 1 or -1 and never 0. The
  same change in window rows 0, 1 or 2, made by hand in a scratch copy, fails ``edges_w1``
  (4, 8 and 12 errors), and in row 3 passes, which places the sign-off's mutant there.

Survivors outside the protocol
------------------------------

Mutants 8, 95 and 102 change an output only when the memory sends an R beat with no burst
outstanding, or drives RVALID during the engine reset. AXI forbids both, and the interface
specification leaves read data that arrives after an engine reset without the network's reset
outside the specification. Mutant 8 sets the reader active at reset, which matters only if
``fb_rows_written`` rises before the frame starts. Mutant 95 keeps a beat taken at reset or
frame start. Mutant 102 leaves the reader active after a frame of 65 tile rows or more, with no
further rows to read unless unrequested beats arrive. We wrote no test for them.

Timing-only survivors and the internal scoreboards
--------------------------------------------------

Mutants 101, 109, 107, 108 and 0 change when a row starts, never a pixel. With the change made
by hand in a scratch copy of release 1.3, ``scripts/bench_probes.py`` (the bench with the
internal scoreboards bound in, at one thread) passed every run on data and failed on the
schedule:

.. csv-table::
   :header-rows: 1
   :widths: 30 14 56

   "Change", "Runs failing", "First message"
   "101: in-row prefetch at ``beat < 6``", "1 of 12", "write_buffer: probe: row 10 starts late with output credit and block rows 0 to 3 complete"
   "109: entry 6's tag inverted", "10 of 12", "workload: probe: slot 3 counts 1 drained block rows, the banks hold 2"
   "107: entry 7's tag at 1", "9 of 12", "workload: probe: slot 3 counts 1 drained block rows, the banks hold 2"
   "108: ``prefetch_done`` cleared on every beat", "12 of 12", "write-buffer entry 0 waited 13 cycles (the RTL assertion, bound 12); every run BENCH PASS on data"
   "0: in-row prefetch gate from block row 4", "1 of 12", "write_buffer: probe: row 12 starts late with output credit and block rows 0 to 3 complete"

The tag mutants make the drained count lag the banks, so the stencil waits longer. It never
ran ahead of them. The prefetch mutants cost a side-register cycle at a first-column row start.
No port statement of the interface specification counts these cycles, and the steady rate of
512 cycles a tile holds, so no port-level check can fail on them without an expected cycle
count that no document gives. Seeds 1 to 400 of the added write-buffer bench with mutant 109
of the default draw, and seeds 1 to 200 with mutants 107 and 108 of seed 2, all passed.

We did not bind the scoreboards into the sign-off bench. The sign-off's rule for a bench, added
ones included, is that it does not reach inside the design, and the mutants are simulated on
the flat netlist that the sign-off writes (``mutants/mutated.v``), which has no
``stencil_ctrl.beat`` or write-buffer signals by name for a bound checker to read. The
scoreboards stay where they are allowed: ``make bench-probes`` on the RTL, and the added benches
through ``scripts/bench_probes.py --extra-bench``.

Each new check fails once
-------------------------

The sign-off's mutants, rerun from their ``.cmd`` lines against the patched bench, and
hand-made variants of the RTL in a scratch copy, gave these lines (``+keep_going`` where more
than one)::

   seed 1, mutant 5:   ERROR reset_engine at 15571.337 ns: second START pushed 4 hclk cycles after the first, engine reset 0.5 ns after its end: START refused during an engine reset changed STATUS 00000004 IRQ_STATUS 00000002
   seed 1, mutant 1:   ERROR slow_memory at 14791.337 ns: read latency 440 cycles: 707.125 cycles per interior tile, expected 512
   seed 2, mutant 109: ERROR axi_latency at 9205.337 ns: no AXI_ERROR from RRESP while RVALID is low: register 004 reads 00000008, expected 00000000
                       ERROR axi_latency at 9213.337 ns: no error interrupt from RRESP while RVALID is low: register 008 reads 00000002, expected 00000000
   seed 3, mutant 99:  BENCH FAIL edges_w32: watchdog at 150000 ns (0 errors)
   START never refused (start_refused tied to 0):
                       ERROR reset_engine at 30963.337 ns: no second START refused by the reset, engine reset at 0.5 ns
                       ERROR reset_engine at 31491.337 ns: 0 of 2 sweeps crossed from busy to reset
   START refused only while the flag is pending:
                       ERROR reset_engine at 30763.337 ns: second START pushed 5 hclk cycles after the first, engine reset 0.5 ns after its end: START answered OKAY after one was refused by the reset
   START_ERROR never set:
                       ERROR reset_engine at 15399.337 ns: second START pushed 2 hclk cycles after the first, engine reset 0.5 ns after its end: START refused as busy gives STATUS 00000000 IRQ_STATUS 00000000, expected 4 and 2
   AXI error only for DECERR:
                       ERROR axi_latency at 12235.337 ns: AXI_ERROR after one error beat: register 004 reads 00000000, expected 00000008
                       ERROR axi_latency at 12243.337 ns: IRQ_STATUS.ERROR after one error beat: register 008 reads 00000000, expected 00000002

The bench's own count of injected error beats failed once while the phase was written, when the
error beat lay past the frame's 256 beats (``0 error beats injected, expected 1``).

Not run or not checked
----------------------

* No layout, gate-level simulation or whole sign-off was run, and no draw ran with
  ``--release``. The unchanged synthesis stamp is the evidence that the layouts stand.
* The grade's added bench ran its released seeds 2 and 6, not seeds 1 to 4.
* ``scripts/xcheck.py`` reads the RTL beside the top-level design description and was not run
  on the patched copies. ``make bench-probes`` and the four-state check of CI run at the top
  level, which the patch does not touch. The scoreboards passed all 12 runs of the patched
  bench on both copies (``scripts/bench_probes.py`` at one thread).
* The equivalence arguments are by reading and by the scratch runs named above, not by a proof.
* The timing-only survivors stay: 101 and 109 of the default draw, 107 and 108 of seed 2, 0 of
  seed 3.
