=============================
Monviso-STE integration notes
=============================

Monviso-STE is one flat ASAP7 block, ``monviso``, with an AXI4 read master and an
AXI4-Stream master on the engine clock ``clk`` (909 ps) and an AHB-Lite register slave on
``hclk`` (2.0 ns). It holds 55,280 placed cells and 11 SRAM macros. These notes are for the
engineer who places the block in the SoC. Ports and registers are given in the interface
specification, and the function and the floorplan in the specification.

The layout is release 1.1. It adds the row-mark interrupt of the interface specification
(sections Registers and Row mark) as a functional ECO on the routed database of release 1.0,
as the plan gives in section Release 1.1: row-mark ECO. Release 1.0 is the layout signed off in
run r13 and released in run r15 (``make release`` at commit cc46180), whose
routed DEF has the sha256 ``6c3078e92b59a9e7``. The ECO placed 360 new cells, removed 78 and
moved or resized none of the 1.0 cells. The routed DEF of the ECO layout has the sha256
``4c6095e372f78b77``.

Release 1.1 was released by run r19: ``make release`` on a fresh clone of commit bce8511 gave SIGNOFF PASS with the release bars on both levels, ``monviso`` and
``monviso_eco1``, and the project's own checks passed on both layouts. Before it, run r18
(``make signoff`` with the record option at commit 631e105) judged the same ECO layout. Its gate
simulation of the routed netlist failed one bench check through a race in the bench, which the
test patch then mended (``runs/r18_signoff_eco1.rst``). r19 rebuilt the ECO layout byte for byte,
and every sign-off figure of r19 equals r18's.

The figures below were read from the ECO level of r18, from the hand-off views of the ECO
layout and from the project's own checks on it in r18, and so hold for r19, unless they name
another run. The model
figures are read from its Liberty models by ``scripts/model_summary.py``. Where a figure is
said to be unchanged from release 1.0, we compared it with the 1.0 layout or its views. The IR
report in ``doc/ir/`` names r18.

Hand-off views
==============

``make handoff`` builds the views from the final checkpoint, in one timing session a corner.
Each session reads the kit's cell libraries of its corner and the SRAM models, extracts the
parasitics, writes its SPEF, reads it back, and writes a Liberty timing model of the block.
The slow session also writes the abstract, the netlist and the constraints. The constraints
of the views are the functional constraints less ``set_driving_cell``, so the models carry
no driver of the block's own choosing. ``make handoff-views`` then copies the views, the GDS,
the pin order, the scan chains and the IR report and maps into ``build/handoff/`` and writes
``MANIFEST.txt`` with the sha256 and size of every file. It builds no view and fails on any
missing file, so ``make handoff`` and a whole sign-off run, whose IR folder it reads, must
come first.

For release 1.1, ``make eco1-handoff`` builds the same views with the same script from the
ECO checkpoint, into ``build/eco1/handoff/``, and ``make eco1-handoff-views`` gathers the
package of release 1.1 there (GDS, chain file, IR report and ``MANIFEST.txt``), as r19 did.

.. csv-table::
   :header-rows: 1
   :widths: 30 22 48

   "File", "Corner", "Contents"
   "``monviso.gds``", "", "layout with the kit's cell layouts merged in and the SRAMs left as empty cells"
   "``monviso.lef``", "", "abstract: outline, pins, supply straps, obstructions"
   "``monviso.v``", "", "routed netlist without fill and tap cells"
   "``monviso_slow.lib``", "SS, 0.63 V, 100 C", "timing model for setup"
   "``monviso_fast.lib``", "FF, 0.77 V, 0 C", "timing model for hold"
   "``monviso_slow.spef``, ``monviso_fast.spef``", "SS and FF sessions", "routed parasitics of the whole block"
   "``monviso.sdc``", "func", "constraints as the slow session read them, port budgets on resolved reference pins"
   "``monviso_views_slow.sdc``, ``monviso_views_fast.sdc``", "func", "the functional constraints less ``set_driving_cell``, as read by each session"
   "``pin_order.csv``", "", "pin order of both edges"
   "``scan_chains.txt``", "", "every scan flop by chain and position, with its clock and inversion parity"
   "``ir_report.rst``, ``ir_report.txt``, ``VDD_ir_map.png``, ``VSS_ir_map.png`` and their ``.txt`` captions", "TT", "static IR drop of the sign-off run that judged the layout, with the power behind it"

