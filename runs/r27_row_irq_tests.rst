Row interrupt tests of release 1.3 (r27)
=========================================

Release 1.3 sets IRQ_STATUS.ROW only at an ``hclk`` edge at which IRQ_ENABLE.ROW already holds
1 (interface specification, section Interrupts). ``eco/row_irq_tests.patch`` is the level's test
change, applied after the RTL fix, and it touches ``tb/monviso_tb.sv`` alone. The sign-off takes
twelve runs at most and the level has twelve, so the new checks are phases of existing runs, each
from a fresh reset of both domains. No run and no plusargs entry was added.

Where ROW is not enabled, the 1.0 bench reads IRQ_STATUS exactly again. The W1C after each frame
clears DONE alone (0x1, as in release 1.0, where release 1.1 wrote 0x5), so the exact reads of
``axi_latency`` (0x2 after the error frame, 0 after the clean one) and ``reset_engine`` (0 after
the mid-frame reset) pass only if no ROW was set. The ``registers`` frames run at the reset MARK
of 0 again, where release 1.1 moved the mark to 127, so "IRQ_STATUS.DONE" reads 0x1 with a row
event dropped. The IRQ_ENABLE mask of 0x7 and word 0x034 as ROW_MARK stay, because they are the
register map. The row-registers irq steps now start from a frame with ROW enabled.

.. csv-table::
   :header-rows: 1
   :widths: 15 85

   "Run", "New phase"
   "``registers``", "ROW not enabled across the MARK 0 event, IRQ_STATUS read in 24 cycles from the accepting beat, then ROW enabled in the frame (stays 0x1). ROW enabled, and disabled, at beat 600 before a mark row at beat 991. DONE enabled alone at MARK = TH-1 (0x1, then 0). ROW and DONE of one beat read 1 at the same edge. IRQ_ENABLE written in each of 40 cycles across the event, ROW flipping with each write, until a write of 1 and a write of 0 have each ended at the event's edge"
   "``reset_ahb``", "``hresetn`` alone after 100 beats with 8 bursts outstanding, ROW enabled and MARK 1 of a 2x3 frame. First transfer after the reset a read of IRQ_ENABLE (0, and the frame ends with 0x1) or a write of IRQ_ENABLE.ROW (ROW sets at beat 1983)"
   "``reset_engine``", "engine reset alone after 100 beats with 8 bursts outstanding, ROW enabled and MARK 1. STATUS read in every cycle from the first one after ``rst_n`` rises (ENGINE_RESET read 1 in 5), START right after the first read of 0, and the frame sets ROW with IRQ_ENABLE and ROW_MARK not written again"

The edge trial finds the event's edge from ``irq``, which rises one cycle after DONE sets, with
DONE enabled in every write. That rests on simulated synchronizers resolving alike, so the phase
before it checks that ROW and DONE read 1 at the same edge. In the sign-off run the write of 0 met
the edge in the first trial and the write of 1 in the second, both as write 7 of 40.

Sign-off runs
-------------

All runs were made at commit ``782eb3a`` with ``-j 6``, one at a time, on
``build/1g25_eco1/src`` as ``make 1g25_eco1-source`` writes it with the five patches.

.. csv-table::
   :header-rows: 1
   :widths: 28 22 50

   "Run (``--out``)", "Verdict", "Figures"
   "``build/s6_tests/function``, ``--only lock,design,bench,coverage,mutants``", "PARTIAL, all five pass", "12 of 12 runs BENCH PASS, 4.66 s of simulation. Lines 100% (1,146 of 1,146), branches 99.1% (457 of 461). Mutants 30 of 30 caught (100%), control 18 of 20 (90%)"
   "``build/s6_tests/mutants_seed1``, ``--seed 1``", "FAIL", "25 of 30 caught (83.3%, bar 85%), control 16 of 20 (80%)"
   "``build/s6_tests/mutants_seed2``, ``--seed 2``", "PARTIAL, pass", "29 of 30 (96.7%), control 15 of 20 (75%)"
   "``build/s6_tests/mutants_seed3``, ``--seed 3``", "PARTIAL, pass", "28 of 30 (93.3%), control 19 of 20 (95%)"
   "``build/s6_tests/mutants_seed1_grade``, level ``monviso_1g25``, ``--seed 1``", "FAIL", "25 of 30 (83.3%), control 16 of 20 (80%), the same nine survivors"

The four branches not covered are those of release 1.2 (``seam_store`` lines 45 and 48,
``tile_scheduler`` 78, ``write_buffer`` 241). No mutant of any draw fell in the changed logic
(IRQ_STATUS.ROW and IRQ_ENABLE.ROW in ``ahb_regs``), so none needed a better test. The
survivors are:

* default draw: 101 (``stencil_ctrl``, ``prefetch_in_row``) and 109 (``write_buffer``,
  ``entry_tag``), the two of release 1.0 that r24 also left;
