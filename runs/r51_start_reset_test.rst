Bench test of a start across a short engine reset (r51)
=======================================================

``eco/start_reset_tests.patch`` (``2b3d6db``) adds ``start_reset_short`` to the project's bench,
appended to the ``reset_engine`` run (the bench already has twelve runs) and also runnable
alone. It was written by someone other than the author of the RTL fix, from the interface
specification's sections Start and completion and Resets. It applies to both levels that carry
the fix, with offsets only on the wide level.

Each case configures a 1 x 1 tile frame, writes CONTROL with START so that the START is judged
(the ``hclk`` edge that ends the write's wait state) while ``rst_n`` pulses low, and checks, with
STATUS read at every ``hclk`` edge: no ARVALID, no burst and no beat; ENGINE_RESET reads 1, and
from that read on BUSY, DONE and START_ERROR read 0; 150 quiet ``clk`` cycles with STATUS and
IRQ_STATUS 0; then a START gets OKAY, STATUS reads BUSY alone, the frame's 8 bursts and 512
beats match the reference model, and STATUS ends at DONE alone. The sweep:

.. csv-table::
   :header-rows: 1
   :widths: 40 60

   "Parameter", "Values"
   "``rst_n`` low", "0.15, 0.4, 0.8, 1.6 and 2.4 ns (clk 0.8 ns)"
   "falling edge against the judging edge", "2.5 ns before to 2.5 ns after, in 0.3 ns steps (18)"
   "judging edge after a ``clk`` edge", "0.537 and 0.137 ns, the two phases that 0.8 and 2.0 ns give"
   "cases", "180, one full frame after each reset"

The case of the fault as reported (0.8 ns low, falling 1.3 ns before the judging edge at phase
0.537) is among them. The run's simulated time grows by about 200 us, and its wall time on the
1.25 GHz level from 0.23 s to 2.0 s, inside the bench's budget of 40 s a run.

Results (``signoff run ... --only bench`` and ``--only coverage``, 4 threads, own folders):

.. csv-table::
   :header-rows: 1
   :widths: 50 50

   "Run", "Result"
   "bench, ``monviso_1g25_lp_eco1``, with the fix", "PASS, 16 of 16 runs; 180 cases, 0 failed"
   "bench, ``monviso_wide``, with the fix", "PASS, 16 of 16 runs; 180 cases, 0 failed"
   "coverage, ``monviso_1g25_lp_eco1``", "lines 100% (1,154), branches 98.7% (458 of 464), as without the test"
   "both levels' sources without ``eco/start_reset_rtl.patch``", "FAIL, 63 of 180 cases with ``+keep_going``"

Without the fix the run fails at its first bad case::

   ERROR reset_engine at 19107.337 ns: rst_n low 0.15 ns from 1.9 ns before the judging edge at 19055.337 ns (0.537 ns after clk): STATUS 00000001 in read 5, after ENGINE_RESET read 1 in read 2

Of the 63 failing cases, 59 run the dropped frame (ARVALID and bursts; the reported case reads
all 8 bursts and STATUS 0x11), and 4 (1.6 and 2.4 ns low, falling 2.5 and 2.2 ns before the edge,
phase 0.537) only capture the dropped start's AR attributes, which the level's existing check of
``lp/tests.patch`` catches. No case failed with ``rst_n`` falling more than 0.4 ns after the judging
edge, and none with a pulse of 2.4 ns at phase 0.537 ran a frame.

Not covered: a reset after validation has ended (a real frame that is then stopped, which
``reset_engine`` already runs), differences between the two synchronizers' resolution (RTL
simulation can't show them), the engine busy or the memory slow during the reset, and rising
edges of ``rst_n`` closer than 13 ps to a ``clk`` edge. Gate level, mutants and the port compare
run in the whole sign-offs and r52, r53.