The kit has one set of extraction rules, so the two SPEF files hold the same values. Those of
the ECO layout differ in the last digit of 227 of their 2.8 million lines, and one net
(``net6025``, 6.31 fF in both) is split into nodes differently. The two ``monviso_views_*.sdc``
files call the sign-off installation's own helper for the mean clock arrival, so they do not
read outside this project. ``monviso.sdc`` has the reference pins resolved to a register of
the block at the mean clock arrival, so it serves a flat chip-level run with ``monviso.v`` and
the SPEF. A top that holds the block as its Liberty model has no such pin and takes the
budgets from the tables under Port timing instead. The models are of the functional mode
only. Shift mode has no model and no SDC in the package, so scan shift at chip level is timed
flat with the netlist, the SPEF and the shift constraints (``constraints/monviso_shift.sdc``).

What the views leave out:

* The SRAM macros (``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram7_256x256``) have no
  layout. The GDS holds no cells for them, and DRC and LVS see them as black boxes.
* The SRAMs have one timing view, a typical one, which both corners read. The block's
  constraints double the derate on them (10%). Every arc that passes an SRAM, and the power
  and IR figures, rest on that view and are estimates.
* The models' ``area`` reads 21,864.89 um\ :sup:`2`, not the outline's 33,861 um\ :sup:`2`.
  The LEF gives the outline.

Outline and layers
==================

The outline is 217.728 x 155.520 um (33,861 um\ :sup:`2`), fixed at RTL freeze and unchanged
by the ECO. The core sits 2.16 um inside every edge (213.408 x 151.200 um), and no cell lies in
that margin. The LEF has no symmetry statement. We expect the block in R0, because the north
pins run west to east in the order of the abutting network interface, and a mirrored block
reverses that order.

The LEF obstructs every layer from M1 to M9 over the whole outline, so the SoC routes nothing
over the block and reaches it only at its pins and its M9 supply straps. The LEF of the ECO
layout is byte for byte the LEF of release 1.0.

.. csv-table::
   :header-rows: 1
   :widths: 25 75

   "Layer", "Use (ECO layout, r18)"
   "M1, M2", "supply rails under the cell rows, and no signal wire on M1"
   "M2 to M7", "signals, 503,127 um of wire, of which 21,447 um on M7"
   "M4 to M7", "clock tree"
   "M4, M5", "pins (west edge on M4, north edge on M5)"
   "M5, M6, M7", "supply straps, 5.4 um pitch, halved on M5 and M6 over the lane array"
   "M8, M9", "supply straps only, no signal"

Pins
====

There are 401 signal pins, all on the die edge. Positions are the pin centres in the LEF of the
ECO layout. The pins and the supply nets of its routed DEF are those of release 1.0, line for
line.

.. csv-table::
   :header-rows: 1
   :widths: 12 10 8 30 40

   "Edge", "Pins", "Layer", "Span", "Pitch"
   "north", "276", "M5", "x = 2.172 to 215.580 um", "0.768 um (16 tracks), 46 steps of 0.816 um (17 tracks) to fill the core width"
   "west", "125", "M4", "y = 2.172 to 67.116 um", "0.528 um (11 tracks), 11 steps of 0.480 um (10 tracks)"

Every pin is 0.024 um wide and 0.084 um deep. The west pins lie below the west line store,
which blocks M1 to M4 on that edge from its halo at y = 67.12 um upwards. From the north end
down they are ``clk`` (67.116 um), ``rst_n``, ``hclk``, ``hresetn``, the AHB-Lite port,
``irq``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to
``scan_out[15]``, with ``scan_out[15]`` at 2.172 um.

The pin order file (``pin_order.csv``, written by ``scripts/pin_order.py``) lists every pin
with its edge and direction. Its north list runs west to east, bit 0 first, and is the port
order of the abutting network interface: by AXI channel (AR, R, then the stream) and within a
channel in the order of the interface specification's port table, section North edge. The
network interface must bring its pins out in the same order facing the block. The west list
runs north to south.

