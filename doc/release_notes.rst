=========================
Monviso-STE release notes
=========================

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, rebuilds them
tile by tile, filters them with a programmable symmetric 5x5 kernel in four lanes and streams
the result out on a 64-bit AXI4-Stream, one 64x32 tile every 512 cycles. A 32-bit AHB-Lite port
on its own 500 MHz clock sets the frame and starts it. The block is flat in ASAP7 with 11 SRAM
macros.

The RTL is frozen at commit ``d23bd91``. The outline is fixed in ``flow/flow.mk`` (core
213.408 x 151.200 um, die 217.728 x 155.520 um, 33,861 um2). The changes of the later releases
are patches in ``eco/`` and ``grade/`` that make applies to copies of the sources, not edits of
``rtl/``.

.. csv-table::
   :header-rows: 1

   "Release", "Level", "Engine clock", "Made as", "Cells after synthesis", "Released by"
   "1.0", "``monviso``", "1.1 GHz (909 ps)", "RTL to GDS", "48,371", "run r15, commit ``cc46180``"
   "1.1", "``monviso_eco1``", "1.1 GHz", "functional ECO on the 1.0 database (row-mark interrupt)", "48,827", "run r19, commit ``bce8511``"
   "1.2", "``monviso_1g25``", "1.25 GHz (800 ps)", "new base from RTL, with the function of 1.1", "55,387", "run r25, commit ``8f3dd23`` (one own check at ``5155607``)"
   "1.3", "``monviso_1g25_eco1``", "1.25 GHz (800 ps)", "metal-only fix on the 1.2 database", "55,525", "run r31, commit ``793ecbe``"
   "1.4", "``monviso_1g25_lp``", "1.25 GHz (800 ps)", "new base from RTL, power recovery of 1.3", "55,575", "run r40, commit ``99fe6d4`` (again r44, ``638fb51``)"
   "1.5", "``monviso_wide``", "1.25 GHz (800 ps)", "new base from RTL, frames up to 64 tiles, start fix", "55,551", "run r55, commit ``0e7a7e6``"
   "1.5", "``monviso_1g25_lp_eco1``", "1.25 GHz (800 ps)", "metal-only start fix on the 1.4 database", "55,266", "run r55, commit ``0e7a7e6``"

A level is signed off only by SIGNOFF PASS of the sign-off command. ``make release`` refuses a
checkout with local changes. We run it from a clone beside the project folder that holds the
locked limits, because otherwise the lock check has nothing to compare (run r14 at ``ecfe0fe``,
``runs/r14_release_trial.rst``).

Release 1.0
===========

Release 1.0 is commit ``cc46180``, released by run r15 (``runs/r15_release.rst``). The design
first passed its whole sign-off in r13, and r15 gave SIGNOFF PASS with the release bars (29
checks, lock and record compared). Its RTL and bench are frozen, and the lock holds its
``rtl/`` and ``tb/``. Its layout scripts are now shared with the other levels and may change
only where its routed database stays byte for byte the same. After the level variable came in,
an empty build folder gave its DEF and GDS again (r21 and r25, sha256 ``6c3078e92b59a9e7`` and
``d0e83bd3c5333f13``).

.. csv-table::
   :header-rows: 1

   "Figure", "1.0 (r15, r19, r25)"
   "setup at SS, func / shift", "+23.3 ps / +532.9 ps"
   "hold at FF / SS", "+6.4 ps / +16.7 ps"
   "port budgets (AXI4, stream, AHB-Lite)", "met, port skew 16.1 ps"
   "throughput", "512.0 cycles a tile"
   "static IR drop at the workload", "1.98% at 101.68 mW"
   "SLVT share (own check)", "8.5%"
   "signal routing", "signals on M2 to M7, no router violation"
   "starting utilization", "52.4% of the placeable area (68.6% with macros)"
   "outline", "217.728 x 155.520 um (1.40:1, 33,861 um2)"
   "DRC / LVS", "0 judged markers / pass"
   "coverage, lines and branches", "100% and 99.1%"
   "mutants, all and control", "100% and 90%"
   "cells after synthesis", "48,371"

Closed in release 1.0:

* The specification (``doc/plan.rst``, with the cause of the 52.4% starting utilization in its
  floorplan section), the interface (``doc/interface.rst``), the review table
  (``doc/design_review.rst``), the bit-exact model (``model/``) and its committed cases
  (``tests/cases/``).
* Full RTL at full size. It has four lanes of nine multipliers, eight window banks, two line
  stores and the fetch buffer, with clock gates on the lanes, banks, seam rows and output FIFO.
* A self-checking bench of 12 runs, all passing on the RTL and on both netlists. Internal
  scoreboards are bound into the RTL runs (``make bench-probes``). They check the bank writes
  against the model's pixels before any read, the write buffer's oldest-first order, the
  drained block rows and the row schedule of 15, 16 and 17 cycles.
* Synthesis, floorplan, scan (16 chains, ordered by placement and clock gate), power grid to
  M9, placement, clock tree, routing, GDS and hand-off views, each a scripted stage driven by
  ``make``. The GDS is written without a stream date, so a rebuild repeats it byte for byte.
