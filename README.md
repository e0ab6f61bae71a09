# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, rebuilds them
tile by tile, filters them with a programmable symmetric 5x5 kernel in four lanes and streams
the result out on a 64-bit AXI4-Stream, one 64x32 tile every 512 cycles. A 32-bit AHB-Lite port
on its own 500 MHz clock sets the frame and starts it. The block is flat in ASAP7 at 1.1 GHz,
with 48,371 standard cells after synthesis (54,998 placed with scan, tree, buffers and hold
cells, without fill and taps) and 11 SRAM macros.

![Routed layout of release 1.1, the cells of the ECO in red](doc/eco1_patch.png)

Release 1.1 adds a row-mark interrupt (ROW_MARK at 0x034, IRQ_STATUS.ROW and IRQ_ENABLE.ROW),
so that software learns when a chosen tile row has left the block. It is made as a functional
ECO on the routed database of release 1.0: the 1.0 RTL, bench and scripts stay as they are,
the RTL and test changes are patches in `eco/`, and the ECO stage copies the changed logic
into the 1.0 layout without moving a start cell. The picture marks its 360 new cells in red
(release 1.0 alone: `doc/layout.png`).

The design is **released as 1.1**. `make release` on a fresh clone of commit `bce8511` (run r19, empty build folder and HOME) gave **SIGNOFF PASS** with the release bars on
both levels: `monviso` (release 1.0, 29 checks) and `monviso_eco1` (the ECO, 31 checks, the
lock, record, frozen and rebuilt checks included). The project's own checks passed on both
layouts (18 passed, 0 failed). r19 rebuilt the 1.0 layout byte for byte as r13 and r15 and the
ECO layout as r18 (`make signoff` with the record option at `631e105`), and its figures equal
r18's (`runs/r19_release_1_1.rst`, with the 1.1 package's manifest and the before-and-after
table). In r18 the ECO level had failed only its gate simulation, through a race in the bench's
AHB reset check, which the test patch mended (`runs/r18_signoff_eco1.rst`).