Release 1.1 at the ports
------------------------

Release 1.1 changes nothing at the pins. Pin names, positions, order and supply straps are
those of release 1.0, and so are the port budgets and the constraints of the views. The change
lies in the register map, as the interface specification gives in sections Registers and Row
mark:

* ``irq`` can now also come from IRQ_STATUS.ROW (bit 2), when IRQ_ENABLE bit 2 is set.
* ROW_MARK (0x034) resets to 0, so IRQ_STATUS.ROW sets in every frame when tile row 0 is
  complete, unless software writes a MARK of TH or more.
* IRQ_ENABLE.ROW resets to 0, so ``irq`` is unchanged for software that writes 0 to the unused
  bits of IRQ_ENABLE. Software that reads IRQ_STATUS as a whole sees bit 2 set once tile row
  0 of a frame is complete.

Supply
======

The block is fed on M9. The LEF gives 25 VDD and 25 VSS straps, 2 um wide and
vertical, from y = 2.151 to 153.369 um. They come in groups of four (VDD, VSS, VDD, VSS at
4 um pitch), one group every 16.667 um, with the groups centred on x = 17.197 + 16.667 k um
(k = 0 to 11) and a group of two at the east edge (VDD at 211.201 um, VSS at 215.201 um).
M8 carries the same groups horizontally below them. Bumps or the chip's top via layer must
land on the M9 straps, each on straps of its own rail only. A pad wider than 6.67 um always
covers straps of both rails, so the connection must select the right ones.

The IR figure assumes a 4 x 3 bump array on a 50 um pitch, centred on the die, VDD and VSS
alternating in both directions, with 16 um pads. Bump columns are at x = 33.864, 83.864,
133.864 and 183.864 um and rows at y = 27.760, 77.760 and 127.760 um, with VDD at the
south-west bump. Each pad lies over one strap group, and the IR check feeds it at 32 points on
the two straps of its own rail under the pad, 192 points a rail.

The chip's bump grid is not known. If it differs in pitch, offset or rail assignment, the
feed points must be written again from the chip's bumps (``scripts/power_sources.py`` into
``signoff/monviso_bumps.toml``), and the power and IR checks run again on this layout with
``signoff run signoff/monviso_eco1.toml --only power,ir``. The worst drop sits where a rail's
bumps are farthest, so a different grid moves it as well as changing it. A chip grid that
feeds the block from above without bumps on it must still connect to these M9 straps. The
committed feed points lie on the strap centres (``make power-sources`` writes them).

Clocks
======

``clk`` and ``hclk`` enter on the west edge on M4 (y = 67.116 and 66.060 um). They are
asynchronous to each other in the functional mode. In shift mode both run at 10 ns and in
phase. The models of the ECO layout give these pin loads, unchanged from release 1.0:

.. csv-table::
   :header-rows: 1
   :widths: 20 20 20 40

   "Pin", "SS model", "FF model", "Largest transition in the model"
   "``clk``", "2.45 fF", "2.90 fF", "319 ps"
   "``hclk``", "2.43 fF", "2.89 fF", "319 ps"

The clock report of the ECO layout (``make eco1-clock``, run in r18) gives these arrivals of the
routed tree at the clock pins of each group. The ECO added no cell to the clock trees. Its 23 new
``clk`` registers and 12 new ``hclk`` registers hang on leaves of the ungated trees.

.. csv-table::
   :header-rows: 1
   :widths: 12 10 30 12 12 12 12

   "Clock", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)"
   "``clk``", "SS", "2,482 registers", "280.1", "293.4", "303.3", "23.2"
   "``clk``", "SS", "9,968 registers behind clock gates", "279.0", "296.1", "314.5", "35.5"
   "``clk``", "SS", "11 SRAM clock pins", "223.5", "252.0", "269.5", "46.0"
   "``clk``", "FF", "2,482 registers", "160.9", "173.3", "178.1", "17.2"
   "``clk``", "FF", "9,968 registers behind clock gates", "161.1", "170.1", "182.7", "21.6"
   "``clk``", "FF", "11 SRAM clock pins", "127.1", "143.1", "157.9", "30.8"
   "``hclk``", "SS", "244 registers", "126.4", "129.6", "142.9", "16.5"
   "``hclk``", "FF", "244 registers", "70.2", "74.5", "86.3", "16.1"