* Hold repair by cause (``runs/r12_hold_cells.rst``). It leaves 470 hold cells (28.6 um2)
  against 1,994 (151.5 um2) in r08, after ordering the chains by clock gate and using the kit's
  delay cells.
* An ECO stage (``make eco``). It ran on the signed-off database with nothing to repair
  (``runs/r10_eco.rst``) and with a wider hold margin that made it repair
  (``runs/r16_eco_repair.rst``).
* The integration notes (``doc/integration.rst``), the IR report with its maps (``doc/ir/``),
  and a check of the hand-off views against the flat block (``make check-views``).
  ``make ir-report`` (with ``IR_RUN="..."``) renews ``doc/ir/`` from a sign-off run.
* Whole sign-off with SIGNOFF PASS (r13), and release 1.0 with the release bars (r15).
  ``signoff/pending`` is empty, so it is not committed.

Open in release 1.0:

* Two control mutants of the sign-off's mutants check survive (18 of 20 caught, above the 70%
  bar). In r13 all 12 bench runs tried both, the ``write_buffer`` run (buffer held full, stream
  stalled) included, and no run's output changed. Mutant 100 inverts ``beat >= 6`` in the
  first-column prefetch of ``rtl/stencil_ctrl.sv``, so the prefetch of the next row's side
  words moves to the first beats of the row. By our reading of the RTL this changes when the
  read is issued, not which words are read, and the row schedule absorbs it. Mutant 107 inverts
  the block-row tag of write-buffer entry 6 in ``rtl/write_buffer.sv``, an entry that is filled
  only when seven words wait at once. By our reading, a misjudged row is released early or late
  by the cycles that entry 6 waits, and no run made the stencil read that word in those cycles.
  The internal scoreboards of ``make bench-probes`` catch both (107 in nine runs, 100 in the
  ``write_buffer`` run). The sign-off's bench sees only the ports, and we found no port-level
  stimulus that reaches them.
