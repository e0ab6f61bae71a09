# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, rebuilds them
tile by tile, filters them with a programmable symmetric 5x5 kernel in four lanes and streams
the result out on a 64-bit AXI4-Stream, one 64x32 tile every 512 cycles. A 32-bit AHB-Lite port
on its own 500 MHz clock sets the frame and starts it. The block is flat in ASAP7 with 11 SRAM
macros, in three releases:

| Release | Level | Engine clock | Made as | Cells after synthesis | Released by |
|---|---|---|---|---|---|
| 1.0 | `monviso` | 1.1 GHz (909 ps) | RTL to GDS | 48,371 | run r15, commit `cc46180` |
| 1.1 | `monviso_eco1` | 1.1 GHz | functional ECO on the 1.0 database (row-mark interrupt) | 48,827 | run r19, commit `bce8511` |
| 1.2 | `monviso_1g25` | 1.25 GHz (800 ps) | new base from RTL, with the function of 1.1 | 55,387 | run r25, commit `8f3dd23` (one own check at `5155607`) |

![Routed layout of release 1.2, the 1.25 GHz grade, with its spare-cell islands in red](doc/layout_1g25.png)

Release 1.2 is a faster grade of the same block for a SoC whose network runs at 1.25 GHz. It
takes the RTL of release 1.1 with one change of its own (`grade/rtl.patch`: each lane
multiplier in three stages), tighter port budgets, a denser M8 and M9 grid for its higher power,
and 654 spare cells in 65 islands (red above) for later metal-only fixes. Its plan is the
specification's section Release 1.2: 1.25 GHz grade. Releases 1.0 and 1.1 stay as they were
released, and `make` rebuilds their layouts byte for byte (runs r21 and r25).

The design is **released as 1.2**. `make release` on a fresh clone of commit `8f3dd23` (run r25,
empty build folder and HOME, beside the locked limits) gave **SIGNOFF PASS** with the release
bars on all three levels: `monviso` (29 checks), `monviso_eco1` (31) and `monviso_1g25` (29), with
the 1.0 and 1.1 layouts byte for byte as released and the grade's as r24's. Of the run's 27 make
steps 26 passed, and one did not run: the ECO level's floorplan check was called without a
starting utilization. Commit `5155607` mends that call, and the check then passed on r25's ECO
layout. A second release run at `f56595c` (r26) passed every step of 1.0 and 1.1, that check
included, and rebuilt all three layouts byte for byte, but its grade sign-off had not ended with
the session (`runs/r25_release_1_2.rst`, with the 1.1 against 1.2 table and the grade's
manifest). The grade first passed its whole sign-off
in r24 at `19830ae`.