The SRAM clock pins are hung 30 to 50 ps ahead of the registers on purpose, because the SRAM
models need 50 ps of input hold. The ``hclk`` registers spread over 16.5 ps at SS, against
3.6 ps on release 1.0, and the latest arrives 13.6 ps later than before.

In r18 sign-off measured on the ECO layout a clock skew of 35.5 ps and a clock slew of 39.6 ps,
against 34.6 ps and 27.4 ps on release 1.0. The worst slew is now at a new register, the first
stage of the row synchronizer, and within sign-off's limit of 60 ps. The registers on port paths
lie within 16.0 ps of the mean (the port skew).

The port budgets count from the mean arrival at the registers, which sign-off measured in
r18 as 294.1 ps at SS and 170.6 ps at FF for ``clk``, and 128.5 ps and 74.0 ps for ``hclk``.
The constraints put each budget on a register clock pin that arrives at that mean. The SoC
therefore meets the budgets as specified if its interface registers are clocked at the
block's mean register arrival. Any lead or lag of the SoC's interface clocks against it comes
out of the budget or adds to it.

These arrivals, like the clock report's, are counted behind the ``BUFx2`` driving cell that
the block's constraints put on every input. The models give the tree from the bare pin as
``max_clock_tree_path`` and ``min_clock_tree_path``, indexed by the transition at the pin, so
the two are not measured from the same point. At 0 ps transition, rise and fall pooled:

.. csv-table::
   :header-rows: 1
   :widths: 20 20 30 30

   "Clock", "Corner", "Latest tree path", "Earliest tree path"
   "``clk``", "SS", "287.1 to 291.2 ps", "183.5 to 185.3 ps"
   "``clk``", "FF", "172.1 to 179.5 ps", "110.6 to 112.2 ps"
   "``hclk``", "SS", "110.5 to 116.4 ps", "87.8 to 94.0 ps"
   "``hclk``", "FF", "73.1 to 75.5 ps", "53.8 to 55.2 ps"

Against release 1.0 the latest ``hclk`` tree path grew by 12.5 to 13.7 ps at SS and by 10.0 to
10.2 ps at FF. The other tree paths moved by less than 1 ps.

The slow model's ``minimum_period`` of ``clk`` reads 909.0 ps, the constrained period, although
setup closes with +23.3 ps in r18, and the fast model's reads 508.1 ps (``hclk``: 1,026.2 and
512.8 ps, against 852.7 and 433.0 ps on release 1.0). We did not trace how the model derives
it, so it should not be read as the block's highest frequency.

Port timing
===========

The budgets are the specification's. In the block's constraints every input and output has a
maximum delay of its budget and a minimum delay of 0, both counted from the mean register
arrival of its clock.

.. csv-table::
   :header-rows: 1
   :widths: 40 15 45

   "Ports", "Budget", "Clock"
   "``m_axi_*`` inputs and outputs", "360 ps", "``clk``"
   "``m_axis_tvalid``, ``tdata``, ``tlast``, ``tuser``", "410 ps", "``clk``"
   "``m_axis_tready``", "360 ps", "``clk``"
   "``s_ahb_*``, ``hresetn``, ``irq``", "1,000 ps", "``hclk``"
   "``scan_in``, ``scan_out`` (in func)", "360 ps", "``clk``, chain 15 on ``hclk``"

The budgets are not numbers in the Liberty models. A model holds the block's own part of each
port path, measured from its clock pin with the clock tree inside, as setup and hold arcs at
the inputs and clock-to-output delays at the outputs. An SoC timed with the models checks its
own part against these arcs. A flat run with the netlist and the SPEF reads ``monviso.sdc``,
which holds the budgets themselves. The table gives the arcs as the models of the ECO layout
state them, read at 0 ps transition and, for a clock-to-output arc, at the table's smallest
load (5.5 fF), rise and fall pooled. The range runs over the bits of the group.

