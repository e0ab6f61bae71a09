# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, filters them with
a programmable symmetric 5x5 kernel in four lanes and streams 64x32 tiles out on a 64-bit
AXI4-Stream, one every 512 cycles. A 32-bit AHB-Lite port on its own 500 MHz clock sets the
frame and starts it. The block is flat in ASAP7 with 11 SRAM macros.

![Routed layout of release 1.4, the 1.25 GHz grade with its power recovery, with its spare-cell islands in red](doc/layout_1g25_lp.png)

## Releases

- **1.0** (`monviso`, 909 ps, RTL to GDS): released by run r15 at commit `cc46180`.
- **1.1** (`monviso_eco1`, 909 ps, the row-mark interrupt as a functional ECO on the 1.0
  database): released by run r19 at commit `bce8511`.
- **1.2** (`monviso_1g25`, 800 ps, a new base from RTL with the function of 1.1): released by
  run r25 at commit `8f3dd23`, with one own check passed at `5155607`. A whole `make release`
  at `bc070dc` passed 27 of 27 steps.
- **1.3** (`monviso_1g25_eco1`, a metal-only fix on the 1.2 database, so that IRQ_STATUS.ROW
  sets only while IRQ_ENABLE.ROW is 1): signed off by run r31, one `make release` at commit
  `793ecbe` that gave SIGNOFF PASS on all four levels with 1.0 to 1.2 byte for byte. One spare
  NOR2, 5 nets rerouted, masks V1, M2, V2, M3, V3 and M4 changed (mask list in the package).