| Target (the specification's) | Limit 1.0 and 1.1 / 1.2 | 1.0 (r15, r19, r25) | 1.1 (r19, r25) | 1.2 (r24, r25) |
|---|---|---|---|---|
| Engine clock, setup at SS | 909 ps / 800 ps | +23.3 ps (func), +532.9 ps (shift) | +23.3 ps, +531.7 ps | +19.1 ps, +480.6 ps |
| Hold at FF and SS | >= 0 | +6.4 ps at FF, +16.7 ps at SS | +6.3 ps, +17.0 ps | +5.2 ps, +26.8 ps |
| Setup / hold uncertainty, OCV | 27 ps / 8 ps, 5% | in both SDC files, held by sign-off's sdc check | same | same |
| AXI4 read in and out | 360 ps / 320 ps | met | met | met |
| Stream outputs, TREADY | 410 and 360 ps / 360 and 320 ps | met; port skew 16.1 ps | met; 16.0 ps | met; 12.0 ps |
| AHB-Lite | 1,000 ps | met | met | met |
| Throughput | one tile per 512 cycles | 512.0 (bench `tile_cycles`) | 512.0 | 512.0, 5 Gpixel/s |
| SLVT share | at most 32% of cells | 8.5% (own check) | 8.6% | 7.6% |
| Signal routing | M1 to M7, M8/M9 power only | signals on M2 to M7, no router violation | M8, M9, V8 unchanged (frozen check) | signals on M2 to M7, no router violation |
| Static IR drop at the workload | 2.4% (3% at 1.25 times) | 1.98% at 101.68 mW | 1.99% at 101.75 mW | 1.77% at 122.17 mW |
| Starting utilization | 53% / the 1.0 outline | 52.4% of the placeable area (68.6% with macros) | 68.7% with macros | 59.1% (72.5% with macros) |
| Outline | about 1.4:1, at most 33,862 um2 | 217.728 x 155.520 um (1.40:1, 33,861 um2) | unchanged | unchanged |
| DRC / LVS | kit deck, no class of error beyond a stock block's | 0 judged markers / pass | 0 / pass | 0 / pass |
| Coverage / mutants | 90% / 85% and 70% | 100% and 99.1% / 100% and 90% (control) | same | 100% and 99.1% / 100% and 90% (85% by the locked bench alone) |
| ECO size | 400 added, 100 removed, 1,200 nets | | 360, 78, 939 | |
| Cells | 102,000 (locked ceiling) | 48,371 | 48,827 | 55,387 |

## Status

RTL freeze: the RTL is frozen at commit `d23bd91`. The outline is fixed in `flow/flow.mk`
(core 213.408 x 151.200 um, die 217.728 x 155.520 um, 33,861 um2). The changes of releases 1.1
and 1.2 are patches in `eco/` and `grade/` that make applies to copies, not edits of `rtl/`.

Release 1.0: commit `cc46180`, released by run r15 (`runs/r15_release.rst`). Its RTL and bench
are frozen, and the lock holds its `rtl/` and `tb/`. Its layout scripts are now shared with the
other levels and may change only where its routed database stays byte for byte the same: after
the level variable came in, an empty build folder gave its DEF and GDS again (r21 and r25,
sha256 `6c3078e92b59a9e7` and `d0e83bd3c5333f13`).

Release 1.1: commit `bce8511`, released by run r19 (`runs/r19_release_1_1.rst`). It is the ECO
level `monviso_eco1`, with the same locked limits, a frozen table against the 1.0 routed
database and goals on the patch size. The specification's section Release 1.1: row-mark ECO
gives the patch, and the review of the change is in `doc/design_review.rst` (E1 to E9). Its DEF
and GDS came out byte for byte again in r21 and r25 (`4c6095e372f78b77`, `e06f9c0451273010`).

Release 1.2: the grade `monviso_1g25` (`signoff/monviso_1g25.toml` with the grade's locked
limits). The trial of r20 placed the 1.1 RTL unchanged at 800 ps within 5% of the period and
named the lane multipliers as the worst class, so the grade's patch pipelines them
(`runs/r20_grade_trial.rst`). r22 and r23 found and mended the IR drop (2.58% on the 1.0 grid,
1.77% to 1.81% on the closer upper straps), and r24 is its first whole sign-off. The review of
the grade's section is in `doc/design_review.rst` (G1 to G4), its integration notes in
`doc/integration.rst` and its IR report in `doc/ir_1g25/`.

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
- The 1.25 GHz grade (release 1.2): the lock of its limits, the specification's section with its
  targets, RTL change, constraints, floorplan, IR plan, SLVT budget and spare cells, the review
  of that section (G1 to G4), the trial (r20), the grade's RTL patch with mutants run on it and
  an added write-buffer bench for a survivor, spare cells, the denser upper grid, the whole
  sign-off with SIGNOFF PASS (r24), the project's own checks on its layout, its hand-off views,
  integration notes and IR report.
- One set of make rules and stage scripts for the three levels (`LEVEL`), one SDC per mode with
  the period and budgets as variables of the level, and one routed-ECO script that both ECO
  stages source; the released layouts are unchanged by it (r21).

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
- The grade starts at 59.1% of the placeable area, not the specification's 53%, because it
  keeps the 1.0 outline that its requirements fix; the floorplan check holds it to 59%.
- Under random TREADY the write buffer's wait assertion in the RTL (at most 10 cycles) fires
  with a wait of 11, on release 1.1 and on the grade alike, with no data error; the plan's
  count (review A2) said 10. The sign-off's simulator builds leave RTL assertions out. The
  added write-buffer bench runs seeds 2 and 6, which keep the assertion quiet, so that bench
  does not show it either.
- The sign-off's rtl check of the grade proved 45,349 of 45,353 compare points; 4 bits of
  `u_recon.dequant.coefficient_row1` rest on 20,000 random cycles (r24).
- The statement that the grade's beats leave one cycle later with TREADY at 1 (review G3) was
  seen in simulation but no run checks departure cycles.
- No metal-only ECO has used the spare cells yet, so the procedure in the specification is
  untried on this block; the spares are RVT only.
- The hand-off view constraints of every level now carry the period and budgets as `set`
  lines; the packages of releases 1.0 and 1.1 therefore differ in that text from the released
  ones, with the same constraints.
- The added write-buffer bench repeats the locked bench's hook-up of the block (about 70 lines),
  because the locked bench may not change to share it; the library and constraint header of
  `flow/route.tcl` still repeats that of `flow/eco_route.tcl`.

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
minutes before the grade's steps were added. With them, `.ci/run` on a clean clone of
`9195f06` with an empty HOME passed its 11 steps in 26 minutes 41 seconds, with a whole
sign-off running beside it on the same machine (the grade's function checks took 340 s and its
early check 143 s).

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

`make 1g25-endpoints` groups the worst setup endpoints of a level's placed checkpoint by the
registers at their ends (r20 judged the grade's RTL change by it), `make 1g25-picture-spares`
draws the routed grade with its spare cells marked (`doc/layout_1g25.png`), and `make
1g25-power-sources` writes the grade's feed points (`signoff/monviso_1g25_bumps.toml`) from its
grid; each works at any level.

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