.. csv-table::
   :header-rows: 1
   :widths: 30 20 25 25

   "Ports", "Arc", "SS model (ps)", "FF model (ps)"
   "AXI inputs (``arready``, ``rdata``, ``rresp``, ``rvalid``)", "setup", "-132.8 to -18.4", "-92.7 to -36.1"
   "AXI inputs", "hold", "130.0 to 218.8", "103.3 to 140.7"
   "``m_axis_tready``", "setup", "68.5 to 79.1", "23.9 to 33.7"
   "``m_axis_tready``", "hold", "172.5 to 176.1", "119.5 to 123.1"
   "AHB inputs and ``hresetn``", "setup", "47.1 to 600.1", "8.8 to 309.2"
   "AHB inputs and ``hresetn``", "hold", "-66.4 to 63.7", "-16.1 to 47.9"
   "AXI AR outputs", "clock to output", "350.5 to 423.5", "200.6 to 232.1"
   "``m_axi_rready``", "clock to output", "477.9 to 520.0", "270.4 to 289.2"
   "stream outputs", "clock to output", "338.9 to 430.9", "196.9 to 239.0"
   "AHB outputs and ``irq``", "clock to output", "203.1 to 386.8", "112.9 to 191.1"
   "``scan_in``", "setup", "-152.1 to -0.6", "-95.8 to -17.2"
   "``scan_in``", "hold", "40.6 to 224.7", "37.5 to 138.7"
   "``scan_out``", "clock to output", "408.9 to 586.3", "232.1 to 325.2"

Against release 1.0 most arcs moved by 2.1 ps or less. The TREADY hold arc at SS is up to
4.5 ps shorter, and the earliest scan output at FF comes 7.0 ps later. The AHB inputs moved
most. Their latest setup arc grew from 493.6 to 600.1 ps at SS (on ``s_ahb_haddr[9]``) and
from 243.5 to 309.2 ps at FF, and the view check's worst AHB input setup slack at SS fell from
345.4 ps on release 1.0 to 238.5 ps (both in r18).

Against the budgets the slow model leaves room. An AXI input that arrives its full 360 ps
after the mean register arrival is still roughly 270 ps inside the latest setup arc, and the
latest stream output settles roughly 360 ps earlier than the 410 ps budget needs, both before
the 27 ps clock uncertainty. An AHB input that arrives its full 1,000 ps after the mean
``hclk`` register arrival is roughly 270 ps inside its latest setup arc, also before
uncertainty.

Constant outputs and unread inputs have no arcs: ``m_axi_arid``, ``arlen``, ``arsize``,
``arburst``, ``arlock``, ``araddr[6:0]``, the 16 zero bits of ``m_axis_tdata``, ``m_axi_rid``,
``m_axi_rlast`` and ``s_ahb_htrans[0]``. ``scan_en`` and ``test_mode`` have no arcs either,
because the functional mode holds them at 0.

``rst_n`` has a setup arc to ``clk`` and no hold or removal arc. The arc is the time from the
pin through the reset buffers to the two reset synchronizer flops, plus their recovery time:
143.1 ps at SS and 67.3 ps at FF with sharp edges. It counts from the ``clk`` edge at those
flops, so it holds no clock insertion and does not change with the ``clk`` transition. It is
the block's bound ``set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]`` stated
at the pin. A top that keeps that bound, or another maximum delay with no clock, gets the flat
block's slack: on the ECO layout, 726.3 against 726.2 ps at SS and 825.5 against 825.7 ps at
FF. A top that times the release as an input clocked by ``clk`` reads it pessimistic by the
flops' clock insertion, 239.4 ps at SS and 143.0 ps at FF on that layout.

The arc is 12.2 ps longer at SS and 5.0 ps longer at FF than on release 1.0 (130.9 and
62.3 ps). The reset nets keep their 1.0 wires, but their extracted capacitance rose by up to
1.0 fF beside the wires that the ECO routed again. The insertion figures are the difference
between the arc and the one the hand-off sessions wrote before they timed it again, as their
logs give it.