* seed 1: 1, 95 (``fetch``, the reset of ``outstanding`` and ``read_valid``), 4, 91
  (``seam_store.loading``), 8, 90, 93 (``recon_reader``), 19 (``reset_sync``, the test-mode
  reset gate) and 5 (``ahb_regs``, START_ERROR set by a START refused during an engine reset
  while BUSY is 1);
* seed 2: 3, 108 (``stencil_ctrl``), 102 (``recon_reader``), 107 (``write_buffer``), 109
  (``fetch``) and 103 (``ahb_regs``, HRDATA loaded on writes);
* seed 3: 0, 29 (``stencil_ctrl``) and 99 (``tile_scheduler``).

Seed 1 fails the bar of 85% of all mutants. The grade's own level with its own bench fails it in
the same way with the same survivors (``mutants_seed1_grade``), so the shortfall is older than
release 1.3 and lies in logic that this change does not touch. We left these survivors open.
Number 5 is a real gap, because the interface specification says that a START refused during an
engine reset changes nothing, and no run writes START while ENGINE_RESET and BUSY are both 1.

Each new check fails once
-------------------------

The tests were applied to the 1.2 RTL in a scratch copy (``build/s6_tests/scratch_rtl12``:
``eco/rtl.patch``, ``eco/tests.patch``, ``grade/rtl.patch``, ``eco/row_irq_tests.patch``, without
``eco/row_irq_rtl.patch``) and run with ``+keep_going``::

   python3 scripts/bench_probes.py --design design_keep_going.json --out ../fail_once_rtl12 --sim "$SIM_RTL"

from inside the copy, with the simulator command of the tools' make include. Eight runs pass
and four fail, with these lines among 47 (``build/s6_tests/fail_once_rtl12``)::

   ERROR axi_latency at 3059.337 ns: IRQ_STATUS.ERROR after error responses: register 008 reads 00000006, expected 00000002
   ERROR axi_latency at 6169.337 ns: no error interrupt without error responses: register 008 reads 00000004, expected 00000000
   ERROR reset_engine at 5653.337 ns: no done or error after a mid-frame engine reset: register 008 reads 00000004, expected 00000000
   ERROR reset_ahb at 34563.337 ns: ROW not enabled again after hresetn: register 008 reads 00000005, expected 00000001
   ERROR registers at 2925.337 ns: IRQ_STATUS.DONE: register 008 reads 00000005, expected 00000001
   ERROR registers at 21181.337 ns: ROW not enabled: IRQ_STATUS read 1 after beat 479 reads 00000004, expected 0
   ERROR registers at 21599.337 ns: ROW enabled after the row event: ROW interrupt at 21182.337 ns in a frame without a row event
   ERROR registers at 26935.337 ns: ROW disabled in the frame before the mark row: register 008 reads 00000005, expected 00000001
   ERROR registers at 28775.337 ns: DONE enabled alone at MARK = TH-1: register 008 reads 00000005, expected 00000001
   ERROR registers at 31963.337 ns: IRQ_ENABLE.ROW written to 1 at the row event's edge: register 008 reads 00000005, expected 00000001

The failures of "ROW and DONE of one beat" in the same log follow from the ROW that the W1C of
DONE left set before it. The checks that pass on the 1.2 RTL were each shown to fail on a
hand-made variant of the fix in a scratch copy, run the same way:

.. csv-table::
   :header-rows: 1
   :widths: 40 60

   "Variant of ``ahb_regs``", "New checks that fail"
   "set gated by the written value of IRQ_ENABLE.ROW", "IRQ_ENABLE.ROW written to 0 at the edge (reads 0x1 for 0x5) and to 1 (0x5 for 0x1)"
   "set never", "ROW enabled in the frame before the mark row, ROW enabled in the first cycle after ``hresetn``, the frame after an engine reset, the row-registers irq steps"
   "IRQ_ENABLE.ROW cleared while ENGINE_RESET is 1", "registers read right behind START after an engine reset (IRQ_ENABLE 0), no ROW in the frame after it"
   "set by the enable alone", "IRQ_STATUS before a frame reads 0x4 in five runs"
   "set while not enabled", "the three restored 1.0 reads and the row-mark runs of release 1.1"

Not run or not checked
----------------------

* Gate-level simulation of the runs and every check of the layout were not run. The level's
  layout is not built yet.
* Two outcomes of the section Interrupts are derived from the RTL and not simulated as such: a
  W1C of ROW at the event's edge with ROW not enabled, and that ``irq`` stays low when the edge
  ends a write of 0 to IRQ_ENABLE.ROW (in the trial DONE holds ``irq`` high).
* The START after the mid-traffic engine reset goes out two cycles after the first STATUS read
  that shows ENGINE_RESET at 0. The read itself is the access in the first cycle.
* At ``782eb3a`` the level's added bench ran with seeds 2 and 6 and the grade's with 1 to 4, so
  the seed 1 comparison of the two levels is not on identical benches. The two differ only in
  the added bench, whose survivors do not appear in either list. Both levels run seeds 1 to 4
  since r28.
* The seed draws' survivors outside the changed logic have no better test yet, and seed 1
  misses the bar of 85% on this level and on the grade. They are listed as open in the release
  notes.