* The IR figure rests on the macros' Liberty power plus the specification's macro figures
  (68.89 mW against the specification's 41 mW). It also rests on an assumed 4 x 3 bump array
  centred on the die, since the chip's bump grid is not known. The worst drop sits in the
  bottom corners beside the outer banks (``doc/ir/``).
* The SRAMs have typical-only models and no layout. Their timing, power and IR figures are
  estimates, and DRC and LVS treat them as black boxes.
* The scan flush tests shift only, not capture. There is no fault coverage figure.
* The sign-off's DRC deck ran on 71 of the die's 352 windows in r13 and r15, as the sign-off
  command draws them. The other windows were not run.
* The four-state check runs one frame size, one clock phase and one reset point in each of its
  five phases, with zero-delay cells. It resets no domain during the START capture and does not
  drop ``hresetn`` in the middle of an AHB transfer.
* The locked limits give 102,000 cells as the planned size, twice the specification's 51,000.
  The design counts 48,371 after synthesis, within 1.5 times either figure.
* No chip-level integration has read the hand-off views yet, of this or any later release.

Release 1.1
===========

Release 1.1 is commit ``bce8511``, released by run r19 (``runs/r19_release_1_1.rst``). It is
the ECO level ``monviso_eco1``, with the same locked limits, a frozen table against the 1.0
routed database and goals on the patch size. The specification's section Release 1.1: row-mark
ECO gives the patch, and the review of the change is in ``doc/design_review.rst`` (E1 to E9).
In r19 ``make release`` on a fresh clone gave SIGNOFF PASS with the release bars on ``monviso``
(29 checks) and ``monviso_eco1`` (31), and the project's own checks passed on both layouts. Its
DEF and GDS came out byte for byte again in r21 and r25 (``4c6095e372f78b77``,
``e06f9c0451273010``).

.. csv-table::
   :header-rows: 1

   "Figure", "1.1 (r19, r25)"
   "setup at SS, func / shift", "+23.3 ps / +531.7 ps"
   "hold at FF / SS", "+6.3 ps / +17.0 ps"
   "port budgets (AXI4, stream, AHB-Lite)", "met, port skew 16.0 ps"
   "throughput", "512.0 cycles a tile"
   "static IR drop at the workload", "1.99% at 101.75 mW"
   "SLVT share (own check)", "8.6%"
   "starting utilization", "68.7% with macros"
   "signal routing", "M8, M9 and V8 unchanged (frozen check)"
   "ECO size, added / removed / nets (limit 400 / 100 / 1,200)", "360 / 78 / 939"
   "DRC / LVS", "0 judged markers / pass"
   "coverage and mutants", "as release 1.0"
   "cells after synthesis", "48,827"

Closed in release 1.1:

* Release 1.1 as an ECO (``runs/r17_eco1_stage.rst``, ``runs/r18_signoff_eco1.rst``). This
  covers the RTL and test patches in ``eco/``, the change in the interface specification and
  the specification's ECO section, and its review (E1 to E9). The computed patch has 35 new and
  10 changed registers, 290 gates copied, 47 reused and 78 removed. It was placed with every
  start cell locked, the new registers went into the scan chains of their clock and onto
  existing clock leaves, and only touched nets were routed again. The project's own checks on
  the ECO layout (scan flush, four-state check, SLVT share, floorplan and chain check, clock
  report, view check) all passed in r18 and r19.
* Whole sign-off of both levels with SIGNOFF PASS and the release bars (r19), and the hand-off
  package of release 1.1 (``build/eco1/handoff/``).
* The timing models of 1.1 give the ``rst_n`` setup arc as the flat bound counts it, and the
  view check compares it (within 0.2 ps at SS and FF on the ECO layout).
* The patch computation compares the register cones of ``scripts/eco_patch.py`` output by
  output, and the registers whose data pins differ are the changed ones. After the release this
  cone comparison moved from an open prover to the equivalence checker, which names every
  differing pin and fails the step on an undecided one. It finds the same 10 changed registers
  among the 429 data pins, and the patch, DEF and GDS of releases 1.1 and 1.3 came out byte for
  byte the same (the tools notes, Cone comparison).
* Make targets of the level. ``make eco1-layout`` runs the ECO of release 1.1 alone,
  ``make eco1-patch-paths`` times the paths through its new cells, and ``make eco1-ir-report``
  (with ``IR_RUN="..."``) renews the IR report from a sign-off run of the level.

Open in release 1.1:

* The view check found two things that a top must observe (``doc/integration.rst``, Port
  timing). The models need propagated clocks, and their clock-to-output arcs carry no derate.
  A top that times the ``rst_n`` release as an input clocked by ``clk``, rather than by the
  block's bound, reads the new arc pessimistic by the reset flops' clock insertion.
  ``monviso.sdc`` in the hand-off package refers to internal register pins and serves flat
  chip-level timing only.
* Release 1.1 sets IRQ_STATUS.ROW in every frame at the reset MARK of 0, as the change
  request's register table fixes. Three exact expectations of the 1.0 bench had to follow the
  new bits (review E1). The sign-off takes at most 12 bench runs, so the row-mark cases run as
  parts of the existing runs, not as runs of their own.
* Mutants on the patched RTL. The sign-off's draw caught every mutant in the changed files.
  Three further draws (seeds 2 to 4) left one survivor there, in 1.0 logic that the patch only
  moved (``s_ahb_hrdata`` also loads during writes). The interface leaves HRDATA open during
  writes, so no test was added.
* The router moved the wires of neighbouring nets to make room for the ECO's nets, so the
  frozen check counts 939 rerouted nets where the stage touched 611. No option of the router
  holds other wires.
* The ECO stage repaired setup and slew on its own cells only. The AHB input arcs of the 1.1
  models lengthened through the new read logic (worst setup arc 600.1 ps at SS against
  493.6 ps in 1.0), still within the 1,000 ps budget.

Release 1.2
===========

Release 1.2 is the 1.25 GHz grade ``monviso_1g25``, a faster grade of the same block for a SoC
whose network runs at 1.25 GHz. Its configuration is ``signoff/monviso_1g25.toml`` with the
grade's locked limits. It takes the RTL of release 1.1 with one change of its own
(``grade/rtl.patch``, which puts each lane multiplier in three stages), tighter port budgets, a
denser M8 and M9 grid for its higher power, and 654 spare cells in 65 islands for later
metal-only fixes. Its plan is the specification's section Release 1.2: 1.25 GHz grade. The
grade is laid out from RTL with the full flow, from a copy patched with ``eco/`` and
``grade/rtl.patch``, and its design description gives every bench run its 800 ps clock
(``+period_ns=0.8``).

The trial of r20 placed the 1.1 RTL unchanged at 800 ps within 5% of the period and named the
lane multipliers as the worst class, so the grade's patch pipelines them
(``runs/r20_grade_trial.rst``). r22 and r23 found and mended the IR drop (2.58% on the 1.0 grid,
1.77% to 1.81% on the closer upper straps). The grade first passed its whole sign-off in r24 at
``19830ae``. The review of the grade's section is in ``doc/design_review.rst`` (G1 to G4), its
integration notes in ``doc/integration.rst`` and its IR report in ``doc/ir_1g25/``.

The grade was released by r25 (``runs/r25_release_1_2.rst``). ``make release`` on a fresh clone
of commit ``8f3dd23``, with an empty build folder and HOME beside the locked limits, gave
SIGNOFF PASS with the release bars on all three levels: ``monviso`` (29 checks),
``monviso_eco1`` (31) and ``monviso_1g25`` (29). The 1.0 and 1.1 layouts came out byte for byte
as released and the grade's as r24's. Of the run's 27 make steps 26 passed, and one did not run
because the ECO level's floorplan check was called without a starting utilization. Commit
``5155607`` mends that call, and the check then passed on r25's ECO layout. A second release
run at ``f56595c`` (r26) passed every step of 1.0 and 1.1, that check included, and rebuilt all
three layouts byte for byte, but its grade sign-off had not ended with the session.

A whole ``make release`` at a commit that holds the fix has since ended. It ran on a clean clone of
``bc070dc`` beside the locked limits, with an empty HOME, an empty build folder and 14 sign-off
threads, and passed 27 of 27 steps in 95 minutes. It gave SIGNOFF PASS with the release bars on
all three levels, and the DEF and GDS of every level came out as released. Every sign-off
figure came out as given in these notes.

.. csv-table::
   :header-rows: 1

   "Level (run at ``bc070dc``)", "Sign-off with the release bars", "DEF sha256", "GDS sha256"
   "``monviso`` (1.0)", "SIGNOFF PASS, 29 checks", "6c3078e92b59a9e7", "d0e83bd3c5333f13"
   "``monviso_eco1`` (1.1)", "SIGNOFF PASS, 31 checks", "4c6095e372f78b77", "e06f9c0451273010"
   "``monviso_1g25`` (1.2)", "SIGNOFF PASS, 29 checks", "e11d3300ea0f8083", "dd2d8a97c84b96ca"

.. csv-table::
   :header-rows: 1

   "Figure", "1.2 (r24, r25)"
   "setup at SS, func / shift", "+19.1 ps / +480.6 ps"
   "hold at FF / SS", "+5.2 ps / +26.8 ps"
   "port budgets (AXI4, stream, AHB-Lite)", "met, port skew 12.0 ps"
   "throughput", "512.0 cycles a tile, 5 Gpixel/s"
   "static IR drop at the workload", "1.77% at 122.17 mW"
   "SLVT share (own check)", "7.6%"
   "starting utilization", "59.1% (72.5% with macros)"
   "signal routing", "signals on M2 to M7, no router violation"
   "DRC / LVS", "0 judged markers / pass"
   "coverage, lines and branches", "100% and 99.1%"
   "mutants, all and control", "100% and 90% (85% by the locked bench alone)"
   "cells after synthesis", "55,387"

Closed in release 1.2:

* The 1.25 GHz grade. This covers the lock of its limits, and the specification's section with
  its targets, RTL change, constraints, floorplan, IR plan, SLVT budget and spare cells. It also
  covers the review of that section (G1 to G4), the trial (r20), the grade's RTL patch with
  mutants run on it and an added write-buffer bench for a survivor, the spare cells, the denser
  upper grid, the whole sign-off with SIGNOFF PASS (r24), the project's own checks on its
  layout, its hand-off views, integration notes and IR report.
* One set of make rules and stage scripts for the three levels (``LEVEL``), one SDC per mode
  with the period and budgets as variables of the level, and one routed-ECO script that both
  ECO stages source. The released layouts are unchanged by it (r21).
* Make targets that work at any level. ``make 1g25-endpoints`` groups the worst setup endpoints
  of a placed checkpoint by the registers at their ends (r20 judged the grade's RTL change by
  it). ``make 1g25-picture-spares`` draws the routed grade with its spare cells marked
  (``doc/layout_1g25.png``). ``make 1g25-power-sources`` writes the grade's feed points
  (``signoff/monviso_1g25_bumps.toml``) from its grid.
* The function checks of the ECO level and of the grade on their patched copies, and the early
  check on each copy's synthesized netlist, run in ``make ci`` (``make ci-eco1-function
  ci-eco1-early ci-1g25-function ci-1g25-early``). CI took 15 minutes before these steps were
  added. With them, ``.ci/run`` on a clean clone of ``9195f06`` with an empty HOME passed its 11
  steps in 26 minutes 41 seconds, with a whole sign-off running beside it on the same machine
  (the grade's function checks took 340 s and its early check 143 s).
* A whole ``make release`` at a commit that holds the floorplan-check fix has ended, at
  ``bc070dc`` with 27 of 27 steps passed.

Open in release 1.2:

* The grade starts at 59.1% of the placeable area, not the specification's 53%, because it
  keeps the 1.0 outline that its requirements fix. The floorplan check holds it to 59%.
* Under random TREADY the write buffer's wait assertion in the RTL (at most 10 cycles) fires
  with a wait of 11, on release 1.1 and on the grade alike, with no data error. The plan's
  count (review A2) said 10. The sign-off's simulator builds leave RTL assertions out. The added
  write-buffer bench runs seeds 2 and 6, which keep the assertion quiet, so that bench does not
  show it either.
* The sign-off's rtl check of the grade proved 45,349 of 45,353 compare points. 4 bits of
  ``u_recon.dequant.coefficient_row1`` rest on 20,000 random cycles (r24).
* The statement that the grade's beats leave one cycle later with TREADY at 1 (review G3) was
  seen in simulation, but no run checks departure cycles.
* No metal-only ECO has used the spare cells yet, so the procedure in the specification is
  untried on this block. The spares are RVT only.
* The hand-off view constraints of every level now carry the period and budgets as ``set``
  lines. The packages of releases 1.0 and 1.1 therefore differ in that text from the released
  ones, with the same constraints.
* The added write-buffer bench repeats the locked bench's hook-up of the block (about 70 lines),
  because the locked bench may not change to share it. The library and constraint header of
  ``flow/route.tcl`` still repeats that of ``flow/eco_route.tcl``.

Release 1.3
===========

Release 1.3 is a metal-only fix on the 1.25 GHz grade, the level ``monviso_1g25_eco1``. With
it IRQ_STATUS.ROW sets only while IRQ_ENABLE.ROW is 1. The fix is an RTL patch on the grade's
sources (``eco/row_irq_rtl.patch``), mapped onto one spare NOR2 by ``make 1g25_eco1-layout``
(r29), and the level's locked limits are the grade's, unchanged. It was released by run r31
(``runs/r31_release_1_3.rst``): one ``make release`` on a clean clone of ``793ecbe`` gave
SIGNOFF PASS with the release bars on all four levels in 63 minutes, 36 of 36 steps, with the
layouts of 1.0, 1.1 and 1.2 byte for byte as released (DEF and GDS of 1.3: ``482f01d4149e14f8``,
``e3284f5638cb9d18``). Timing, power and IR equal release 1.2's; the new path has +1663.3 ps of
setup slack at SS and +80.6 ps of hold at FF (r29). Frozen 17 of 17 with no change, no cell
added, removed, moved or resized, 5 nets rerouted, masks V1, M2, V2, M3, V3 and M4 changed.

Closed in release 1.3:

* The lock of the level's limits; the plan's section "Release 1.3: metal-only fix" and its
  review (M1 to M8); the RTL and test patches (r27); the write-buffer wait bound of 12 cycles
  under stream stalls and the assertion patch that sets it (r28); the metal-only stage, the
  sign-off configuration with its frozen table and goals, SIGNOFF PASS (r30, r31), the own checks
  on its layout, the mask list in the hand-off and the integration notes' section.
* The README shortened and these notes; CI in lanes side by side.

Open in release 1.3:

* Fewest masks (review M2): keeping the old trees could leave V3 and M4 as released; not tried.
* Three cases of review M4 have no run: a W1C of ROW at the event's edge, enabling after the
  mark row once ``hresetn`` has risen, and ``irq`` after a write of 0 at the edge with DONE not
  pending.
* Mutants of seeds 1 to 3 (r27) left survivors outside the changed logic with no better test;
  seed 1 catches 83.3%, under the bar of 85%, on this level and on the grade. Survivor 5 (START
  refused during an engine reset while BUSY is 1) is a real gap of the bench. Mended in release 1.4
  by ``eco/survivor_tests.patch`` on both levels: seed 1 catches 27 of 30 (90%), and survivor 5
  has its test (r32).
* The write-buffer count's model and search are scratch scripts, not in the repository, and the
  added bench's seeds 1 to 3 run the same frames in another order (r28). Mended in release 1.4
  (r33).
* The write-buffer wait assertion miss of releases 1.0 to 1.2 stays listed. The grade's
  sign-off runs the added bench with seeds 1 to 4, as release 1.3's does, and its coverage check
  fails on that miss (seeds 1, 3 and 4 at 11 cycles against the bound of 10). The item is a row
  of the sign-off's pending list, so CI counts the grade's function checks as open. At a release
  only the design's own bench binds (r31), and no release run has been made with the row.
* The hand-off session reads the database back from the DEF, so the LEF lists the supply pins
  first and the models and SPEF differ from 1.2's by small amounts; the flow's clock report
  reads a mean clk insertion of 309.2 ps at SS against 304.8 ps (r29).
* The rtl check rests 5 of 45,353 compare points on 20,000 random cycles.
* The open items of release 1.2 other than the untried spare cells still hold.

Release 1.4
===========

Release 1.4 is a power recovery of the 1.25 GHz grade, the level ``monviso_1g25_lp``, a new
base from RTL through the grade's flow with the function of release 1.3 cycle for cycle at the
ports. Its RTL patch (``lp/rtl.patch``) puts clock gates in front of the two line stores and
the fetch buffer, whose SRAM views charge their clock power on every edge whether enabled or
not, and on four register groups that hold for most of a tile (the fetch burst state, the
fetch write word, the engine's shadow configuration and the lanes' kernel copies). The reasons
come from the breakdown of the grade's power by unit and kind (r34) and the measures were judged
at placement (r36). The level's locked limits are the grade's with the goal ``power_mw`` at
most 116.0.

The level signed off with ``--record`` (r38): SIGNOFF PASS, 28 checks, 111.80 mW against 122.17
mW on release 1.3, setup +16.0 ps at SS and hold +4.0 ps at FF, IR 1.76%. 12,423 of 14,578
registers are behind a clock gate (85.2%, against 81.2%), with 94 gates. The SRAM part of the
saving (8.6 mW) rests on the SRAM views' Liberty power and is an estimate; the standard cells
saved 1.7 mW.

Release 1.4 is commit ``99fe6d4``, released by run r40: one ``make release`` on a clean clone
with an empty HOME, which gave SIGNOFF PASS with the release bars on all five levels, with the
layouts of releases 1.0 to 1.3 byte for byte as released and 1.4's as r38, and every level's
own checks passed (scan flush, four-state check, SLVT share, floorplan and chains, clock report,
view check). The release bars leave the added benches out, so the release judges them in a step
of their own for each level that has them: 1.3's and 1.4's passed, and the grade's ended open on
its listed write-buffer wait miss (47 steps passed, 1 open, 0 failed, in 7,410 s). An earlier
release run (r39, at ``9675f66``) did not cover all five levels, and the grade failed there
because its pending row stood under its own name and had nothing under it at a release.
After the tests of release 1.0's control survivors were added (r42, r43), run r44 made the
release again at commit ``638fb51`` in the same way: SIGNOFF PASS with the release bars on all
five levels, every layout byte for byte as r40, the same figures and hand-off files, 47 steps
passed, 1 open, 0 failed, in 8,922 s.

Closed in release 1.4:

* The lock of the level's limits; the power breakdown script and its run record (r34); the
  plan's section "Release 1.4: power recovery" with its budget and its review (P1 to P5); the
  RTL patch and its test patch, with the port compare that shows every port of every bench run
  equal to release 1.3's at every clock edge (r35, r37); the level, its power estimate at
  placement and its sign-off (r36, r38).
* Review finding a: the grade's added bench runs seeds 1 to 4 again, and the write-buffer wait
  assertion miss of releases 1.0 to 1.2 stands as the grade's row in ``signoff/pending``, under
  the name ``monviso_1g25-added`` that the runs judging the added benches take (CI's function
  step, the release's added-bench step). CI counts the grade's function step as open, and the
  release as an open step beside the grade's SIGNOFF PASS (r40). r28 and review A2 say so.
* Finding b: tests for the survivors of the seed draws of releases 1.2 and 1.3
  (``eco/survivor_tests.patch``, r32: seed 1 from 25 to 27 of 30 on the grade and on 1.3, the
  default draw 30 of 30) and of the power patch (``lp/tests.patch``, r37). The survivors left
  have written arguments (equivalent, reachable only by breaking AXI, or changing only when a
  row starts), which r32 and r37 give. Mutants 100 and 107 of release 1.0 (101 and 108 of the
  level's default draw) change only when a row starts; the internal scoreboards of ``make
  bench-probes`` catch them, and they stay outside the sign-off bench, which may not reach
  inside the design. Release 1.4's bench catches both at the ports since r42 and r43: mutant
  100 moves AR requests, and mutant 107 delays a stream beat in one frame of the stall bench.
* Finding c: the write-buffer model and wait search in the repository, checked word for word
  against the RTL, and an added bench whose seed chooses its frames (r33).
* Finding d: one step runner (``scripts/run_steps.py``) for CI and sign-off, which counts steps
  passed, open and failed.
* The one ``make release`` over five levels at one commit (r40), with the record of 1.3 against
  1.4 by kind and unit, and the hand-off package of 1.4.
* After the release (tests only, no RTL or layout input): release 1.4's bench holds the workload
  run's AR requests to release 1.3's cycles (``lp/ar_timing_tests.patch``, r42), which catches
  release 1.0's control survivor 100 at the ports (101 in the level's default draw, control
  from 18 to 19 of 20). Its added stall bench (``lp/stall_timing_tests.patch``, r43) holds the
  cycle in which each stream beat is first offered to release 1.3's in seed 444's frame, with
  bursts held back so that the stencil follows reconstruction, which catches survivor 107 (108
  in the default draw, control 20 of 20). The seeded-frames bench is made by a copy patch of
  the locked bench.
* CI on clean clones with an empty HOME on an idle machine: 16 minutes 13 seconds at
  ``b9d5159``, 19 minutes 11 seconds at ``e71f061`` and 18 minutes 40 seconds at ``fc24f8a``
  (with the stall bench), 14 passed, 1 open (the grade), 0 failed each time.

Open in release 1.4:

* The power recovery stage (``make power``) changed no cell on the level and is not used (r36).
  Global routing of the level leaves three places one track over their reserve, which the
  detailed router closes (r38).
* Survivors 3 and 99 of the power patch's logic rest on written arguments, not proofs (r37).
  The draw of seed 1 on the level caught 24 of 30 before the survivor tests were in its bench
  (r37) and 26 of 30 (control 16 of 20) with them (r41); its other survivors are in the logic of
  release 1.3's, argued in r32; the same with the stall bench (r43). Seeds 2 and 3 were not
  drawn again with the survivor tests.
* The stall bench's check rests on one frame that a random search found (one in about 8,300);
  an early completion of a block row that lets the stencil read a word before it is written was
  not found and is not tested. The tests of survivors 100 and 107 are in release 1.4's bench
  only, and the sign-off's gate-level check does not run the added benches (r43).
* The three cases of review M4, the fewest masks of release 1.3 and the 5 compare points of the
  rtl check on random cycles stay listed. The level's rtl check rests 9 of 45,377 points on
  random cycles in r40 and 8 in r44.
* The bound of 12 cycles for the write-buffer wait rests on the derivation and on a search, not
  on an exhaustive count (r33).
* The grade's write-buffer wait miss stays its listed miss. A whole sign-off of the grade
  without the release bars runs the added bench under the name ``monviso_1g25``, where no row
  stands, and fails on it.

Release 1.5
===========

Release 1.5 is commit ``0e7a7e6``, released by run r55. It has two levels, and both carry the
start fix below.

* ``monviso_wide``, a derivative of release 1.4 for frames of 1 to 64 tiles wide (up to 4,096
  pixels), a new base from RTL on its own outline. Its RTL patch (``wide/rtl.patch``) widens
  GEOMETRY's width field to bits 5:0 and every count of tile columns, and holds 1,024 patches in
  four line stores (13 macros), patch p in store p[1:0] at address p[9:2], each store behind its
  own clock gate. Release 1.4's power measures, the 800 ps clock, the port budgets, the ports and
  their order, the grid's limits and the spare islands stay, and frames of up to 32 tiles keep
  release 1.4's function cycle for cycle at the ports (r46). The plan's section "Release 1.5:
  wide frames" derives the outline, the floorplan, the grid and the budgets, and its review rows
  are W1 to W10. The level's locked limits are the grade's without outline or power goal.
* ``monviso_1g25_lp_eco1``, release 1.4 with the start fix made in metal only on release 1.4's
  routed database, under release 1.4's limits. One spare NOR2 is taken, five nets are routed
  again on M2 to M4, and V1, M2, V2, M3, V3 and M4 change; every cell, its place, the fill and V4
  upwards stay as released (r50).

The start fix (``eco/start_reset_rtl.patch``): the engine captures no start while its reset
flag is up. Before it, a START judged while a short engine reset was still crossing to ``hclk``
got OKAY and ran its frame, which the interface specification drops (section Resets), and the
next START was refused with START_ERROR. The plan's section "Release 1.5: wide frames", Start
across a short engine reset, gives the reason that the fix drops exactly those starts. The
bench test ``start_reset_short`` (``eco/start_reset_tests.patch``) sweeps 180 cases of pulse
width and phase and fails 63 of them without the fix (r51).

Erratum of releases 1.0 to 1.4: they have the fault that the start fix removes. The sweep of
r51 saw it with ``rst_n`` pulses of up to three ``clk`` cycles and a START judged from 0.4 ns
before to at least 2.5 ns after the falling edge, the end of the sweep. Software on those
releases should not write START from the time it has the engine reset asserted until
STATUS.ENGINE_RESET has read 1 and then 0.

Sign-off of the levels, each a whole run with ``--record`` (figures in ``runs/signoff.csv``):

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "``monviso_wide`` (r52)", "``monviso_1g25_lp_eco1`` (r53)"
   "verdict", "SIGNOFF PASS, 28 checks", "SIGNOFF PASS, 30 checks"
   "setup func SS / FF", "+22.5 / +249.7 ps", "+16.0 / +239.0 ps"
   "setup shift SS / FF", "+397.6 / +611.8 ps", "+481.8 / +652.5 ps"
   "hold func FF / SS", "+5.9 / +25.7 ps", "+4.0 / +19.2 ps"
   "static IR, worst rail", "1.81%", "1.76%"
   "power at the workload", "126.74 mW (60.24 mW fixed macro figures)", "111.80 mW"
   "cells after synthesis", "55,551", "55,266 (layout: release 1.4's cells)"
   "frozen, cells added/removed/moved/resized, nets rerouted", "", "17 of 17; 0/0/0/0; 5"
   "coverage lines, branches", "100%, 98.7%", "100%, 98.7%"
   "mutants all, control (own bench)", "100%, 90%", "100%, 90%"

The wide level's routed layout:

.. image:: layout_wide.png

Run r55 made the release: one ``make release`` on a clean clone of ``0e7a7e6`` with an empty
HOME gave SIGNOFF PASS with the release bars on all seven levels, with the layouts of releases
1.0 to 1.4 byte for byte as released and those of the two new levels and their hand-off
packages as in r52 and r53, and every level's own checks passed. The added-bench steps of 1.3,
1.4 and the two new levels passed, and the grade's ended open on its listed miss (67 steps
passed, 1 open, 0 failed, in 8,124 s). The packages are ``build/wide/handoff/`` and
``build/1g25_lp_eco1/handoff/``.

Closed in release 1.5:

* The lock of the wide level's limits, the plan's section with its review (W1 to W10), the
  interface specification's GEOMETRY, and the floorplan script's placement of four stores.
* The wide RTL patch and its test patch with six wide tests in the level's own bench (frames of
  33, 63 and 64 tiles, the edges of a 4,096-pixel frame, a kernel change, the row mark, random
  TREADY, an AXI error and an engine reset, GEOMETRY's bit 5), mutants on the default draw and
  seeds 1 to 3 above the bars, the port compare against release 1.4 with two named reads of
  GEOMETRY's bit 5 (r46).
* The start fix, its test, the grade's metal-only level and the wide level's new layout with no
  congested place at global routing and no router violation (r50, r51), and both levels'
  sign-offs with the project's own checks passed (r52, r53). The port compare against release
  1.4 gives every run of release 1.4's bench identical on the grade's level.
* The placement IR estimate takes each level's macro figures from its limits (r49).
* The interface specification states the row and done event latency, the ERROR and START
  timing, ``irq``, the AXI error latency, ENGINE_RESET, the pending flag, BUSY against DONE,
  the reset width, the address space and the AHB reset window at the ports, and the plan the
  read latency's points and figures.
* Review finding a: the README is short, and its detail is in these notes. Finding b: the cone
  comparison of the ECO patch scripts runs through the team's equivalence checker from
  ``tools/``, with releases 1.1 and 1.3 byte for byte.
* CI runs the four-state check of the wide level and the early check of both new levels. All
  levels are released, so CI runs their bench and coverage, and the release run their mutants.
* The release run over seven levels, its record (r55) and the hand-off packages.

Open in release 1.5:

* A 64-tile frame reads 512.125 cycles per tile over its one interior tile row: from 45 tiles the
  stencil catches up with reconstruction in the first tile row and waits once, 8 cycles, at tile
  row 1. The steady rate is 512 (r46). The power of a 4,096-pixel frame is an estimate, taken
  from the workload's.
* A hand-made mutant that holds reconstruction's read tile column to 5 bits shows at the ports
  only through R beats that were never requested, which AXI forbids; it has no test (r46).
* Bench and coverage were not run under seeds 1 to 3, and the added benches not at gate level.
* The internal scoreboards of ``make bench-probes`` hold the width in 6 bits, so they do not
  read a 64-tile frame; they were not widened, and CI runs them on release 1.0 only.
* The start fix's test runs in RTL simulation (and at gate level in the sign-off's gatesim)
  over 180 cases with an idle engine and the default memory. The two synchronizers' resolution
  in different cycles, a busy engine or slow memory during the short reset, and ``rst_n`` edges
  closer than 13 ps to a ``clk`` edge are not tested. The fewest masks of the metal fix were not
  sought: a fix with nets on M2 and M3 alone exists (r50).