| Target (the specification's) | Limit | 1.0 (r13, r15, r18, r19) | 1.1 (r18, r19) |
|---|---|---|---|
| Engine clock, setup at SS | 909 ps | +23.3 ps slack (func); +532.9 ps (shift) | +23.3 ps (func); +531.7 ps (shift) |
| Hold at FF and SS | >= 0 | +6.4 ps at FF, +16.7 ps at SS | +6.3 ps at FF, +17.0 ps at SS |
| Setup / hold uncertainty, OCV | 27 ps / 8 ps, 5% | in both SDC files, held by sign-off's sdc check | same constraints |
| Port budgets | AXI 360 ps, stream out 410 ps, TREADY 360 ps, AHB 1,000 ps | met; port skew 16.1 ps | met; port skew 16.0 ps |
| Throughput | one tile per 512 cycles | 512.0 (bench `tile_cycles`, interior tile rows) | 512.0 |
| SLVT share | at most 32% of cells | 8.5% of the final netlist (own check) | 8.6% |
| Signal routing | M1 to M7, M8/M9 power only | signals on M2 to M7, no router violation | M8, M9, V8 unchanged (frozen check) |
| Static IR drop | 3% at 1.25 times the workload power (2.4% at it) | 1.98% (13.89 mV on VSS) at 101.68 mW | 1.99% (13.90 mV) at 101.75 mW |
| Starting utilization | 53% | 52.4% of the placeable area (68.6% with macros, sign-off's `utilisation_pct`) | 68.7% with macros |
| Outline | about 1.4:1, fixed at RTL freeze | 217.728 x 155.520 um (1.40:1, 33,861 um2; goal at most 33,862) | unchanged |
| DRC / LVS | kit deck, no class of error beyond a stock block's | 0 judged markers / pass | 0 judged markers / pass |
| Coverage / mutants | 90% lines and branches / 85% and 70% | 100% and 99.1% / 100% and 90% (control) | 100% and 99.1% / 100% and 90% |
| ECO size (the ECO section's bounds) | cells added 400, removed 100, nets rerouted 1,200 | | 360 added, 78 removed, 0 moved, 939 nets rerouted |

Release 1.0 stays as it was released: `make release` on a fresh clone of commit `cc46180`
(run r15, empty build folder and HOME, RTL frozen at `d23bd91`) gave SIGNOFF PASS
with the release bars, 29 checks, the lock and record checks included, and the project's own
checks passed (`runs/r15_release.rst`, with the hand-off package's manifest).

## Status

RTL freeze: the RTL is frozen at commit `d23bd91`. The outline is fixed in `flow/flow.mk`
(core 213.408 x 151.200 um, die 217.728 x 155.520 um, 33,861 um2). Later RTL changes need a
reason from a report, a review or a failing test; none was made after the freeze. The change of
release 1.1 is a patch in `eco/` that make applies to a copy, not an edit of `rtl/`.

Release 1.0: commit `cc46180`, released by run r15. Its RTL, bench, layout
scripts and routed database are frozen; `make` still rebuilds that database byte for byte
(r18), and the lock holds its `rtl/` and `tb/`.

Release 1.1: commit `bce8511`, released by run r19. The commits after it change
only documents, run records, the report of the ECO's changes (`make eco1-changes`), which
builds nothing, and two clean-ups of the ECO scripts after which `make eco1-layout` gave the
released DEF and GDS again. It is the ECO level `monviso_eco1` (`signoff/monviso_eco1.toml`,
with the same locked limits, a frozen table against the 1.0 routed database and goals on the
patch size). `make signoff` builds and judges each level in turn. The specification's section
Release 1.1: row-mark ECO gives the patch's logic, crossing, cells, scan and clock handling;
the review of the change is in `doc/design_review.rst` (E1 to E9).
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
- Release 1.1 as an ECO (`runs/r17_eco1_stage.rst`, `runs/r18_signoff_eco1.rst`): the RTL and
  test patches in `eco/`, the change in the interface specification and the specification's
  ECO section, its review (E1 to E9), the computed patch (35 new and 10 changed registers, 290
  gates copied, 47 reused, 78 removed), placed with every start cell locked, the new registers
  in the scan chains of their clock and on existing clock leaves, only touched nets routed
  again, and the project's own checks on the ECO layout (scan flush, four-state check, SLVT
  share, floorplan and chain check, clock report, view check), all passing in r18 and r19.
- Whole sign-off of both levels with SIGNOFF PASS and the release bars (r19), hand-off
  package of release 1.1 (`build/eco1/handoff/`).
- The timing models of 1.1 give the `rst_n` setup arc as the flat bound counts it, and the
  view check compares it (within 0.2 ps at SS and FF on the ECO layout).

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
- The view check found two things that a top must observe (`doc/integration.rst`, Port
  timing): the models need propagated clocks, and their clock-to-output arcs carry no derate.
  A top that times the `rst_n` release as an input clocked by `clk`, rather than by the
  block's bound, reads the new arc pessimistic by the reset flops' clock insertion.
  `monviso.sdc` in the hand-off package refers to internal register pins and serves flat
  chip-level timing only.
- Release 1.1 sets IRQ_STATUS.ROW in every frame at the reset MARK of 0, as the change
  request's register table fixes; three exact expectations of the 1.0 bench had to follow the
  new bits (review E1). The sign-off takes at most 12 bench runs, so the row-mark cases run as
  parts of the existing runs, not as runs of their own.
- Mutants on the patched RTL: the sign-off's draw caught every mutant in the changed files.
  Three further draws (seeds 2 to 4) left one survivor there, in 1.0 logic that the patch only
  moved (`s_ahb_hrdata` also loads during writes); the interface leaves HRDATA open during
  writes, so no test was added.
- The router moved the wires of neighbouring nets to make room for the ECO's nets, so the
  frozen check counts 939 rerouted nets where the stage touched 611; no option of the router
  holds other wires.
- The ECO stage repaired setup and slew on its own cells only; the AHB input arcs of the 1.1
  models lengthened (worst setup arc 600.1 ps at SS against 493.6 ps in 1.0) through the new
  read logic, still within the 1,000 ps budget.
- The locked limits give 102,000 cells as the planned size, twice the specification's
  51,000. The design counts 48,371 after synthesis, within 1.5 times either figure.
- No chip-level integration has read the hand-off views yet.

## Building and testing

Every target runs at one sign-off level, which `LEVEL` names: `monviso` (release 1.0, the
default), `monviso_eco1` (release 1.1) or `monviso_1g25` (the 1.25 GHz grade). A level's period
and port budgets are in its configuration `signoff/LEVEL.toml`, and its flow settings in
`flow/levels/LEVEL.mk`: the layout kind (the full flow, or an ECO on the routed database of a
start level), the patches of its source copy, and its placement and spare-cell settings. Release
1.0 builds in `build/`, the others in `build/eco1/` and `build/1g25/`. The short name of a level
in front of a target runs it there, so `make eco1-layout` is `make LEVEL=monviso_eco1 layout`
and `make 1g25-final` lays the grade out to GDS. The grade is laid out from RTL with the full
flow, from a copy patched with `eco/` and `grade/rtl.patch`, and its design description gives
every bench run its 800 ps clock (`+period_ns=0.8`).

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs, one step
at a time: the sign-off command's function checks (lock, design, bench, coverage, mutants); the
bench on the RTL with the internal scoreboards (`make bench-probes`); the four-state check on the
RTL (`make xcheck-rtl`); the function checks of the ECO level and of the grade on their patched
copies and the early check on each copy's synthesized netlist (`make ci-eco1-function
ci-eco1-early ci-1g25-function ci-1g25-early`); the layout flow through placement with the scan
chains stitched; the equivalence of that netlist with the RTL; `signoff run --early` on the
placed design; and the floorplan and scan check. It ends with a pass and fail count. CI took 15
minutes before the grade's steps were added, and these should add about seven, as the ECO
level's took in r19.

`make signoff` rebuilds every level from a clean checkout: release 1.0 to GDS and the hand-off
views, then the ECO on its routed database, then the grade. For each level it runs the whole
sign-off, collects the hand-off package (`build/handoff/`, `build/eco1/handoff/` and
`build/1g25/handoff/`, each with `MANIFEST.txt`) and runs the project's own checks on the final
layout: the scan flush through every chain, the four-state check on the routed netlist (idle, a
frame with bus traffic, and a reset of each domain and of both in mid-frame), the SLVT share, the
floorplan, pin-order and chain check on the routed DEF, the clock skew and insertion report, and
the check of the hand-off views. `make release` does the same with the release bars, and refuses
a checkout with local changes.
`make eco` runs the hold and slew repair stage on the routed database, `make eco1-layout` the
ECO of release 1.1 alone, `make eco1-patch-paths` times the paths through its new cells, and
`make ir-report` and `make eco1-ir-report` (with `IR_RUN="..."`) renew `doc/ir/` from a
sign-off run of either level.

Besides the sign-off command, the ECO's patch computation runs Yosys (`tools/README.rst`).

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD (for the layout
picture), Python 3 with the klayout module (for the GDS) and the four tools that
`tools/README.rst` lists with their versions and the steps they run.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; top `monviso` |
| `eco/` | RTL and test patches of release 1.1 against 1.0 |
| `tb/` | testbench, macro and cell models for simulation |
| `model/` | bit-exact reference model and its checks |
| `tests/cases/` | test inputs generated by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stage scripts, pin order, make includes and the levels' settings (`levels/`) |
| `scripts/` | analysis and check scripts |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `tools/` | tool-specific make include, synthesis script and versions |
| `runs/` | run table (`runs.csv`), recorded sign-off figures and run records |
| `doc/` | specification, interface, design review, layout picture, IR maps |
