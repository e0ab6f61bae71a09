# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, rebuilds them
tile by tile, filters them with a programmable symmetric 5x5 kernel in four lanes and streams
the result out on a 64-bit AXI4-Stream, one 64x32 tile every 512 cycles. A 32-bit AHB-Lite port
on its own 500 MHz clock sets the frame and starts it. The block is flat in ASAP7 at 1.1 GHz,
with 48,371 standard cells after synthesis (56,377 placed with scan, tree, buffers and taps)
and 11 SRAM macros.

![Routed layout](doc/layout.png)

The design is **signed off**. `make signoff` on a clean checkout of commit `2d06a58` (run
r09, RTL frozen at `d23bd91`) rebuilt the layout byte for byte as in the recorded run r08 and
gave **SIGNOFF PASS** for the level `monviso`: 29 checks passed, the record check included,
and frozen, antenna, rebuilt, levels and faults had nothing to judge. The project's own
checks passed on the same layout (7 passed, 0 failed). See `runs/r07_signoff_pass.rst` and
`runs/r09_clean_signoff.rst`; the figures below are those of r08 and r09, which agree. The
later commit `e10c354` only shared the late stages' corner setup and rebuilt the routed DEF byte
for byte.

| Target (the specification's) | Limit | Measured (r08, r09) |
|---|---|---|
| Engine clock, setup at SS | 909 ps | +22.0 ps slack (func); +537.9 ps (shift) |
| Hold at FF and SS | >= 0 | +3.9 ps at FF, +15.2 ps at SS, both modes |
| Setup / hold uncertainty, OCV | 27 ps / 8 ps, 5% | in both SDC files, held by sign-off's sdc check |
| Port budgets | AXI 360 ps, stream out 410 ps, TREADY 360 ps, AHB 1,000 ps | met; port skew 11.0 ps |
| Throughput | one tile per 512 cycles | 512.0 (bench `tile_cycles`, interior tile rows) |
| SLVT share | at most 32% of cells | 9.1% of the final netlist (own check) |
| Signal routing | M1 to M7, M8/M9 power only | signals on M2 to M7, no router violation |
| Static IR drop | 3% at 1.25 times the workload power (2.4% at it) | 2.02% (14.15 mV on VSS), an estimate on the macros' stated power |
| Starting utilization | 53% | 52.4% of the placeable area (69.0% with macros, sign-off's `utilisation_pct`) |
| Outline | about 1.4:1, fixed at RTL freeze | 217.728 x 155.520 um (1.40:1) |
| DRC / LVS | kit deck, no class of error beyond a stock block's | 0 judged markers / pass |
| Coverage / mutants | 90% lines and branches / 85% and 70% | 99.4% and 98.4% / 100% and 85% |

## Status

RTL freeze: the RTL is frozen at commit `d23bd91`. The outline is fixed in `flow/flow.mk`
(core 213.408 x 151.200 um, die 217.728 x 155.520 um, 33,861 um2). Later RTL changes need a
reason from a report, a review or a failing test.

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`, the plan's findings, four further cases and six found while
  building), the bit-exact model (`model/`) and its committed cases (`tests/cases/`).
- Full RTL at full size: four lanes of nine multipliers, eight window banks, two line stores
  and the fetch buffer, with clock gates on the lanes, banks, seam rows and output FIFO.
- Self-checking bench of 11 runs, all passing on the RTL and on both netlists.
- Synthesis, floorplan, scan (16 chains), power grid to M9, placement, clock tree, routing,
  GDS and hand-off views, each a scripted stage driven by `make`.
- Whole sign-off in both modes with SIGNOFF PASS (r08, and r09 from a clean checkout);
  `signoff/pending` is empty, so it is not committed.

Open and known weaknesses:
- Three mutants survive within the bars: the write buffer's age order, one entry's block-row
  tag, and the earliest beat of the first-column prefetch. The first two need a bank-conflict
  pattern that no run produced; the third changes only timing, never data.
- The IR figure rests on the specification's macro powers and an assumed 4 x 3 bump array
  centred on the die, since the chip's bump grid is not known. The worst drop sits in the
  bottom corners beside the outer banks (`doc/ir/`).
- The scan flush tests shift only, not capture. The four-state check runs an idle bus only.
- The bench's check that a configuration write behind START waits for the acknowledge
  assumes the first AXI read comes about 3 cycles after the frame starts.
- The locked limits give 102,000 cells as the planned size, twice the specification's
  51,000. The design counts 48,371, within 1.5 times either figure.
- Hand-off views are written by `make handoff`; `make handoff-views` collects them with the
  GDS, pin order, scan chains and IR maps into `build/handoff/`. No chip-level integration has
  read them yet.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it (about 14
minutes). It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the layout flow through global placement with the scan chains stitched, the
equivalence of that netlist with the RTL, `signoff run --early` on the placed design, and the
floorplan and scan check, and ends with a pass and fail count.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, runs
the whole sign-off, then the project's own checks on the final layout: the scan flush through
every chain, a four-state run in which no control output is unknown after reset, the SLVT
share, the floorplan, pin-order and chain check on the routed DEF, and the clock skew and
insertion report.

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed
off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator,
Python 3 and the four tools that `tools/README.rst` lists with their versions and the steps
they run.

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