Hold at the inputs is left to the SoC. The minimum input delay of 0 lets the block assume
that an input changes no earlier than the mean register arrival, 170.6 ps after the clock
edge at the ``clk`` pin at FF. The hold arcs state what the block needs in the terms of its
pin. At FF an AXI input must stay until 140.7 ps after the ``clk`` edge at the pin, TREADY
until 123.1 ps, and an AHB input until 47.9 ps after the ``hclk`` edge. At SS the AXI figure
is 218.8 ps. An SoC driver clocked at the block's mean register arrival meets these with any
path. One clocked earlier, or balanced to the bare pin, must add delay.

At the outputs the block's minimum output delay of 0 assumes a receiver without hold
requirement at the mean arrival. The earliest output changes come 196.9 ps (stream), 200.6 ps
(AXI) and 112.9 ps (AHB) after the clock edge at the pin at FF, which is 26.3 ps, 30.0 ps and
38.9 ps after the mean register arrival. The receiver's hold time and its clock skew against
the block must fit within that.

The project's view check (``make check-views``, a step of ``make signoff``) times a small top
that holds the block as its Liberty model, with the functional budgets and a propagated top
clock of zero latency, against the flat routed block, one corner a session. It now judges
``rst_n`` too, as the group engine reset. On the ECO layout (``make eco1-check-views`` in r18)
every port group's worst setup and hold slack agreed within 1.1 ps at SS and FF, against a
tolerance of 3 ps, ``rst_n`` included (0.1 ps at both corners). No single port read more than
1.4 ps better in the model than flat, and the largest difference of a single port was 2.8 ps
on the pessimistic side. The LEF's 401 pins matched the pin order file and the routed DEF in
side, layer and order. Two points came out of the check that a top must observe:

* Time the block with propagated clocks. With an ideal clock the timer subtracts the model's
  clock tree path from the arcs. On the r09 layout a top that set the ideal latency to the
  mean register arrival read the AXI inputs up to 107 ps optimistic at SS and 61 ps at FF.
  That trial was not repeated on r13 or on the ECO layout.
* The clock-to-output arcs carry no derate, while the setup and hold arcs already hold the
  block's 5%. The top must apply its own derates, as the views' constraints do.

Resets and modes
================

The two domains reset separately, as the interface specification gives in section Resets.

* ``rst_n`` resets the engine domain. It asserts asynchronously and is released through the
  two-flop reset synchronizer, two ``clk`` edges after it rises. ``clk`` must run during the
  reset, because every other engine flop resets synchronously. ARVALID, RREADY and TVALID stay
  low until it ends. AXI drops outstanding reads only when both ends reset, so the network
  interface must be reset with the engine.
* ``hresetn`` resets the AHB domain. It is released synchronously to ``hclk`` and timed as an
  AHB input (1,000 ps). The registers return to their reset values and the engine finishes
  the frame in progress.

Scan shift runs at 100 MHz. To enter it:

1. Set both clocks to 10 ns and in phase, as the shift constraints assume.
2. Set ``test_mode`` to 1. The engine reset then follows ``rst_n`` directly instead of the
   reset synchronizer, so the tester controls it.
3. Set ``scan_en`` to 1. Every scan flop then loads its scan input, and every clock gate is
   enabled, so the gated lanes, banks and seam rows shift too.
4. Hold ``rst_n`` and ``hresetn`` high and steady while shifting. A chain needs as many cycles
   as it has flops before its first bit reaches ``scan_out``.

``scan_en`` and ``test_mode`` are static in the functional mode and must be 0 there. After
shifting, both domains must be reset before functional use, because every flop holds scan
data. The two reset synchronizer flops and the SRAMs are in no chain.

The 16 chains hold 12,692 flops. Chains 0 to 14 hold the ``clk`` flops, directly clocked or
behind a clock gate, and chain 15 the ``hclk`` flops, so no chain crosses a clock domain.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Every stage inverts, because the
kit's scan flop has only an inverted output, so a chain of odd length returns the complement
of the bits shifted in. Lengths and parity are from ``scan_chains.txt`` of the ECO layout, and
the scan flush of r18 (``make eco1-scan-flush``) shifted every chain with these lengths and
parities without error.

