=============
Design review
=============

Each row is a fault found by working a concrete case through the plan (R1 to R12) or
through the revised plan (S1 to S4), or found while building it (A1 to A6), or by working
cases through the row-mark change of release 1.1 with only the requirements, the interface
and the specification's ECO section (E1 to E9), or by working cases through the 1.25 GHz grade
with only the requirements, the interface and the grade's section (G1 to G4), or by working
cases through the metal-only fix of release 1.3 with only the requirements, the interface and
its section (M1 to M8), or by working cases through the power recovery of release 1.4 with only
the requirements and the plan (P1 to P5), or by working cases through the wide frames of
release 1.5 with only the requirements and the plan (W1 to W10), with its fix and the run that
covers it. Coverage states the result of
the latest bench run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1 edge tile columns
     - A first-column row took 16 cycles for 15 beats, so a frame 8 tiles wide averaged 516 cycles per tile.
     - serious
     - Word 0 of the first column is held in a side register loaded ahead of the row. Rows take 15, 16 and 17 cycles, 512 on average.
     - test=workload (FIGURE tile_cycles 512), test=edges_w1, test=edges_w2, test=edges_w32: pass, 512 at widths 1, 2, 8 and 32
   * - R2 block-row gate
     - Output row 2 of a frame's first tile read coded row 4 before block row 1 was written, and the last two rows of the last tile row waited for a block row 8 that does not exist.
     - serious
     - A row centred on coded row c starts when block rows up to min((c + 2) div 4, 7) of its tile are complete.
     - test=edges_w1, test=edges_w2, test=edges_w32 (one tile row): pass; RTL assertion that no row reads an undrained block row
   * - R3 reconstruction latency
     - One fetch-buffer read served four blocks 4 cycles apart, so the last two landed 26 and 30 cycles after it, beyond the 24-cycle bound.
     - serious
     - One read per block, reads win the fetch-buffer port, RREADY is low while the staging is full, and the scheduler gates on drained block rows.
     - RTL assertions: reconstruction latency 13 cycles checked cycle by cycle, write-buffer wait at most 10 cycles, a block row drains within 34 cycles of its last read; all runs pass with them in the simulator. The bench cannot see the latency at the ports, so it prints no worst-latency report
   * - R4 lane count
     - Three lanes give 683 cycles per tile and a fifth can never be fed, yet the cell estimate came close to choosing 3.
     - serious
     - Four lanes, ``LANES`` a parameter at 4. A count far from 51,000 corrects the plan and the design is neither padded nor cut.
     - runs/r03_lane_paths.rst (cells per unit and per lane) and the specification (Lane count)
   * - R5 reset of one domain
     - Toggle edge registers reset to 0 made a false start or done after an odd number of events, and a start during the engine reset got OKAY and was lost.
     - serious
     - Edge detectors load their input during reset, and a start during the engine reset gets ERROR. Completed by S2 and S3.
     - test=reset_engine, test=reset_ahb, test=registers: pass
   * - R6 first AHB cycle
     - Behind a local synchronizer the slave stayed in reset for two edges after ``hresetn``, so a first-cycle write was dropped with OKAY.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the AHB domain.
     - test=reset_ahb and test=reset_engine (first-cycle accesses): pass
   * - R7 start capture race
     - Busy came back two or three transfers after a start, so a status read showed idle and a configuration write could change a register during its capture.
     - serious
     - A pending flag on ``hclk`` makes BUSY read 1 at once, and configuration writes wait while it is set.
     - test=registers (start-capture race, start while busy): pass
   * - R8 static IR
     - With one feed point per bump this kit measured 2.7% at 1.6 W/mm2, against 2.4% at about 2.3 W/mm2 here.
     - serious
     - Feed points over each pad footprint, M8 and M9 straps under every bump row and column, lower grid sized on the floorplan, gated seam and write buffer.
     - runs/r04_floorplan.rst: 1.44% at the workload estimate, 1.80% at 1.25 times; sign-off's ir check in r08: 2.02% against 2.4%
   * - R9 utilization
     - 53% held only over the core less macros. Halos and pin channels made it 64% at the start.
     - serious
     - Utilization is defined over the placeable area, the outline estimate is 200 x 143 um, and the lane-array cap is in the floorplan script.
     - scripts/check_floorplan.py in CI: 53.4% of the placeable area in r04, 52.4% at the outline frozen with the RTL (r07)
   * - R10 window access size
     - Without an enable flop the seam needed 2,592 hold multiplexers, about 9,300 cells against 6,000.
     - serious
     - A clock gate per seam row, about 6,700 cells.
     - runs/r03_lane_paths.rst: window access counts 14,679 cells, far above 6,700, because the seam also needs a 36-to-1 read select and the line-store registers; the plan's size is corrected, nothing is cut
   * - R11 stream rate
     - A TREADY seen only through a register repeats or drops a beat, 1,024 cycles per tile.
     - serious
     - TREADY drives only the output register's load enable and a two-entry skid buffer.
     - test=workload, test=backpressure (random TREADY): pass
   * - R12 tile data size
     - The plan gave 8 KB of coded data per tile, but it is 1 KB (128 blocks of 8 bytes).
     - minor
     - Corrected. The 2 KB fetch buffer holds two tiles.
     - the specification (Data flow)
   * - S1 first-column prefetch
     - Reading word 0 of all five rows during words 12 to 14 read row c+3 before its block row was known to be complete.
     - serious
     - One read per row, word 0 of row c+3, made only once block row min((c + 3) div 4, 7) is complete, else a bubble.
     - test=slow_memory (12 bursts held 200 cycles, 10 in the first tile column): pass, though it never makes a row wait for a block row inside a tile. test=write_buffer does, and the bench's RTL scoreboards (make bench-probes) check that no bank word is read before it is written: pass
   * - S2 reset and toggles
     - A reset of the domain that drives a toggle flips it back and the receiver sees a false start or done.
     - serious
     - Four-phase levels that reset to 0, and receivers that act only on a rising edge.
     - test=reset_engine and test=reset_ahb after an odd and an even number of frames: pass
   * - S3 engine reset after start
     - An engine reset just after a start left pending set, so BUSY stayed 1 and a held configuration write hung the AHB bus.
     - serious
     - Pending clears, and a held write completes, when ENGINE_RESET is seen. That status is a handshake held until ``hclk`` has sampled it.
     - test=reset_engine: pass
   * - S4 AHB reset during capture
     - An AHB reset during the capture starts a frame with a mix of old and default settings.
     - serious
     - The engine validates the capture for 4 ``clk`` cycles and discards it if the synchronized start request fell.
     - test=reset_ahb, 16 timed capture trials: pass. Zero-delay simulation shows the discard but cannot show a mixed capture.
   * - A1 start-up pacing
     - Reconstruction and the stencil both run at 512 cycles per tile, so a stencil that follows closely never regains the lead that the 30-row first tile row gives away. Interior rows read 513 to 516 cycles per tile at widths of 2 to 8 tiles.
     - serious
     - The first output row of a frame waits until three tiles are drained, about 1,540 cycles of latency a frame.
     - test=workload and test=edges_w2, test=edges_w32: pass, 512
   * - A2 write-buffer count
     - With the 15- and 17-cycle edge rows and the first-column reads, some banks stay busy 7 of 8 cycles. The buffer reached 8 entries and a 10-cycle wait, not 5 and 9.
     - minor
     - None in the design. The start-up lead absorbs the 2 to 6 cycles a frame in which reconstruction is held. Stream backpressure raises the longest wait to 12 cycles, when the first of four words for the prefetch bank of a first-column row loses two stall cycles to older words just before that bank's busy beats. That delays a drained block row but never lets a read reach an unwritten word, since every row start waits on the drained count. Assertions bound the occupancy at 8 and the wait at 10 in releases 1.0 to 1.2, where random TREADY fails the wait assertion with no data error (a listed miss), and the wait at 12 from release 1.3.
     - RTL assertions in every run. r28: a count over every read sequence of the stencil control gives 10 cycles with TREADY at 1 and 12 with stalls. The added write-buffer bench with the scoreboards bound in reached 12 at seed 297 and passed on data. The grade's sign-off runs it with seeds 1 to 4, of which seeds 1, 3 and 4 fail the 10-cycle assertion at 11 cycles on release 1.2, so the grade's coverage check fails. That item is a row of the pending list under the name ``monviso_1g25-added``, which the runs judging the added benches take, so the grade's function checks stay open in CI and the release reports the grade's added-bench step as open (r40). The same seeds pass on release 1.3 (CI at ``8dcb6bf``; release run r40)
   * - A3 seam lookahead
     - The lookahead could never start a row earlier, because the drained-row count gates every row and wins wherever the two disagree.
     - minor
     - Dropped. The block-read count feeds only an assertion.
     - the specification (Tile scheduler)
   * - A4 start request after an engine reset
     - Clearing only the pending flag on an engine reset left the start request high, and the engine's edge register had loaded it, so every later start was lost.
     - serious
     - The pending flag is the start request and clears on ENGINE_RESET.
     - test=reset_engine: pass
   * - A5 busy gap
     - The start acknowledge and the engine busy level cross through separate synchronizers, so BUSY could read 0 for one ``hclk`` cycle after a start.
     - minor
     - BUSY also reads the synchronized acknowledge.
     - reasoning only: simulated synchronizers have no skew, so no run can show the gap
   * - A6 last tile row
     - The plan's row range for the last tile row, c from -2 to 33, gives 36 rows, which contradicts its own 34-row tile.
     - minor
     - The last tile row outputs c = -2 to 31, whose windows reach copies of rows 32 and 33.
     - model/check_model.py (tile sizes) and test=edges_w2, test=edges_w32: pass
   * - E1 ROW set by default
     - ROW_MARK resets to 0 and every frame has a tile row 0, so after any reset every frame sets IRQ_STATUS.ROW. Software of release 1.0 that compares IRQ_STATUS exactly reads 0x5 for 0x1, and one that writes all ones to IRQ_ENABLE gets a row interrupt that a clear of bits 1:0 leaves set.
     - serious
     - None in the design: the change request fixes the reset value of 0 and adds no enable bit. IRQ_ENABLE.ROW resets to 0, so ``irq`` is unchanged for software that writes 0 to unused bits. Software that wants no row event writes a MARK of TH or more. The three 1.0 bench checks that read these bits exactly are changed in the test patch.
     - test=registers, test=axi_latency, test=reset_engine (masks of 0x7 and the cleared ROW): pass
   * - E2 bound on rerouted nets
     - The first bound of 750 counted only new outputs, freed loads, clock and scan nets. It missed the outputs of reused gates, the existing nets that gain a load and gates with more than three inputs, which give about 813.
     - minor
     - The bound is derived from the nets whose pins change and from the neighbours that the detailed router moves to make room (specification, section Release 1.1, Patch).
     - sign-off frozen check of monviso_eco1 and its goal on nets_rerouted
   * - E3 loads on existing nets
     - The repair acts on the patch alone, so the TVALID and TLAST output registers and the TREADY port buffer, which gain one load each, can't be buffered if the load costs port timing.
     - minor
     - The port budgets of the ECO level are judged by sign-off as for 1.0. Each tap is one gate input placed near the stream logic.
     - sign-off slack check of monviso_eco1 (port budgets of m_axis_* at SS and FF)
   * - E4 clock leaf loading
     - A new register took the clock leaf of the register that it follows in the chain, so up to 15 new sinks fell on one leaf, whose slew and latency no repair may change.
     - minor
     - A new register takes the nearest leaf of its clock that has taken fewer than three new registers; the 35 registers went onto 18 leaves.
     - sign-off clocks and slack checks of monviso_eco1
   * - E5 row latency
     - "A few cycles" gave no window in which ROW must set, and the table of meeting requests had no row for a row event and an engine reset close together.
     - minor
     - The interface gives the latency in ``clk`` and ``hclk`` edges and a table row in which ROW may or may not set.
     - test=edges_w1, test=edges_w2 (ROW within 12 ns of the accepting beat): pass
   * - E6 changed 1.0 checks
     - The 1.0 bench reads IRQ_ENABLE with all ones, word 0x034 as unmapped and IRQ_STATUS exactly, so three runs fail unchanged on the new design.
     - minor
     - The specification's ECO section lists the three changed expectations; the stimulus of the 1.0 runs is unchanged.
     - all 12 bench runs of monviso_eco1: pass
   * - E7 row_req edge
     - The ECO section said that ``row_req`` comes one register after the beat, where it comes two (``tile_accepted``, then ``row_req``).
     - minor
     - Text corrected: both ``row_req`` and ``done_req`` rise two ``clk`` edges after the accepting edge.
     - test=edges_w1, test=edges_w2 (ROW and DONE at most one ``hclk`` cycle apart): pass
   * - E8 "sets once"
     - The register table said that ROW sets once in a frame, which a MARK of TH or more contradicts.
     - minor
     - The table says "at most once".
     - test=edges_w1, test=edges_w2 (MARK of TH or more): pass
   * - E9 chain lengths
     - The ECO section did not give the chain lengths after the change, which the flush test needs.
     - minor
     - The ECO section gives the chain lengths after the change (829 or 830 flops on ``clk``, 244 on ``hclk``), and the flush test reads the chain file that the ECO stage writes.
     - scan flush of the ECO layout in ``make signoff``
   * - G1 spare cells in the lane array
     - The islands leave out the lane array, which holds 31,930 of the 62,143 placed cells of the layout that r23 measured. Those cells lie 36 um from the nearest island at the median and up to 72 um, and the array's centre (108, 80 um) is 67 um from one. A metal-only fix there that puts one island gate into a lane path adds about 133 um of wire, 22 fF at the 0.164 fF/um of r22's routing. An RVT NAND2x1 drives that in about 160 ps at SS, against about 35 ps beside its loads, where the lane's multiplier and adder-tree paths had +13.5 ps (r22) to +20 ps (r20).
     - serious
     - Islands in the lane array too, smaller (tie cell, NAND2, NOR2, inverter, AOI22 and the flop) and on every other grid point of its capped region, with full islands elsewhere. The section gives the island count, the largest distance from a cell to an island and the global-routing overflow of the run that placed them. The overflow of full islands in the array is recorded in r20.
     - r24: 65 islands and 654 cells, every placed cell within 18 um of an island and half within 6.3 um, no global-routing overflow, SIGNOFF PASS
   * - G2 grade IR runs
     - The IR plan rests on runs r22 and r23, which have no record and no row in the table of runs. The whole sign-off of the layout of trial g5 stopped its power and IR checks on a configuration error (the power workload named no run of the bench), so the 122.07 mW and 2.58% that the section gives to that sign-off came from a later power and IR run on the same layout. r23 ran power and IR alone, so the closer M8 and M9 straps have been through no DRC, grid or timing check.
     - minor
     - Records of r22 (the error, then 122.07 mW, 2.58% on VSS with 18.1 mV at a lane 1 clock leaf at (11.7, 10.3) um, and 2.28% on VDD) and of r23 (121.99 mW, 1.81% on VDD with 12.6 mV at (205.5, 5.7) um, and 1.73% on VSS), each with its row. The section names the power and IR run as the source of the first figures.
     - runs/r22_grade_first_signoff.rst and runs/r23_grade_grid.rst with their rows; r24 judged the closer straps in a whole sign-off (drc, grid, routing, slack and ir: pass, 1.77%)
   * - G3 beat timing under backpressure
     - The section and the interface specification (AXI4-Stream master) say that on the same stimulus every beat leaves one ``clk`` cycle later than in release 1.1. With TREADY held low for 100 cycles in mid-frame, both releases fill the 16 FIFO entries, the skid buffer and the output register with the same 19 beats. From the first cycle with TREADY high the beats leave in the same cycles in both, because departures then follow TREADY, and a credit freed by a read brings a beat into the FIFO 14 cycles later (13 in release 1.1), before its 16 entries have drained.
     - minor
     - With TREADY held at 1, every beat leaves one ``clk`` cycle later than in release 1.1. Under backpressure a beat leaves when TREADY takes it, which can be the same cycle as in release 1.1. The section no longer says that the interface specification is unchanged, since it carries this note.
     - texts corrected. test=backpressure and test=workload at 0.8 ns pass, but the bench checks data, order and tile cycles, not departure cycles, so no run checks the statement itself
   * - G4 view constraints of a level
     - The hand-off's view constraints (``monviso_views_slow.sdc``, ``monviso_views_fast.sdc``) are the functional SDC as each session read it, so the grade's begin by reading ``CLK_PERIOD_PS``, ``AXI_DELAY_PS`` and ``STREAM_DELAY_PS`` from the environment and hold no period of their own. A timer that reads them outside make stops at the first of these lines, and one started from a shell that still holds release 1.1's values times the grade's models at 909 ps with budgets of 360 and 410 ps.
     - minor
     - The views step writes the level's three values as plain ``set`` commands in place of the environment reads, and the section's constraints paragraph says that the hand-off carries them.
     - the view constraints of r24's hand-off begin with ``set engine_period 800``, ``set axi_budget 320`` and ``set stream_budget 360`` and read no environment variable (read, not run outside make). The check of the hand-off views runs under the values that make exports, so it cannot see this
   * - M1 M1 of the fix
     - Every V1 via added or removed at the NOR2, the AO21's input, the tie net's pins and the QN pins carries an M1 pad, but M1 is not among the frozen layers and the goals allow any shape on the five rerouted nets, so an M1 change would pass the frozen check while the section says that six layers change. The section also said that all five nets lie on M2 to M4 in release 1.2, although the NOR2's output net is new.
     - minor
     - The section says how M1 is judged: the mask list compares the merged M1 of the two streams and fails if M1 or any layer of the cells differs. The new net is named as new.
     - ``make 1g25_eco1-mask-list`` in r29: ``M1 (19/0): 5 shapes added, 4 removed, same geometry``, masks V1 M2 V2 M3 V3 M4; the list fails on a changed base layer (shown on release 1.1's stream)
   * - M2 fewest masks
     - Four of the five nets keep all their loads but one. Keeping their old trees and redrawing only the stubs at the changed pins would need about V1, M2, V2 and M3, so V3 and M4 could stay as released. The section showed that six masks suffice, not that six are the fewest.
     - minor
     - The section says that six masks are what a reroute of whole nets needs, and that keeping the old trees could save V3 and M4 but was not tried, because the router can't extend a held tree. Listed as open.
     - r29's mask list (six masks); the saving was not tried
   * - M3 timing of the rerouted nets
     - Rerouting the whole QN nets of IRQ_ENABLE[2] and of the request synchronizer changes the wire to every other load of those nets (read multiplexer, status logic, acknowledge register, scan inputs), but the section gave only the path through the NOR2, and the IRQ_ENABLE path through it did not exist in release 1.2.
     - minor
     - ``make 1g25_eco1-patch-paths`` reports the worst setup and hold through every rerouted net as well as through the NOR2, at SS and FF, and the section says so.
     - r29: through the NOR2 +1663.3 ps setup at SS and +80.6 ps hold at FF; through the rerouted nets +1617.0 ps setup at SS and +30.1 ps hold at FF (a scan input); the sign-off's slack check passed in every mode and corner
   * - M4 cases without a run
     - The section named five kinds of run. It did not name a W1C of ROW on the arrival edge, MARK = TH-1 with ROW enabled and not, enabling later in the frame, enabling before and after the mark row after ``hresetn``, the next frame after an engine reset with no new write, or ``irq`` after a write of 0 on the arrival edge.
     - minor
     - The test patch adds phases to the ``registers``, ``reset_ahb`` and ``reset_engine`` runs: ROW not enabled across the event; ROW enabled later in the frame, after the event and before the mark row; enabled and then disabled before the mark row; DONE enabled alone at MARK = TH-1, and ROW and DONE of one beat read at the same edge; IRQ_ENABLE.ROW written to 1 and to 0 at the event's edge; ``hresetn`` alone with a re-enable as the first transfer, or none; the frame after an engine reset with nothing written again. Three cases have no run and stay open: a W1C of ROW at the event's edge, enabling after the mark row once ``hresetn`` has risen, and ``irq`` after a write of 0 at the edge with DONE not pending (their outcome is derived from the RTL only).
     - r27: 12 of 12 runs BENCH PASS at ``782eb3a``, each new check seen to fail once on the 1.2 RTL or on a hand-made variant of the fix
   * - M5 arrival edge
     - Section Row mark lets the row event arrive at the third or the fourth ``hclk`` edge after the beat, so for a write of IRQ_ENABLE whose data phase ends at the third edge the event may meet the old value or the new one, and a testbench written from the interface could not know which.
     - minor
     - The interface specification says that the outcome of such a write is free.
     - no run needed (the order is free); the bench checks a write against the edge it observes
   * - M6 engine reset and ROW
     - The row of section Where requests meet for the mark row's last beat and an engine reset said only that ROW may or may not be set, leaving out that it never sets while IRQ_ENABLE.ROW is 0.
     - note
     - The row says so.
     - text corrected
   * - M7 older software
     - A release 1.0 driver that writes ones to the unused bits of IRQ_ENABLE enables ROW, and with the reset MARK of 0 reads 0x5 and gets ``irq`` after tile row 0. Software of release 1.1 or 1.2 that polls ROW with the interrupt masked never sees ROW from release 1.3 on.
     - note
     - The interface specification and the integration notes name both.
     - text added
   * - M8 fill
     - If the fill meant metal fill on M2 to M4, holding it exactly would conflict with routing new wires through space it takes, and the routing session holds only nets.
     - note
     - The section says that the fill is the filler cells and that the flow draws no metal fill.
     - r29: ``frozen`` base_layers (the same cells in the same places, fill included) 0 changes
   * - P1 gate enables and reset
     - The section named no enable. A register group that resets synchronously but is clocked by a gate that opens only on its data events (a burst issue, say) would keep ARVALID high and a stale burst count through an engine reset, and would start as X after power-up.
     - major
     - Every new gate's enable is the register's own update condition, reset included (shadow registers: reset or capture; burst state: reset, frame start or issue). Groups without a reset (the write word) keep their old load condition. The plan lists the enables.
     - Four-state check on the patched RTL and its synthesized netlist passed with the new gates; ``reset_engine`` and ``reset_ahb`` runs identical to release 1.3 at every port and edge (r35)
   * - P2 kernel copies one edge late
     - The lane copies load from the shadow kernel one edge after it. Clocked by the capture strobe itself, a copy would take the old kernel and stop, and the next frame would be filtered with the previous kernel.
     - major
     - Each lane sets a stale flag on a kernel load or reset and clocks its copy in the first active cycle while the flag is set, when the shadow kernel already holds the new value.
     - The bench's frames change kernels between frames without a reset, and all runs are identical to release 1.3 at every port (r35); the faulty variant is run in r37
   * - P3 cycle for cycle at the ports
     - The scoreboards check data and order, and the tile figure is a mean, so a gate enable one cycle late could move every ARVALID by a cycle and pass every run.
     - major
     - ``make 1g25_lp-port-compare`` runs every bench run on release 1.3's RTL and the level's and compares every port at every ``clk`` and ``hclk`` edge.
     - r35: 16 of 16 runs identical (725,656 ``clk`` cycles); a shadow gate one cycle late passes the bench and fails the compare at cycle 112 (ARCACHE)
   * - P4 estimates
     - 8.5 of the 10 mW rest on the SRAM views' clock-pin energy, a model without a datasheet, while the specification's macro figures already stand for the same macros. The section marked none of it as an estimate.
     - minor
     - The plan and the release notes mark the SRAM savings as estimates that rest on the views' Liberty power, and give the standard cells' saving apart.
     - Text; r34 and the release record give the SRAM and cell parts separately
   * - P5 recovery stage judged after the tree
     - The power recovery stage runs after the tree, so it can't be judged at placement, and its margin was not stated.
     - note
     - It is judged at the tree against the tree's checkpoint, with a setup margin of 30 ps and then 10 ps.
     - r36: the repair took its changes back at both margins (no cell changed), so the level does not use the stage
   * - W1 bumps on the new outline
     - The flow's rule gives 4 x 3 bumps on a die 245 um wide, with bare strips of 23 um at the west and east edges, and a corner 100 um from the nearest bump of the other rail against 85 um. The plan's estimate of 2.0% to 2.2% was low, and its remedy, one more bump column, needs a die of at least 250 um after the outline was fixed.
     - serious
     - We keep the rule, which is the fewest bumps that the SoC's grid can give the block, and judge the drop at that alignment. The flow's placement estimate with the limits' macro figures, run on release 1.4 too, reads 1.32% against 1.31% on VSS, the worse rail, about 1.8% at sign-off. The lever is the grid below M8, not the outline.
     - The level's placement estimate (r45) and the sign-off's ir check
   * - W2 row mark at TW over 32
     - The row mark's count of TLAST beats in a tile row is 5 bits wide. At TW = 64 it never reaches 63, so ROW never sets, or, truncated, it sets 32 tiles early.
     - major
     - The count is 6 bits in the RTL patch and the width table lists it.
     - The bench's row-mark run in a wide frame (wide/tests.patch)
   * - W3 power density
     - 127 mW over a core of 0.0416 mm2 is 3.05 W/mm2, not 2.9, which was a die figure set against release 1.4's core figure.
     - minor
     - Both on core area: 3.08 against 3.46 W/mm2.
     - Text
   * - W4 derived widths
     - The width table left out the block-row stride (14 bits), the frame's coded size (23 bits), the tile and beat counts of a frame, and counts that hold TW itself (7 bits).
     - minor
     - The section lists them and says which counters wrap and why that is safe.
     - Frames of 64 tiles in the bench (wide/tests.patch)
   * - W5 outline argument
     - The plan derived the height from stores stacked two high, while its floorplan puts them side by side.
     - minor
     - The ratio is derived from the chosen arrangement: the north edge holds the two pairs and the fetch buffer, the height a store, the bank row and a 41 um band.
     - Text; the floorplan log of r45
   * - W6 ports over the store pairs
     - Spread over 241 um, the AR pins lie over the west pair and the stream pins over the east pair, so the stream master can't sit under its pins as in release 1.4, and the plan placed neither it nor the AR registers.
     - minor
     - The section places the port registers below the pairs and in the columns beside the inner stores, with up to 90 um of M5 to their pins (about 15 ps).
     - The port budgets and port skew at sign-off
   * - W7 pin positions
     - With the same 276 pins over 241 um every north pin moves, the last by 27.5 um, while the interface's ports were placed for release 1.0.
     - minor
     - Release 1.5's interface is placed to the new positions, in the same order, which the hand-off LEF and pin file give.
     - The view check of the hand-off package
   * - W8 side-register load gate
     - The section could be read as letting the side-register load go without release 1.4's condition that block row 0 of the new tile is drained, which a slow memory would break.
     - minor
     - The section states the condition, which the RTL keeps.
     - The bench's slow-memory and stall runs
   * - W9 side-register load at TW = 1
     - At TW = 1 the tile before writes patch 0 from its side register, which the load then reads, and the plan did not show the order.
     - note
     - The write issues with the first beat of row c = 29 and reaches the store five cycles later, the load after beat 15.
     - The bench's frames one tile wide with three tile rows or more
   * - W10 crossing layer
     - The plan routed the outer store's wires over the inner store on M5 to M7, but M5 and M7 are vertical.
     - note
     - M6 carries them: 384 wires against 1,312 tracks less the straps.
     - Global routing of the level (r45)
