# Monviso-STE

Monviso-STE is the compressed-frame stencil engine of a camera SoC. It reads frames of 12-bit
pixels, coded as one 64-bit word per 4x4 block, over a 128-bit AXI4 read port, filters them with
a programmable symmetric 5x5 kernel in four lanes and streams 64x32 tiles out on a 64-bit
AXI4-Stream, one every 512 cycles. A 32-bit AHB-Lite port on its own 500 MHz clock sets the
frame and starts it. The block is flat in ASAP7.

![Routed layout of the wide-frame level with its spare-cell islands in red](doc/layout_wide.png)

## Releases

- **1.0** `monviso`, 909 ps, RTL to GDS: run r15, commit `cc46180`.
- **1.1** `monviso_eco1`, row-mark interrupt as a functional ECO on 1.0: r19, `bce8511`.
- **1.2** `monviso_1g25`, 800 ps, new base with 1.1's function: r25, `8f3dd23`.
- **1.3** `monviso_1g25_eco1`, metal-only fix on 1.2 (one spare NOR2): r31, `793ecbe`.
- **1.4** `monviso_1g25_lp`, power recovery of 1.2: r40, `99fe6d4`; made again by r44 at
  `638fb51`, every layout byte for byte.
- **1.5** two levels, released by r55 at `0e7a7e6` (one `make release` over all seven levels,
  1.0 to 1.4 byte for byte):
  - `monviso_wide`, frames up to 64 tiles wide with four line stores (13 macros) on a new
    outline, with the start fix below.
  - `monviso_1g25_lp_eco1`, release 1.4 with the start fix in metal only (one spare NOR2, V1 to
    M4). The engine no longer runs the frame of a START that a short engine reset must drop;
    releases 1.0 to 1.4 do (release notes, erratum).

Each release's sign-off, figures, closed and open items, and the CI and build notes are in
`doc/release_notes.rst`; runs and records are in `runs/`.

| Target | Limit (1.0-1.1 / 1.2-1.5) | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 wide | 1.5 grade fix |
|---|---|---|---|---|---|---|---|---|
| Setup at SS, func / shift | 909 / 800 ps | +23.3 / +532.9 ps | +23.3 / +531.7 | +19.1 / +480.6 | as 1.2 | +16.0 / +481.8 | +22.5 / +397.6 | as 1.4 |
| Hold at FF / SS | >= 0 | +6.4 / +16.7 ps | +6.3 / +17.0 | +5.2 / +26.8 | as 1.2 | +4.0 / +19.2 | +5.9 / +25.7 | as 1.4 |
| Port budgets (AXI, stream, AHB) | 40% / 45% / 1 ns | met | met | met | met | met | met | met |
| Throughput | 512 cycles a tile | 512.0 | 512.0 | 512.0 | 512.0 | 512.0 | 512.0; 512.125 at 64 x 3 tiles | 512.0 |
| SLVT share | <= 32% | 8.5% | 8.6% | 7.6% | 7.6% | 11.1% | 9.6% | 11.1% |
| Static IR at the workload | <= 2.4% | 1.98% | 1.99% | 1.77% | 1.77% | 1.76% | 1.81% | 1.76% |
| Power at the workload | 116.0 mW (1.4 goal) | 101.68 mW | 101.75 | 122.17 | 122.17 | 111.80 | 126.74 (no goal) | 111.80 |
| Start utilization, placeable | 53% | 52.4% | as 1.0 | 59.1% (1.0 outline) | as 1.2 | as 1.2 | 52.9% | as 1.2 |
| Outline | about 1.4:1 | 217.7 x 155.5 um | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 245.4 x 175.5 um | as 1.0 |
| DRC / LVS | kit deck | 0 / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass | 0 / pass |
| Coverage lines, branches | 90% | 100%, 99.1% | same | same | same | 100%, 98.7% | 100%, 98.7% | 100%, 98.7% |
| Mutants all / control | 85% / 70% | 100% / 90% | same | 100% / 90% (85% in r55) | 100% / 85% | 100% / 90% | 100% / 90% | 100% / 90% |
| Cells | 102,000 ceiling | 48,371 | 48,827 | 55,387 | 55,525 | 55,575 | 55,551 | 55,266 |

Figures of 1.0 to 1.4 come from their sign-off and release runs (r15, r19, r24, r25, r29, r31,
r38, r40, r44) at the commits named above, and 1.5's from the levels' sign-offs r52 and r53 and
the release run r55, which gave the same figures at `0e7a7e6`. SRAM parts of power and IR rest
on typical-only views and are estimates. A metal-only level's cell count is its patched RTL's
synthesis; its layout keeps the cells of the release that it patches.

## Open

- 1.2 keeps its listed miss: the added write-buffer bench's wait assertion (11 cycles against
  10, no data error; the bound is 12 from 1.3 on). `make signoff` counts the grade's step as
  open on it (r57).
- 1.4: the power recovery stage is unused; global routing lets three congested places through
  to the detailed router.
- 1.4: the stall test of control survivor 107 rests on one searched frame; at a release the
  added benches do not count (control 18 of 20 by the own bench); seeds 2 and 3 were not drawn
  again.
- Written arguments, not proofs: the write-buffer bound of 12 cycles and the power patch's
  survivors.
- From 1.3: the fewest masks of a metal-only fix, the three M4 cases and the rtl check's
  random-cycle points.
- 1.3: the IR report of its package measures distances to release 1.0's feed points; its
  sign-off IR check read the grade's and stands.
- 1.5: a 64-tile frame waits once for reconstruction (512.125 cycles a tile over one interior
  row); its power is an estimate. One hand-made mutant (reconstruction's read column at 5 bits)
  has no test. The start fix's test sweeps 180 pulse and phase cases in RTL simulation; the
  synchronizers' own resolution and a busy engine during the short reset are not tested.

## Build and test

`make ci` is the test command; `.ci/run` installs what it needs and calls it. `make signoff`
rebuilds every level from a clean checkout and signs it off with the project's own checks,
and `make release` does the same with the release bars from a checkout without local changes.
A level's short name runs a target there (`make 1g25_lp-layout`). Levels are configured in
`signoff/LEVEL.toml` and `flow/levels/LEVEL.mk`.

## Tools

The project needs the installed `signoff` command, which is the sign-off (only SIGNOFF PASS is
signed off), the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD and Python 3 with the klayout
module. The other tools, their versions and the steps they run are in `tools/README.rst`.