Within a chain the flops follow the placement. Each chain of release 1.0 took a band of rows and
ordered it by nearest neighbour, keeping flops behind one clock gate together. The ECO kept that
order and put each of its 35 new registers directly after a nearby register of its own clock:
the 23 ``clk`` registers one or two to a chain over the 15 ``clk`` chains, and the 12 ``hclk``
registers into chain 15. The order changes with every new layout, so ``scan_chains.txt`` of the
delivered layout is the one to use.

.. csv-table::
   :header-rows: 1
   :widths: 20 15 15 50

   "Chains", "Clock", "Flops each", "Output"
   "0 to 8, 10 to 13", "``clk``", "830", "the bits as shifted in"
   "9, 14", "``clk``", "829", "the complement of the bits shifted in"
   "15", "``hclk``", "244", "the bits as shifted in"

Power and IR drop
=================

The power check of r18 on the ECO layout puts the block at 101.75 mW on the sign-off
workload, the testbench's sustained streaming run (activity from 5,043.1 to 12,489.7 ns) in
the functional mode at TT and 0.700 V. Glitch power is left out, because the activity comes
from a run without cell delays.

.. csv-table::
   :header-rows: 1
   :widths: 55 15 15 15

   "Part", "Internal (mW)", "Switching (mW)", "Total (mW)"
   "standard cells (leakage 0.06 mW)", "19.98", "12.82", "32.86"
   "SRAM macros, their own Liberty power (leakage 1.42 mW)", "25.69", "0.79", "27.89"
   "SRAM macros, the specification's figures that sign-off adds", "", "", "41.00"
   "total", "", "", "101.75"

Sign-off adds the specification's figure for each macro type (3 mW for a window bank, 6 mW
for a line store and 5 mW for the fetch buffer) to each macro's own Liberty power. The macro
power it uses, 68.89 mW, is therefore above the specification's 41 mW for the 11 macros. With
the specification's macro figure alone the block would draw about 74 mW. The ECO adds
0.07 mW to release 1.0's 101.68 mW. The SoC's power budget should carry the block at 101.7 mW
until the SRAMs have real models. These power figures rest on the typical-only SRAM models
and are estimates.

The IR check of the same run gives a worst static drop of 13.63 mV (1.95%) on VDD and
13.90 mV (1.99%) on VSS at the workload, which is 17.04 mV and 17.38 mV (2.43% and 2.48%) at
1.25 times it (scaled, since static drop is linear in the current), against the
specification's 3% (21.0 mV). Both worst points lie in the bottom corners beside the outer
window banks, at the same nodes as on release 1.0, 66 to 67 um from the nearest feed point of
their rail. The figure is an estimate and an upper bound on account of the macro power, and
holds only for the bump plan above. The IR report, Static IR drop, gives the worst locations,
the maps and the power behind the figure.

What is not signed off or not checked
=====================================

* The SRAMs have no layout, so DRC and LVS treat them as black boxes, and one typical timing
  view serves both corners. Their power is their Liberty figure plus the specification's.
* The kit has no antenna rules. DRC judged 0 markers on the ECO layout in r18, and the deck
  does not judge the 103,283 markers in 16 rules that stock blocks break too (102,605 on
  release 1.0). The deck ran on 71 of the die's 352 windows, as sign-off draws them.
* The IR drop is static only, at an assumed bump plan with ideal supplies at the feed points.
  Dynamic drop and current density are not judged.
* The flush test shifts every chain, but capture is not tested, no capture-mode constraints
  exist, and there is no fault coverage figure. The SRAMs have no test.
* No chip-level flow has read the views yet. ``make check-views`` and ``make
  eco1-check-views`` time the models against the flat block only, in a top that holds nothing
  else.
* The four-state check (``make xcheck``) runs one frame size, one clock phase and one reset
  point a phase, with zero-delay cells. It resets no domain during the START capture and does
  not drop ``hresetn`` in the middle of an AHB transfer.
* The timing repair ECO (``make eco``) had nothing to repair on the r09 layout (run r10). With
  a 10 ps hold margin on a copy of the release layout it inserted 47 hold cells and routed 94
  nets again without a router violation (run r16). It was not adopted. The row-mark ECO of
  release 1.1 is the first ECO layout that a whole sign-off has judged (r18 and r19).