* Found in r53: the IR report in release 1.3's package describes distances to release 1.0's
  feed points, because that level names no feed points of its own for the report. Its sign-off
  IR check read the grade's points and stands. Release 1.3 is left as released.

Building, testing and CI
========================

Every target runs at the sign-off level that ``LEVEL`` names (``monviso`` by default). A level's
period and port budgets are in ``signoff/LEVEL.toml`` and its flow settings in
``flow/levels/LEVEL.mk``. The short name of a level in front of a target runs it there, so
``make eco1-layout`` is ``make LEVEL=monviso_eco1 layout``. Release 1.0 builds in ``build/``, the
other levels in folders of their own below it (``build/eco1/``, ``build/1g25/``).

The test command is ``make ci``, which ``.ci/run`` calls after installing what it needs. It runs the
four-state check on the RTL, the bench with its internal scoreboards, the layout through
placement, equivalence, the early sign-off and the floorplan and scan check of release 1.0, the
early checks of every patched level, the wide level's four-state check, and the bench and
coverage of every level, whose mutants the release run draws. While a level is in work, CI runs
its mutants too. Its 20 steps run in lanes side by side
(``scripts/run_steps.py``, which ``make signoff`` uses as one lane), and it ends with a count of
the steps passed, open and failed. A sign-off step whose failures are all rows of
``signoff/pending`` counts as open and does not fail CI. The grade's function checks are open on
its listed write-buffer wait miss, whose row stands under the name ``monviso_1g25-added``. Every
run of the grade that binds its added benches takes that name, and only its run with the release
bars keeps the level's own name (``-D added=``). On a clean clone of
``529a74d`` with an empty HOME and nothing else running, with every level released, ``.ci/run``
took 8 minutes 30 seconds (the steps 506 s): 19 passed, 1 open (the grade), 0 failed (r56). At
``43f05d5``, with the two levels of release 1.5 still in work and running their mutants, it took
10 minutes 20 seconds (r54), and at ``e6d7fc7``, before the grade's start-fix level, 15 minutes
49 seconds with 17 passed (r48). The clone lay away from the project folder that holds
the locked limits, so its lock checks read not applicable. A run at ``e8df2ff`` with the wide
lane after the layout took 20 minutes 51 seconds, which the lane order then cut.

``make signoff`` rebuilds every level from a clean checkout, runs its whole sign-off, collects
its hand-off package with ``MANIFEST.txt`` (``build/handoff/``, or ``handoff/`` in the level's
folder) and runs the project's own checks on the final layout (scan flush, four-state check,
SLVT share, floorplan and chain check, clock report and view check). ``make release`` does the
same with the release bars, where an open sign-off step counts as failed, and refuses a checkout
with local changes. The release bars leave the added benches out, so the release runs them in a
step of their own for each level that has them (``1g25-added-benches``, ``1g25_eco1-added-benches``,
``1g25_lp-added-benches``: the coverage check without the release bars), which may end open on a
listed miss. Without the release bars the grade's whole sign-off runs its added bench under the
name ``monviso_1g25-added`` and ends open on that miss, which ``make signoff`` counts as an open
step. Its record check reads the figures recorded under that name, which equal the level's own.
A ``make signoff`` on a clean clone of ``f83e905`` gave SIGNOFF PASS on the six other levels,
with every level's own checks passed and the layouts of release 1.5 byte for byte, and the
grade's step, run again once its figures were recorded, ended open (r57). Run it from a clone
beside the project folder that holds the locked limits, or the lock check has nothing to compare
(run r14).
