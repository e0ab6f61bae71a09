Whole sign-off with the clock-gate chain order (r13)
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran at commit 709bee3 with an empty build folder, on
the layout that the chain order, the HB delay cells, the tree stage's miss-only hold repair and
the scan-enable slew repair give (``runs/r12_hold_cells.rst``). Synthesis and the layout through
the GDS and the hand-off views took 367 s, the sign-off run 2,048 s. The run wrote its main
figures to ``runs/signoff.csv``, so its record check had nothing to compare::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  crossings    5 of 5 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  bench        16 of 16 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  slack        42 of 42 items passed, 611 s
   PASS  corners      11 of 11 items passed, 612 s
   PASS  macros       15 of 15 items passed, 732 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  power        4 of 4 items passed, 1530 s
   PASS  gatesim      24 of 24 items passed, 1575 s
   PASS  exceptions   3 of 3 items passed, 1643 s
   PASS  clocks       16 of 16 items passed, 1643 s
   PASS  constrained  19 of 19 items passed, 1643 s
   PASS  sdc          21 of 21 items passed, 1644 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  rtl          7 of 7 items passed, 1821 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  drc          3 of 3 items passed, 2034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monviso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS macros: 11 found
   PASS macro u_fetch_buffer.memory inside the die: [54.432, 105.84, 87.682, 152.64]
   PASS macro u_fetch_buffer.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_fetch_buffer.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_fetch_buffer.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory inside the die: [29.808, 2.16, 46.528, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory inside the die: [52.704, 2.16, 69.424, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory orientation: N (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory inside the die: [69.552, 2.16, 86.272, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory inside the die: [92.448, 2.16, 109.168, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory orientation: N (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory inside the die: [109.296, 2.16, 126.016, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory inside the die: [132.192, 2.16, 148.912, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory orientation: N (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory inside the die: [149.04, 2.16, 165.76, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory inside the die: [171.936, 2.16, 188.656, 44.16]
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory orientation: N (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory inside the die: [2.16, 69.12, 35.41, 153.12]
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory orientation: FN (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory pins on M4 tracks: 0 off track
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory inside the die: [182.304, 69.12, 215.554, 153.12]
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory orientation: N (allowed: R0 as N, MY as FN)
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory halo: [2.0, 2.0, 2.0, 2.0], at least 2.0 um a side
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory pins on M4 tracks: 0 off track
   PASS macro u_fetch_buffer.memory pins face the logic: right edge; 50% placeable within 10.0 um
   PASS macro u_fetch_buffer.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory pins face the logic: right edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[1].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[0].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory pins face the logic: left edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[0].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[1].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory pins face the logic: right edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[3].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[2].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory pins face the logic: left edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[2].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[3].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory pins face the logic: right edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[5].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[4].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory pins face the logic: left edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[4].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[5].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory pins face the logic: right edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[7].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[6].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory pins face the logic: left edge; 0% placeable within 10.0 um; mirrored twin u_stencil_engine.window.gen_bank[6].bank.memory
   PASS macro u_stencil_engine.window.gen_bank[7].bank.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory pins face the logic: right edge; 50% placeable within 10.0 um
   PASS macro u_stencil_engine.window.line_store_access.gen_store[0].store.memory pin channel: 4.0 um in front of the pins kept out
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory pins face the logic: left edge; 50% placeable within 10.0 um
   PASS macro u_stencil_engine.window.line_store_access.gen_store[1].store.memory pin channel: 4.0 um in front of the pins kept out
   PASS netlist: 48080 of 48382 netlist cells in the DEF
   PASS starting utilization: 52.4% = 8657.0 um2 of scan netlist cells over 16510.2 um2 placeable (core 32267.3 um2 less macros, halos and channels), target 53 +/- 2
   PASS keep-outs: 0 cells in macro halos or channel blockages
   PASS north pin side: 276 of 276 on the north edge
   PASS north pin layers: 0 not on a vertical layer
   PASS north pin order: west to east as in flow/pin_order.csv
   PASS west pin side: 125 of 125 on the west edge
   PASS west pin layers: 0 not on a horizontal layer
   PASS west pin order: north to south as in flow/pin_order.csv
   PASS supply pins: ['VDD', 'VSS']
   PASS pins listed: 0 pins not in the pin order
   PASS routing layers cts.tcl:20: -signal M2-M7, signals at most M7
   PASS routing layers cts.tcl:20: -clock M5-M6, signals at most M7
   PASS routing layers eco.tcl:18: -signal M2-M7, signals at most M7
   PASS routing layers eco.tcl:18: -clock M5-M6, signals at most M7
   PASS routing layers floorplan.tcl:344: -signal M2-M7, signals at most M7
   PASS routing layers floorplan.tcl:344: -clock M4-M7, signals at most M7
   PASS routing layers place.tcl:22: -signal M2-M7, signals at most M7
   PASS routing layers place.tcl:22: -clock M4-M7, signals at most M7
   PASS routing layers route.tcl:22: -signal M2-M7, signals at most M7
   PASS routing layers route.tcl:22: -clock M5-M6, signals at most M7
   PASS routing layers set: 10 set_routing_layers ranges in flow
   PASS pin layers: 0 signal pins above M7
   PASS signal wires: layers used ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
   PASS upper layers: special nets above M7: M8 ['VDD', 'VSS'], M9 ['VDD', 'VSS']
   PASS scan chains: 16 in the chain file, expected 16: 15 on clk, 1 on hclk
   PASS scan flops: 12657 in the DEF, 12657 chain entries; 0 in no chain, 0 in several places, 0 not scan flops of the DEF
   PASS scan chain 0: 828 flops on clk, scan_in[0] to scan_out[0]
   PASS scan chain 1: 829 flops on clk, scan_in[1] to scan_out[1]
   PASS scan chain 2: 828 flops on clk, scan_in[2] to scan_out[2]
   PASS scan chain 3: 828 flops on clk, scan_in[3] to scan_out[3]
   PASS scan chain 4: 829 flops on clk, scan_in[4] to scan_out[4]
   PASS scan chain 5: 828 flops on clk, scan_in[5] to scan_out[5]
   PASS scan chain 6: 828 flops on clk, scan_in[6] to scan_out[6]
   PASS scan chain 7: 829 flops on clk, scan_in[7] to scan_out[7]
   PASS scan chain 8: 828 flops on clk, scan_in[8] to scan_out[8]
   PASS scan chain 9: 828 flops on clk, scan_in[9] to scan_out[9]
   PASS scan chain 10: 829 flops on clk, scan_in[10] to scan_out[10]
   PASS scan chain 11: 828 flops on clk, scan_in[11] to scan_out[11]
   PASS scan chain 12: 828 flops on clk, scan_in[12] to scan_out[12]
   PASS scan chain 13: 829 flops on clk, scan_in[13] to scan_out[13]
   PASS scan chain 14: 828 flops on clk, scan_in[14] to scan_out[14]
   PASS scan chain 15: 232 flops on hclk, scan_in[15] to scan_out[15]
   PASS scan chain lengths: clk chains from 828 to 829 flops, at most 2 apart
   PASS scan chain tails: 0 of 16 chains end on a synchronizer first stage
   PASS floorplan check: 0 failures
   PASS pins: 401 of 401 listed pins in the LEF and the DEF (276 north, 125 west); LEF supplies VDD on ['M9'], VSS on ['M9']
   PASS view check: 0 failures, tolerance 3 ps

The project's own checks on the same layout::

   SIGNOFF signoff-layout: passed in 367 s
   SIGNOFF signoff-run: passed in 2048 s
   SIGNOFF handoff-views: passed in 23 s
   SIGNOFF scan-flush: passed in 12 s
   SIGNOFF xcheck: passed in 14 s
   SIGNOFF vt-share-final: passed in 8 s
   SIGNOFF check-final: passed in 27 s
   SIGNOFF clock-final: passed in 14 s
   SIGNOFF check-views: passed in 33 s
   9 passed, 0 failed

Figures of this run: setup +23.3 ps at SS (func), hold +6.4 ps at FF, 54,998 placed cells,
9,305.3 um2 of cells, 492,961 um of wire, 101.68 mW at the workload (68.89 mW of it in the
macros), static IR drop 13.89 mV (1.98%), clock skew 34.6 ps, port skew 16.1 ps, SLVT 8.5% of the
final netlist, mutants 100% and control mutants 90% (18 of 20; survivors 100 and 107, as in r11),
lines 100% and branches 99.1%.
