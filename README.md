# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, rebuilds them
tile by tile, filters them with a programmable symmetric 5x5 kernel in four lanes and streams
the result out on a 64-bit AXI4-Stream, one 64x32 tile every 512 cycles. A 32-bit AHB-Lite port
on its own 500 MHz clock sets the frame and starts it. The block is flat in ASAP7 at 1.1 GHz,
with 48,371 standard cells after synthesis (54,998 placed with scan, tree, buffers and hold
cells, without fill and taps) and 11 SRAM macros.

![Routed layout](doc/layout.png)

The design is **released as 1.0**. `make release` on a fresh clone of commit `cc46180`
(tag `v1.0`, run r15, empty build folder and HOME, RTL frozen at `d23bd91`) gave
**SIGNOFF PASS** with the release bars for the level `monviso`: 29 checks passed, the lock and
record checks included, and frozen, antenna, rebuilt, levels and faults had nothing to judge.
The project's own checks passed on the same layout (9 passed, 0 failed). r15 rebuilt byte for
byte the layout of run r13 (`make signoff` with the record option at `709bee3`), and every
sign-off figure of r15 equals r13's, so the table gives both. See `runs/r15_release.rst` (with
the hand-off package's manifest) and `runs/r13_signoff.rst`.

| Target (the specification's) | Limit | Measured (r13, r15) |
|---|---|---|
| Engine clock, setup at SS | 909 ps | +23.3 ps slack (func); +532.9 ps (shift) |
| Hold at FF and SS | >= 0 | +6.4 ps at FF, +16.7 ps at SS, both modes |
| Setup / hold uncertainty, OCV | 27 ps / 8 ps, 5% | in both SDC files, held by sign-off's sdc check |
| Port budgets | AXI 360 ps, stream out 410 ps, TREADY 360 ps, AHB 1,000 ps | met; port skew 16.1 ps |
| Throughput | one tile per 512 cycles | 512.0 (bench `tile_cycles`, interior tile rows) |
| SLVT share | at most 32% of cells | 8.5% of the final netlist (own check) |
| Signal routing | M1 to M7, M8/M9 power only | signals on M2 to M7, no router violation |
| Static IR drop | 3% at 1.25 times the workload power (2.4% at it) | 1.98% (13.89 mV on VSS) at 101.68 mW, 2.48% scaled to 1.25 times; an upper bound on the macros' stated power |
| Starting utilization | 53% | 52.4% of the placeable area (68.6% with macros, sign-off's `utilisation_pct`) |
| Outline | about 1.4:1, fixed at RTL freeze | 217.728 x 155.520 um (1.40:1, 33,861 um2; goal at most 33,862) |
| DRC / LVS | kit deck, no class of error beyond a stock block's | 0 judged markers / pass |
| Coverage / mutants | 90% lines and branches / 85% and 70% | 100% and 99.1% / 100% and 90% (control) |

## Status

RTL freeze: the RTL is frozen at commit `d23bd91`. The outline is fixed in `flow/flow.mk`
(core 213.408 x 151.200 um, die 217.728 x 155.520 um, 33,861 um2). Later RTL changes need a
reason from a report, a review or a failing test; none was made after the freeze.

Release 1.0: commit `cc46180`, tagged `v1.0`, released by run r15. The commits after it
change only documents and run records, and the ECO stage's hold margin, which the release
layout does not use.
`make release` refuses a checkout with local changes; run it from a clone beside the project
folder that holds the locked limits, or the lock check has nothing to compare (run r14 at
`ecfe0fe`, `runs/r14_release_trial.rst`).

Closed:
- Specification (`doc/plan.rst`, with the cause of the 52.4% starting utilization in its
  floorplan section), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`), the bit-exact model (`model/`) and its committed cases
  (`tests/cases/`).
- Full RTL at full size: four lanes of nine multipliers, eight window banks, two line stores
  and the fetch buffer, with clock gates on the lanes, banks, seam rows and output FIFO.
- Self-checking bench of 12 runs, all passing on the RTL and on both netlists, and internal
  scoreboards bound into the RTL runs (`make bench-probes`): bank writes against the model's
  pixels before any read, the write buffer's oldest-first order, drained block rows, and the
  row schedule of 15, 16 and 17 cycles.
- Synthesis, floorplan, scan (16 chains, ordered by placement and clock gate), power grid to
  M9, placement, clock tree, routing, GDS and hand-off views, each a scripted stage driven by
  `make`. The GDS is written without a stream date, so a rebuild repeats it byte for byte.
- Hold repair by cause (`runs/r12_hold_cells.rst`): 470 hold cells (28.6 um2) against 1,994
  (151.5 um2) in r08, after ordering the chains by clock gate and using the kit's delay cells.
- An ECO stage (`make eco`), run on the signed-off database with nothing to repair
  (`runs/r10_eco.rst`) and with a wider hold margin that made it repair (`runs/r16_eco_repair.rst`).
- Integration notes (`doc/integration.rst`), the IR report with its maps (`doc/ir/`), and a
  check of the hand-off views against the flat block (`make check-views`).
- Whole sign-off with SIGNOFF PASS (r13), and release 1.0 with the release bars (r15);
  `signoff/pending` is empty, so it is not committed.

Open and known weaknesses:
- Two control mutants of the sign-off's mutants check survive (18 of 20 caught, above the 70%
  bar); all 12 bench runs tried both in r13, the `write_buffer` run (buffer held full, stream
  stalled) included, and no run's output changed. Mutant 100 inverts `beat >= 6` in the
  first-column prefetch of `rtl/stencil_ctrl.sv`, so the prefetch of the next row's side words
  moves to the first beats of the row. By our reading of the RTL this changes when the read is
  issued, not which words are read, and the row schedule absorbs it. Mutant 107 inverts the
  block-row tag of write-buffer entry 6 in `rtl/write_buffer.sv`, an entry that is filled only
  when seven words wait at once. By our reading, a misjudged row is released early or late by
  the cycles that entry 6 waits, and no run made the stencil read that word in those cycles.
  The internal scoreboards of `make bench-probes` catch both (107 in nine runs, 100 in the
  `write_buffer` run), but the sign-off's bench sees only the ports, and we found no
  port-level stimulus that reaches them.
- The IR figure rests on the macros' Liberty power plus the specification's macro figures
  (68.89 mW against the specification's 41 mW), and on an assumed 4 x 3 bump array centred on
  the die, since the chip's bump grid is not known. The worst drop sits in the bottom corners
  beside the outer banks (`doc/ir/`).
- The SRAMs have typical-only models and no layout: their timing, power and IR figures are
  estimates, and DRC and LVS treat them as black boxes.
- The scan flush tests shift only, not capture; there is no fault coverage figure.
- The sign-off's DRC deck ran on 71 of the die's 352 windows in r13 and r15, as the sign-off
  command draws them; the other windows were not run.
- The four-state check runs one frame size, one clock phase and one reset point in each of
  its five phases, with zero-delay cells. It resets no domain during the START capture and does
  not drop `hresetn` in the middle of an AHB transfer.
- The view check found three things that a top must observe (`doc/integration.rst`, Port
  timing): the models need propagated clocks, their clock-to-output arcs carry no derate, and
  the `rst_n` setup arc reads about 250 ps optimistic at SS. `monviso.sdc` in the hand-off
  package refers to internal register pins and serves flat chip-level timing only.
- The ECO stage's repairs were exercised once, on a copy of the release layout with a 10 ps hold
  margin (r16: 47 hold cells, 94 nets routed again, no router violation; sign-off's slack,
  electrical, routing and placement checks passed on it). No whole sign-off has judged an ECO
  layout, and no ECO has had a setup or slew miss to repair.
- The locked limits give 102,000 cells as the planned size, twice the specification's
  51,000. The design counts 48,371 after synthesis, within 1.5 times either figure.
- No chip-level integration has read the hand-off views yet.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it (about 12
minutes). It runs, one step at a time: the sign-off command's function checks (lock, design,
bench, coverage, mutants); the bench on the RTL with the internal scoreboards
(`make bench-probes`); the four-state check on the RTL (`make xcheck-rtl`); the layout flow
through placement with the scan chains stitched; the equivalence of that netlist with the RTL;
`signoff run --early` on the placed design; and the floorplan and scan check. It ends with a
pass and fail count.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs
the whole sign-off, collects the hand-off package (`make handoff-views`, into
`build/handoff/` with `MANIFEST.txt`), then runs the project's own checks on the final layout:
the scan flush through every chain, the four-state check on the routed netlist (idle, a frame
with bus traffic, and a reset of each domain and of both in mid-frame), the SLVT share, the
floorplan, pin-order and chain check on the routed DEF, the clock skew and insertion report,
and the check of the hand-off views (`make check-views`). `make release` does the same with the
release bars, and refuses a checkout with local changes. `make eco` runs the ECO stage on the
routed database, and `make ir-report IR_RUN="..."` renews `doc/ir/` from the last sign-off run.

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (for the layout
picture), Python 3 with the klayout module (for the GDS) and the four tools that
`tools/README.rst` lists with their versions and the steps they run.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `monviso` |
| `tb/` | testbench, macro and cell models for simulation |
| `model/` | bit-exact reference model and its checks |
| `tests/cases/` | test inputs generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stage scripts, pin order and make includes |
| `scripts/` | analysis and check scripts |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `tools/` | tool-specific make include, synthesis script and versions |
| `runs/` | run table (`runs.csv`), recorded sign-off figures and run records |
| `doc/` | specification, interface, design review, layout picture, IR maps |