- **1.4** (`monviso_1g25_lp`, 800 ps, a new base from RTL with the function of 1.3 and clock
  gates in front of the line stores, the fetch buffer and four register groups): released by
  run r40, one `make release` at commit `99fe6d4` that gave SIGNOFF PASS with the release bars
  on all five levels, with the layouts of 1.0 to 1.3 byte for byte and every level's own checks
  passed (47 steps passed, 1 open: the grade's added bench on its listed miss). 111.80 mW
  against the goal of 116.0 mW, 10.37 mW below release 1.3. Made again with the tests of
  release 1.0's control survivors by run r44 at commit `638fb51`, with the same result and
  every layout byte for byte.

Releases 1.0 and 1.1 stay as released, and `make` rebuilds their layouts byte for byte (r21,
r25). Every release's sign-off, figures, closed items and open items are in
`doc/release_notes.rst`, and the run table and run records in `runs/`.

| Target (the specification's) | Limit 1.0 and 1.1 / 1.2 to 1.4 | 1.0 (r15, r19, r25) | 1.1 (r19, r25) | 1.2 (r24, r25) | 1.3 (r29, r31) | 1.4 (r38, r40) |
|---|---|---|---|---|---|---|
| Engine clock, setup at SS | 909 ps / 800 ps | +23.3 ps (func), +532.9 ps (shift) | +23.3 ps, +531.7 ps | +19.1 ps, +480.6 ps | +19.1 ps, +480.6 ps; new path +1663.3 ps (r29) | +16.0 ps, +481.8 ps |
| Hold at FF and SS | >= 0 | +6.4 ps at FF, +16.7 ps at SS | +6.3 ps, +17.0 ps | +5.2 ps, +26.8 ps | +5.2 ps, +26.8 ps; new path +80.6 ps at FF (r29) | +4.0 ps, +19.2 ps |
| Setup / hold uncertainty, OCV | 27 ps / 8 ps, 5% | in both SDC files, held by sign-off's sdc check | same | same | as 1.2 | as 1.2 |
| AXI4 read in and out | 360 ps / 320 ps | met | met | met | as 1.2 | met |
| Stream outputs, TREADY | 410 and 360 ps / 360 and 320 ps | met; port skew 16.1 ps | met; 16.0 ps | met; 12.0 ps | as 1.2 | met; 16.4 ps |
| AHB-Lite | 1,000 ps | met | met | met | as 1.2 | met |
| Throughput | one tile per 512 cycles | 512.0 (bench `tile_cycles`) | 512.0 | 512.0, 5 Gpixel/s | as 1.2 | 512.0 |
| SLVT share | at most 32% of cells | 8.5% (own check) | 8.6% | 7.6% | 7.6% | 11.1% (r40) |
| Signal routing | M1 to M7, M8/M9 power only | signals on M2 to M7, no router violation | M8, M9, V8 unchanged (frozen check) | signals on M2 to M7, no router violation | as 1.2 | signals on M2 to M7, no router violation |
| Static IR drop at the workload | 2.4% (3% at 1.25 times) | 1.98% at 101.68 mW | 1.99% at 101.75 mW | 1.77% at 122.17 mW | 1.77% at 122.17 mW | 1.76% at 111.80 mW |
| Starting utilization | 53% / the 1.0 outline | 52.4% of the placeable area (68.6% with macros) | 68.7% with macros | 59.1% (72.5% with macros) | as 1.2 | as 1.2 |
| Outline | about 1.4:1, at most 33,862 um2 | 217.728 x 155.520 um (1.40:1, 33,861 um2) | unchanged | unchanged | as 1.2 | as 1.2 |
| DRC / LVS | kit deck, no class of error beyond a stock block's | 0 judged markers / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass |
| Coverage / mutants | 90% / 85% and 70% | 100% and 99.1% / 100% and 90% (control) | same | 100% and 99.1% / 100% and 90% (85% by the locked bench alone) | 100% and 99.1% / 100% and 85% (control) | 100% and 98.7% / 100% and 100% (control with the added benches, r43; 90% by its own bench, r44) |
| ECO size | 400 added, 100 removed, 1,200 nets | | 360, 78, 939 | | 0 cells added, removed, moved or resized; 5 nets rerouted | |
| Power at the workload | 116.0 mW (goal of 1.4) | 101.68 mW | 101.75 mW | 122.17 mW | 122.17 mW | 111.80 mW; SRAM parts are estimates |
| Cells | 102,000 (locked ceiling) | 48,371 | 48,827 | 55,387 | 55,525 (synthesis of the patched copy); placed as 1.2 | 55,575 |

## Open

- The grade (1.2) carries its listed miss: the added write-buffer bench fails the wait assertion
  of releases 1.0 to 1.2 (11 cycles against a bound of 10, no data error; mended in 1.3, r28).
- 1.4: the power recovery stage changed no cell and is not used; global routing lets three
  congested places through to the detailed router (no router violation, r38). Survivors of the
  power patch's logic rest on written arguments, not proofs (r37); seed 1 catches 26 of 30 on
  1.4 with the survivor tests (r41), the other survivors on arguments of r32.
- The write-buffer bound of 12 cycles rests on a derivation and a search, not an exhaustive
  count (r33). Release 1.0's control survivors 100 and 107 are caught at the ports, by 1.4's
  bench only: its workload run holds the AR requests to 1.3's cycles (r42), and its added stall
  bench, one frame found by a search of about 8,300, holds the stream beats to 1.3's (r43). On
  1.0 to 1.3, whose benches stay as released, only the internal scoreboards catch them (r32).
- The release bars do not count added benches, so at a release 1.4's control mutants stand at
  18 of 20 by its own bench (r44); the stall test of survivor 107 rests on one frame that a
  search found, and the added benches are not run on the netlists by the sign-off (the stall
  run passed there once by hand, r44).
- From 1.3: the fewest masks of a metal-only fix, the three M4 cases of the review, and the rtl
  check's points on random cycles (9 of 45,377 on 1.4 in r40, 8 in r44).

The release notes (`doc/release_notes.rst`) give each release's closed and open items.

## Building and testing

Every target runs at the sign-off level that `LEVEL` names (`monviso` by default). A level's
period and port budgets are in `signoff/LEVEL.toml` and its flow settings in
`flow/levels/LEVEL.mk`. The short name of a level in front of a target runs it there, so
`make eco1-layout` is `make LEVEL=monviso_eco1 layout`. Release 1.0 builds in `build/`, the
other levels in folders of their own below it (`build/eco1/`, `build/1g25/`).

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
sign-off command's function checks, the bench with its internal scoreboards, the four-state
check on the RTL, the function and early checks of the patched levels, the layout through
placement, equivalence, the early sign-off and the floorplan and scan check. Its 15 steps run in
lanes side by side (`scripts/run_steps.py`, which `make signoff` uses as one lane), and it ends
with a count of the steps passed, open and failed. A sign-off step whose failures are all rows of
`signoff/pending` counts as open and does not fail CI. The grade's function checks are open on
its listed write-buffer wait miss, whose row stands under the name `monviso_1g25-added`: the runs
that judge the grade's added benches take `-D added=-added` (CI's function step and the
release's added-bench step), and the grade's whole sign-off keeps its own name. On clean
clones with an empty HOME and nothing else running, `.ci/run` took 19 minutes 11 seconds at
`e71f061` and 18 minutes 40 seconds at `fc24f8a` (the steps 1,115 s, the 1.4 lane the longest,
its function step 836 s with the stall bench): 14 passed, 1 open (the grade), 0 failed both
times. The later commits change comments and records only.

`make signoff` rebuilds every level from a clean checkout, runs its whole sign-off, collects
its hand-off package with `MANIFEST.txt` (`build/handoff/`, or `handoff/` in the level's
folder) and runs the project's own checks on the final layout (scan flush, four-state check,
SLVT share, floorplan and chain check, clock report and view check). `make release` does the
same with the release bars, where an open sign-off step counts as failed, and refuses a checkout
with local changes. The release bars leave the added benches out, so the release runs them in a
step of their own for each level that has them (`1g25-added-benches`, `1g25_eco1-added-benches`,
`1g25_lp-added-benches`: the coverage check without the release bars), which may end open on a
listed miss. Without the release bars a whole sign-off of the grade runs its added bench under
the name `monviso_1g25`, where no row stands, and fails on that miss. Run it from a clone beside the project folder that holds the locked limits, or
the lock check has nothing to compare (run r14).

## Tools

The project needs the installed `signoff` command, which is the sign-off (only SIGNOFF PASS is
signed off), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD for the
layout picture and Python 3 with the klayout module for the GDS. The other tools, their
versions and the steps they run are listed in `tools/README.rst`.
