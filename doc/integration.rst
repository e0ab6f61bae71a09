=============================
Monviso-STE integration notes
=============================

Monviso-STE is one flat ASAP7 block, ``monviso``, with an AXI4 read master and an
AXI4-Stream master on the engine clock ``clk`` (909 ps) and an AHB-Lite register slave on
``hclk`` (2.0 ns). It holds 55,280 placed cells and 11 SRAM macros. These notes are for the
engineer who places the block in the SoC. Ports and registers are given in the interface
specification, and the function and the floorplan in the specification.

The block has three releases. Release 1.0 is the first layout, release 1.1 adds the row-mark
interrupt to it as an ECO, and release 1.2 is a 1.25 GHz speed grade, a new layout with the
function of release 1.1. Up to the last section these notes describe release 1.1. The last
section, Release 1.2: 1.25 GHz grade, gives what differs for the grade.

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

Release 1.2: 1.25 GHz grade
===========================

Release 1.2 is a speed grade of the block for a SoC whose network runs at 1.25 GHz. It runs
``clk`` at 800 ps instead of 909 ps and has the function of release 1.1, row mark included.
It is a new layout, built from RTL in ``build/1g25`` at the sign-off level ``monviso_1g25``. To
meet 800 ps the multiplier of each stencil lane has one stage more, as the plan gives in
section Release 1.2: 1.25 GHz grade. The outline, the pins, their order and the macro
positions are those of release 1.0. The grade also carries spare cells for a later fix in
metal alone.

Run r24 (``make 1g25-signoff-run`` with the record option at commit 19830ae) judged the
grade's layout, whose routed DEF has the sha256 ``e11d3300ea0f8083``. It gave SIGNOFF PASS
with 28 checks passed, the gate simulation of the routed netlist at 800 ps included. The
release run r25 (``make release`` on a fresh clone of commit 8f3dd23) rebuilt the same DEF and
GDS and gave SIGNOFF PASS with the release bars, 29 checks. The project's own
checks passed on the same layout in r24, among them the scan flush, the four-state check of the
routed netlist and the view check. The figures below are from r24, from the hand-off views of
the same layout, read by ``scripts/model_summary.py``, and from ``make 1g25-check-views`` on
them, unless they name another run. Figures of release 1.1 are those of r18 above, which equal
r19's.

What the top keeps
------------------

For a top that holds release 1.1, these stay as they are:

* the outline (217.728 x 155.520 um), the core margin and the obstruction of M1 to M9 over the
  whole block
* the 401 signal pins, with their names, layers, positions and order (the LEF pins are those
  of release 1.1 line for line)
* the register map, the row mark and the behaviour at every port, apart from the beat timing
  below
* ``hclk`` at 2.0 ns, the AHB budgets, the resets and the entry to scan shift
* the assumed bump plan (4 x 3 bumps on a 50 um pitch with 16 um pads)

What changes for the top is the engine period and the budgets that follow it, the timing arcs
of the models, the M9 supply straps, the power, the scan chains and the cycle in which a beat
leaves.

Sign-off figures
----------------

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Release 1.1 (r18)", "Grade (r24)"
   "``clk`` period", "909 ps", "800 ps"
   "cells after synthesis", "48,827", "55,387"
   "placed cells", "55,280", "63,249"
   "cell area", "9,339.9 um\ :sup:`2`", "10,557.1 um\ :sup:`2`"
   "utilization with macros", "68.7%", "72.5%"
   "setup, func SS / TT / FF", "+23.3 / +247.5 / +307.2 ps", "+19.1 / +188.1 / +253.1 ps"
   "setup, shift SS", "+531.7 ps", "+480.6 ps"
   "hold, func FF / TT / SS", "+6.3 / +14.3 / +17.0 ps", "+5.2 / +16.7 / +26.8 ps"
   "wire length (M2 to M7)", "503,127 um", "521,269 um"
   "power at the workload", "101.75 mW", "122.17 mW"
   "static IR drop, worst rail", "13.90 mV (1.99%), VSS", "12.38 mV (1.77%), VDD"
   "cycles a tile", "512", "512"

Clocks and port budgets
-----------------------

The engine-side budgets keep their share of the period, 40% for AXI and TREADY and 45% for
the stream outputs. The AHB budgets count in ``hclk`` and are unchanged. As in release 1.1,
every port has a minimum delay of 0, and every budget counts from the mean register arrival of
its clock.

.. csv-table::
   :header-rows: 1
   :widths: 40 18 21 21

   "Ports", "Clock", "Release 1.1", "Grade"
   "``clk`` period", "", "909 ps", "800 ps"
   "``m_axi_*`` inputs and outputs", "``clk``", "360 ps", "320 ps"
   "``m_axis_tvalid``, ``tdata``, ``tlast``, ``tuser``", "``clk``", "410 ps", "360 ps"
   "``m_axis_tready``", "``clk``", "360 ps", "320 ps"
   "``s_ahb_*``, ``hresetn``, ``irq``", "``hclk``", "1,000 ps", "1,000 ps"
   "``scan_in``, ``scan_out`` (in func)", "``clk``, chain 15 on ``hclk``", "360 ps", "320 ps"
   "``rst_n``, maximum delay without clock", "", "909 ps", "800 ps"

In shift mode both clocks stay at 10 ns, and the AXI and stream ports keep their functional
budgets (320 and 360 ps), as the shift constraints give them. The clock uncertainty (27 ps
setup, 8 ps hold) and the derates are unchanged.

r24 measured the mean register arrival of ``clk`` at 300.7 ps at SS and 174.7 ps at FF, and of
``hclk`` at 121.1 ps and 69.2 ps (release 1.1: 294.1, 170.6, 128.5 and 74.0 ps). The clock skew
was 23.9 ps, the clock slew 25.8 ps and the port skew 12.0 ps (release 1.1: 35.5, 39.6 and
16.0 ps).

The clock report of the layout (``make 1g25-clock-final``, run in r24) gives these arrivals.
The ``clk`` registers include the 1,880 new registers of the multipliers and the 65 spare
flops. The SRAM clock pins are still hung 30 to 50 ps ahead of the registers for the SRAMs'
input hold, and the ``hclk`` registers spread over 4.0 ps at SS, against 16.5 ps in release
1.1.

.. csv-table::
   :header-rows: 1
   :widths: 12 10 30 12 12 12 12

   "Clock", "Corner", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)", "Spread (ps)"
   "``clk``", "SS", "2,555 registers", "292.3", "304.8", "315.1", "22.8"
   "``clk``", "SS", "11,840 registers behind clock gates", "292.0", "301.9", "315.9", "23.9"
   "``clk``", "SS", "11 SRAM clock pins", "241.2", "254.8", "274.1", "32.9"
   "``clk``", "FF", "2,555 registers", "170.3", "176.3", "181.5", "11.2"
   "``clk``", "FF", "11,840 registers behind clock gates", "165.7", "174.5", "185.1", "19.4"
   "``clk``", "FF", "11 SRAM clock pins", "136.0", "144.9", "154.6", "18.6"
   "``hclk``", "SS", "244 registers", "118.9", "121.6", "122.9", "4.0"
   "``hclk``", "FF", "244 registers", "65.0", "69.4", "71.1", "6.1"

The models of the grade give these clock pins, with the tree paths at 0 ps transition, rise
and fall pooled. The largest transition in every model is 319 ps, as before.

.. csv-table::
   :header-rows: 1
   :widths: 12 10 14 32 32

   "Pin", "Corner", "Load", "Latest tree path", "Earliest tree path"
   "``clk``", "SS", "2.47 fF", "289.1 to 299.6 ps", "202.8 to 202.9 ps"
   "``clk``", "FF", "2.93 fF", "174.2 to 182.3 ps", "119.4 to 120.6 ps"
   "``hclk``", "SS", "2.89 fF", "87.8 to 94.2 ps", "79.6 to 86.7 ps"
   "``hclk``", "FF", "3.35 fF", "56.8 to 58.7 ps", "48.5 to 49.4 ps"

The ``hclk`` pin loads rose by 0.46 fF at both corners against release 1.1, and its latest
tree path at SS is about 22 ps shorter. The slow model's ``minimum_period`` of ``clk`` reads
800.0 ps, the constrained period, and the fast model's 460.9 ps (``hclk``: 932.7 and
447.3 ps). As in release 1.1, it should not be read as the block's highest frequency.

Port timing of the grade's models
---------------------------------

The arcs are read as in section Port timing: at 0 ps transition and, for a clock-to-output
arc, at the smallest load of the table (5.5 fF), rise and fall pooled, over the bits of the
group.

.. csv-table::
   :header-rows: 1
   :widths: 30 20 25 25

   "Ports", "Arc", "SS model (ps)", "FF model (ps)"
   "AXI inputs (``arready``, ``rdata``, ``rresp``, ``rvalid``)", "setup", "-119.7 to -29.9", "-86.0 to -49.7"
   "AXI inputs", "hold", "135.7 to 217.9", "105.3 to 142.2"
   "``m_axis_tready``", "setup", "68.3 to 74.1", "13.4 to 15.2"
   "``m_axis_tready``", "hold", "203.3 to 211.1", "134.9 to 136.6"
   "AHB inputs and ``hresetn``", "setup", "67.5 to 463.7", "24.6 to 229.3"
   "AHB inputs and ``hresetn``", "hold", "-121.3 to 48.5", "-38.9 to 36.2"
   "``rst_n``", "setup", "98.8", "47.9"
   "AXI AR outputs", "clock to output", "362.8 to 429.9", "204.3 to 233.2"
   "``m_axi_rready``", "clock to output", "525.1 to 578.4", "306.1 to 340.3"
   "stream outputs", "clock to output", "354.8 to 428.9", "204.7 to 237.4"
   "AHB outputs and ``irq``", "clock to output", "183.6 to 372.8", "98.7 to 184.0"
   "``scan_in``", "setup", "-123.9 to 40.7", "-87.2 to 3.1"
   "``scan_in``", "hold", "1.4 to 212.8", "17.4 to 134.1"
   "``scan_out``", "clock to output", "287.4 to 546.9", "153.9 to 306.0"

On the engine side the room against the budgets is smaller than in release 1.1, and TREADY and
RREADY now set it. Before the 27 ps clock uncertainty, and counted as in section Port timing:

.. csv-table::
   :header-rows: 1
   :widths: 50 25 25

   "Port at its full budget", "Release 1.1", "Grade"
   "AXI input, inside the latest setup arc", "roughly 270 ps", "roughly 210 ps"
   "``m_axis_tready``, inside its setup arc", "roughly 175 ps", "roughly 105 ps"
   "AXI AR output, earlier than its budget needs", "roughly 420 ps", "roughly 350 ps"
   "``m_axi_rready``, earlier than its budget needs", "roughly 320 ps", "roughly 200 ps"
   "stream output, earlier than its budget needs", "roughly 360 ps", "roughly 310 ps"
   "AHB input, inside the latest setup arc", "roughly 270 ps", "roughly 415 ps"

The AHB inputs gained because their latest setup arc fell from 600.1 to 463.7 ps at SS, and
the view check's worst AHB input setup slack at SS rose from 238.5 ps (r18) to 387.5 ps.

Hold at the inputs is left to the SoC, as in release 1.1. At FF an AXI input must stay until
142.2 ps after the ``clk`` edge at the pin, TREADY until 136.6 ps, and an AHB input until
36.2 ps after the ``hclk`` edge. At SS the AXI figure is 217.9 ps and the TREADY figure
211.1 ps, against 176.1 ps in release 1.1. An SoC driver clocked at the block's mean register
arrival (174.7 ps at FF, 300.7 ps at SS) meets these with any path. One clocked earlier, or
balanced to the bare pin, must add delay.

At FF the earliest outputs change 204.7 ps (stream), 204.3 ps (AXI) and 98.7 ps (AHB) after
the clock edge at the pin, which is 30.0 ps, 29.6 ps and 29.5 ps after the mean register
arrival. The receiver's hold time and its clock skew against the block must fit within that.

The ``rst_n`` arc is shorter than in release 1.1 (143.1 and 67.3 ps) and still holds no clock
insertion. A top that keeps the block's bound of one engine period, now
``set_max_delay -ignore_clock_latency 800 -from [get_ports rst_n]``, gets the flat block's
slack: 662.7 against 662.6 ps at SS and 736.4 ps in both at FF. A top that times the release
as an input clocked by ``clk`` reads it pessimistic by the flops' clock insertion, 250.8 ps at
SS and 149.4 ps at FF, the difference between the arc and the one the hand-off sessions wrote
before they timed it again.

View check
----------

``make 1g25-check-views`` timed the grade's models against the flat routed block with the
grade's budgets and passed. Every group's worst setup and hold slack agreed within 1.3 ps at
SS and FF, against the tolerance of 3 ps, ``rst_n`` included (0.2 ps at SS, 0.1 ps at FF). No
single port read more than 1.0 ps better in the model than flat, and the largest difference of
a single port was 3.9 ps on the pessimistic side (an AXI input setup at SS). The LEF's 401
pins matched the pin order file and the routed DEF. The worst slacks in the models:

.. csv-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   "Group", "Setup SS (ps)", "Hold SS (ps)", "Setup FF (ps)", "Hold FF (ps)"
   "AXI inputs", "139.5", "42.5", "309.7", "10.4"
   "AXI outputs", "72.8", "58.0", "235.2", "22.6"
   "stream outputs", "179.0", "52.0", "300.4", "21.3"
   "TREADY", "59.6", "42.5", "252.1", "10.9"
   "AHB inputs", "387.5", "38.1", "672.7", "14.1"
   "AHB outputs", "624.5", "88.5", "814.4", "35.5"
   "``irq``", "806.5", "90.9", "898.7", "36.6"
   "scan inputs", "92.9", "40.4", "292.3", "14.1"
   "scan outputs", "106.4", "101.0", "270.3", "46.7"
   "engine reset", "662.7", "", "736.4", ""

The two points of section Port timing hold for the grade too. The block must be timed with
propagated clocks, and the clock-to-output arcs carry no derate, so the top applies its own.

Stream timing
-------------

Each lane has one stage more, so with TREADY held at 1 every beat leaves one ``clk`` cycle
later than in release 1.1 on the same stimulus, and the stream still carries one beat a cycle.
In r24 the bench's workload frame took 17,977 cycles from START to its last beat, against
17,976 in r18, at 512 cycles a tile in both. Under backpressure a beat leaves when TREADY takes
it, which can be the same cycle as in release 1.1. The interface specification gives this in
section AXI4-Stream master.

A top whose testbench or monitor expects a beat in a fixed cycle after START must allow for
the extra cycle with TREADY at 1. Nothing else at the ports counts cycles from START, so
``irq``, DONE and ROW follow the accepted beats as before. Four pixels a cycle at 1.25 GHz
give 5 Gpixel/s, against 4.4 Gpixel/s in release 1.1.

Hand-off views and package
--------------------------

``make 1g25-handoff`` built the grade's views from the layout of r24 with the same script as
release 1.1, into ``build/1g25/handoff/``, and ``make 1g25-handoff-views`` gathers the package
there with the GDS, the pin order, the scan chains, the IR report and maps of r24, and
``MANIFEST.txt``. The package holds the same files as in release 1.1 (section Hand-off views),
under the same names, and the models keep the library names ``monviso_slow`` and
``monviso_fast`` and the cell name ``monviso``. A top must therefore take every view of one
release from one package and check it against that package's ``MANIFEST.txt``. These are the
main files of the grade's package:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "117,390,572", "``dd2d8a97c84b96ca``"
   "``monviso.lef``", "68,276", "``8d455d3452d109f1``"
   "``monviso.v``", "22,604,065", "``0b1095f3977cf882``"
   "``monviso.sdc``", "164,155", "``b4823cfaadd1adfd``"
   "``monviso_slow.lib``", "911,918", "``9b4644bd5bbeaca8``"
   "``monviso_fast.lib``", "927,996", "``dddf31c45e4feecc``"
   "``monviso_views_slow.sdc``, ``monviso_views_fast.sdc``", "5,015", "``69b2bea7020c16cf``"
   "``scan_chains.txt``", "1,263,104", "``38e78f47d016eb6c``"

The two view constraint files are identical. They begin with the grade's period and budgets
as plain values (``set engine_period 800``, ``set axi_budget 320``, ``set stream_budget 360``)
and use these variables below, so a timer reads the grade at 800 ps outside make as well.
Release 1.1's files hold the numbers in the commands instead. The files still source the
sign-off installation's script for the mean clock arrival, as in release 1.1. ``monviso.sdc``
has the reference pins resolved, the period of 800 ps and the grade's budgets, for a flat run
with ``monviso.v`` and the SPEF.

The models' ``area`` reads 23,082.08 um\ :sup:`2`, not the outline's 33,861 um\ :sup:`2`. The
two SPEF files again hold the same values, apart from the last digit on 495 of their 3.0
million lines. The SRAMs have no layout and one typical timing view, as in release 1.1, so
everything under What the views leave out holds for the grade.

Supply and power
----------------

The grade draws about 20% more power than release 1.1, so its M8 and M9 straps are closer.
The LEF differs from release 1.1's in the M9 straps alone.

.. csv-table::
   :header-rows: 1
   :widths: 30 35 35

   "M9 straps", "Release 1.1", "Grade"
   "straps of each rail", "25", "34"
   "width, extent", "2 um, y = 2.151 to 153.369 um", "unchanged"
   "group", "VDD, VSS, VDD, VSS at 4 um pitch", "VDD, VSS, VDD, VSS at 3 um pitch"
   "groups", "12, centred on x = 17.197 + 16.667 k um (k = 0 to 11), and two straps at the east edge", "17, centred on x = 8.864 + 12.5 k um (k = 0 to 16)"
   "assumed feed points", "32 a bump on 2 straps, 192 a rail", "48 a bump on 3 straps, 288 a rail"

M8 carries the same groups horizontally below them, centred on the bump rows and every 12.5 um
between them. M5 to M7 are as in release 1.1. The straps of release 1.1 and of the grade lie
at different x, so a top's landing on the M9 straps must be drawn again from the grade's LEF.
Each pad of the assumed plan is centred over one group and reaches the outer strap of the next
group on either side. A pad wider than 4.5 um always covers straps of both rails, so the
connection must select the right ones. If the chip's bump grid differs, the feed points are
written from it with ``make 1g25-power-sources`` (``signoff/monviso_1g25_bumps.toml``), and the
power and IR checks run again with ``signoff run signoff/monviso_1g25.toml --only power,ir``.

The power check of r24 puts the block at 122.17 mW on the sign-off workload, the testbench's
sustained streaming run at 800 ps (activity from 4,437.6 to 10,991.2 ns), at TT and 0.700 V,
without glitch power. The specification's macro figures are those of release 1.1 scaled by
909/800 (3.41, 6.82 and 5.68 mW), because macro power follows the access rate.

.. csv-table::
   :header-rows: 1
   :widths: 55 15 15 15

   "Part", "Internal (mW)", "Switching (mW)", "Total (mW)"
   "standard cells (leakage 0.06 mW)", "27.43", "16.56", "44.05"
   "SRAM macros, their own Liberty power (leakage 1.42 mW)", "29.19", "0.91", "31.52"
   "SRAM macros, the specification's figures that sign-off adds", "", "", "46.60"
   "total", "", "", "122.17"

With the specification's macro figures alone the block would draw about 91 mW. The SoC's power
budget should carry the grade at 122.2 mW, against 101.7 mW for release 1.1, until the SRAMs
have real models. The workload window covers the same 8,192 cycles in both releases, and its
energy rose from 757.7 nJ (r18) to 800.6 nJ, so the same work costs about 6% more energy at
the grade.

The IR check of r24 loads the grid with that power. Its figures are within the specification's
3% at 1.25 times the workload (21.0 mV), which is 2.4% at the workload itself:

.. csv-table::
   :header-rows: 1
   :widths: 10 22 22 30 16

   "Rail", "At the workload", "At 1.25 times (scaled)", "Worst node", "Nearest own feed point"
   "VDD", "12.38 mV (1.77%)", "15.48 mV (2.21%)", "(203.1, 20.2) um, beside the east outer window bank", "51.3 um"
   "VSS", "12.06 mV (1.72%)", "15.07 mV (2.15%)", "(9.9, 5.9) um, beside the west outer window bank", "66.3 um"

Release 1.1 dropped 13.63 mV (1.95%) on VDD and 13.90 mV (1.99%) on VSS at 101.75 mW. The
figure is an estimate and an upper bound on account of the macro power, and it holds only for
the assumed bump plan. The grade's IR report, Static IR drop, names r24 and gives the maps and
the power behind the figure.

Scan chains and spare cells
---------------------------

The 16 chains hold 14,637 flops, with the multipliers' registers and the 65 spare flops in the
``clk`` chains. The rules of section Resets and modes hold, and the lengths and parities are
from ``scan_chains.txt`` of the grade's package. The scan flush of r24 (``make
1g25-scan-flush``) shifted every chain with these lengths and parities without error. Test
patterns must be made from that file, because every ``clk`` chain changed length and the
complement now comes from the odd chains.

.. csv-table::
   :header-rows: 1
   :widths: 25 15 15 45

   "Chains", "Clock", "Flops each", "Output"
   "0, 2, 4, 6, 8, 10, 12, 14", "``clk``", "960", "the bits as shifted in"
   "1, 3, 5, 7, 9, 11, 13", "``clk``", "959", "the complement of the bits shifted in"
   "15", "``hclk``", "244", "the bits as shifted in"

The grade holds 65 islands of spare cells, 654 cells in all: full islands of a tie cell, twelve
gates and a scan flop over the standard-cell area, and smaller islands in the lane array. On
the routed DEF of r24 every placed cell lies within 18 um of an island's centre, and half of
them within about 6 um. The gates have their inputs tied low, and the flops are clocked and
scanned like any other register. A later fix
in metal alone takes gates from the nearest islands and routes again on M2 to M7 only, with no
cell placed, moved or resized. Such a fix keeps the LEF, the pins and the supply straps, so the
top's floorplan and supply landing stand. The netlist, the SPEF, the models and the GDS change,
and come as a new package.

What is not checked on the grade
--------------------------------

Everything under What is not signed off or not checked holds for the grade too. In addition:

* DRC judged 0 markers in r24 on 71 of the die's 352 windows. It does not judge the 123,389
  markers in 16 rules that stock blocks break too (103,283 on release 1.1).
* The ideal-clock trial of section Port timing was not repeated on the grade.
* ``build/eco1/handoff/`` held the views of release 1.1 but not its GDS or ``MANIFEST.txt``, so
  the two releases were compared view by view and not by their manifests.

Release 1.3: row interrupt fix in metal
=======================================

Release 1.3 is the 1.25 GHz grade with one change to the row-mark interrupt, made in metal
only on the masks of release 1.2. IRQ_STATUS.ROW now sets only at an ``hclk`` edge at which
IRQ_ENABLE.ROW is 1, and a row event that arrives while it is 0 is dropped. Software that
never enables ROW therefore reads IRQ_STATUS as it did on release 1.0 (for example 0x1 after
a frame, not 0x5). The interface specification, section Interrupts, gives the outcome where the
rule meets other requests, and the two kinds of older software that see a difference: a
release 1.0 driver that writes ones to the unused bits of IRQ_ENABLE, and release 1.1 or 1.2
software that polls ROW with the interrupt masked. The sign-off level is
``monviso_1g25_eco1``, built in ``build/1g25_eco1``.

What the top keeps
------------------

Everything that section Release 1.2 lists stays: the outline, the 401 pins with their order,
the obstruction, the M9 straps, the clocks and budgets, the bump plan, the scan chains and the
spare islands other than the one gate taken. The cells, their places and the fill are those of
release 1.2, and only V1, M2, V2, M3, V3 and M4 differ in the GDS, which the mask list of the
package names with its shape counts. Five nets were routed again, all inside the AHB register
area. Timing, power and IR are those of release 1.2 to the reported digit.

The LEF has the same pins, obstruction and straps as release 1.2's. The file lists the two
supply pins first instead of last, because the hand-off session reads the database back from
the DEF. The netlist differs in the one NOR2's connections. The SPEF and the two models come
from that database's own extraction and differ from release 1.2's by small amounts in their
values (for example the largest transition index of 319.168 ps, against 319.335 ps), so a top
must take every view of one release from one package, as before.

Sign-off figures
----------------

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Release 1.2 (r24)", "Release 1.3 (r29)"
   "setup, func SS / FF", "+19.1 / +253.1 ps", "+19.1 / +253.1 ps"
   "hold, func SS / FF", "+26.8 / +5.2 ps", "+26.8 / +5.2 ps"
   "slack through the fix, setup SS / hold FF", "", "+1663.3 / +80.6 ps"
   "power at the workload", "122.17 mW", "122.17 mW"
   "static IR drop, worst rail", "12.38 mV (1.77%), VDD", "12.38 mV (1.77%), VDD"
   "cells added, removed, moved, resized", "", "0, 0, 0, 0"
   "nets routed again", "", "5"
   "masks changed", "", "V1, M2, V2, M3, V3, M4"

The spare NOR2 taken is ``spare_38_gate1`` at about (45.1, 96.9) um, and the new path runs
from the row request synchronizer and the IRQ_ENABLE register through it into the status bit,
within ``hclk``. The view check passed on the release 1.3 models (``make 1g25_eco1-check-views``,
r29).

The package of release 1.3 (``build/1g25_eco1/handoff/``, made by the release run r31 at
``793ecbe``) holds the same files as release 1.2's and ``mask_list.rst``. Its main files:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "117,391,978", "``e3284f5638cb9d18``"
   "``monviso.lef``", "68,276", "``ac113ef6a77b5ee7``"
   "``monviso.v``", "22,604,135", "``59aa6d465a9541c4``"
   "``monviso.sdc``", "178,267", "``2cc845a66d04e3b7``"
   "``monviso_slow.lib``", "914,073", "``b3ef974a17fa1cc3``"
   "``monviso_fast.lib``", "931,162", "``3859acf12b797046``"
   "``scan_chains.txt``", "1,263,104", "``38e78f47d016eb6c``"
   "``mask_list.rst``", "3,549", "``c37c0682a96ff3cb``"


Release 1.4: power recovery
===========================

Release 1.4 is the 1.25 GHz grade with clock gates that stop the two line stores, the fetch
buffer and four register groups in cycles in which they take no new value. Its function at the
ports is that of release 1.3 in every cycle, the row interrupt fix included, so software and the
top's verification see no difference. The sign-off level is ``monviso_1g25_lp``, built in
``build/1g25_lp``. It is a new layout from RTL: the cells, their places and every mask differ
from release 1.3's.

What the top keeps
------------------

The outline, the 401 pins with their order, the obstruction, the M9 straps and the bump plan,
the clocks and port budgets, the scan ports and the spare islands' kind and grid are those of
release 1.2. The scan chains are stitched anew, so ``scan_chains.txt`` of this package must be
used with its netlist. The new gates are ICG cells with ``scan_en`` on their test enable, so
every register and SRAM is clocked in shift as before.

Power for the SoC budget
------------------------

The block draws 111.80 mW on the sign-off's workload (full-rate streaming of a high-texture
frame through a dense kernel, at 800 ps, typical corner), against 122.17 mW for releases 1.2 and
1.3. The SoC's power budget should carry 111.8 mW for the grade at full rate. Of that, 46.6 mW
are the specification's fixed figures for the 11 SRAMs and 22.9 mW the SRAM views' own Liberty
power, both estimates, and 42.3 mW the standard cells.

.. csv-table:: Sign-off figures, release 1.3 against 1.4 (r38; the same in the release run r40)
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Release 1.3", "Release 1.4"
   "power at the workload", "122.17 mW", "111.80 mW"
   "clock network", "7.40 mW", "6.82 mW"
   "setup, func SS / FF", "+19.1 / +253.1 ps", "+16.0 / +239.0 ps"
   "hold, func FF / SS", "+5.2 / +26.8 ps", "+4.0 / +19.2 ps"
   "clock insertion at SS, skew", "", "328.4 ps, 34.1 ps"
   "port skew", "12.0 ps", "16.4 ps"
   "static IR drop, worst rail", "12.38 mV (1.77%)", "12.33 mV (1.76%)"

The SRAMs' clocks now stop between accesses, so a top that adds its own estimate for the
macros from their access rate (the specification's 3, 6 and 5 mW at full rate) should not also
add a running-clock figure for them.

The package of release 1.4 (``build/1g25_lp/handoff/``, made by the release run r40 at
``99fe6d4``) holds the same files as release 1.2's. Its main files, the same bytes as in r39:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "116,852,666", "``f5f42128513335a5``"
   "``monviso.lef``", "68,276", "``8d455d3452d109f1``"
   "``monviso.v``", "22,522,653", "``f369db7bf47015cc``"
   "``monviso.sdc``", "197,635", "``4f14039b49bbdbd7``"
   "``monviso_slow.lib``", "923,454", "``53884afd24dad12d``"
   "``monviso_fast.lib``", "936,910", "``8e88bdd06353d39e``"
   "``scan_chains.txt``", "1,262,921", "``094d9644a1041f4b``"

Release 1.5: wide frames
========================

Release 1.5 takes frames of 1 to 64 tiles wide (up to 4,096 pixels) with four line stores, on
an outline of its own, and carries the start fix of section Release 1.5: start fix of the
1.25 GHz grade. The sign-off level is ``monviso_wide``, built in ``build/wide``. It signed off as
a level (r52) and was released by run r55 at ``0e7a7e6`` with the same figures.

Outline and pins
----------------

The die is 245.430 x 175.500 um (43,073 um\ :sup:`2`, 1.40:1), the core 241.110 x 171.180 um
inside a 2.16 um margin. The block carries 13 SRAM macros: the fetch buffer, eight window banks
and four line stores. The 401 pins keep release 1.0's order and edges. The 276 AXI and stream
pins lie on M5 along the whole north edge, from x = 2.16 to 243.27 um, so every north pin moves
against release 1.4 (the step grows from about 0.78 to 0.88 um), and the abutting interface must
be placed to release 1.5's positions. The 125 west pins lie on M4 from y = 86.56 um down to 2.16
um, below the west store pair. ``pin_order.csv`` and the LEF of the package give every position.

Supply and IR
-------------

The bump plan is 4 x 3 bumps on a 50 um pitch, centred on the die, VDD and VSS alternating on
M9, with release 1.2's M8 and M9 straps. The sign-off's static drop at the workload is 1.81% on
VDD (12.64 mV) and 1.81% on VSS (12.69 mV), against the limit of 2.4%. The macro figures for IR are the
specification's, 60.24 mW for the 13 macros.

What software sees
------------------

GEOMETRY's width field is bits 5:0 (TW = value + 1, 1 to 64), and the register reads back bit 5.
Its reset value stays 0. Software of release 1.4 writes bit 5 as 0 and sees the same frames and
values, cycle for cycle at the ports for frames of up to 32 tiles. A frame of TW tiles takes
TW x 128 bytes per block row and 8 MiB at 64 by 128 tiles. Throughput stays one tile per 512
cycles. From 45 tiles wide a frame waits once, about 8 cycles, at the start of its second tile
row, which adds latency and no throughput (512.125 cycles per tile over the one interior row of a
64 by 3 frame).

Power for the SoC budget
------------------------

The level draws 126.74 mW on the sign-off's workload (release 1.4's frame at full rate, 800 ps,
typical corner): 60.24 mW are the specification's fixed figures for the 13 SRAMs, 23.15 mW the
SRAM views' own Liberty power, both estimates, and 43.35 mW the standard cells with the clock
tree (7.14 mW of clock network). A 4,096-pixel-wide frame streams the same tile rate with the
same SRAM accesses per tile, so the SoC budget should carry 126.8 mW for the block at full rate
on such a frame. That figure is an estimate: no power run of a 64-tile frame was made.

The package
-----------

The package in ``build/wide/handoff/`` holds the same files as release 1.4's, with its
``MANIFEST.txt``. Its main files, made by the release run r55 at ``0e7a7e6``, the same bytes as
in r52:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "123,424,872", "``f4634e23182f69d3``"
   "``monviso.lef``", "68,422", "``573d47c549ebbe33``"
   "``monviso.v``", "22,606,929", "``2c8a4a7c7f0d37c0``"
   "``monviso.sdc``", "163,975", "``9360dcb53e646951``"
   "``monviso_slow.lib``", "943,227", "``8da8a3312d8a3d81``"
   "``monviso_fast.lib``", "960,767", "``075c9e5efa289a30``"
   "``scan_chains.txt``", "1,265,597", "``f3c16704aee3e31d``"

Release 1.5: start fix of the 1.25 GHz grade
============================================

Release 1.5 carries one function fix to the 1.25 GHz grade, made in metal only on the masks of
release 1.4. A START judged while a short engine reset was still crossing to ``hclk`` got OKAY
and ran its frame on releases 1.0 to 1.4, and the next START was refused. With the fix the
engine drops such a start, with no AR request, no beat and no DONE, and the next START once
STATUS.ENGINE_RESET reads 0 runs its frame, as the interface specification, section Resets,
requires. Nothing else changes at the ports. The sign-off level is ``monviso_1g25_lp_eco1``,
built in ``build/1g25_lp_eco1``. It signed off as a level (r53) and was released by run r55 at
``0e7a7e6`` with the same figures.

Software on releases 1.0 to 1.4 should not write START from the time it has the engine reset
asserted until STATUS.ENGINE_RESET has read 1 and then 0. The fault was seen with ``rst_n``
pulses of up to three ``clk`` cycles (release notes, erratum).

What the top keeps
------------------

Everything that section Release 1.4 lists stays: the outline, the 401 pins with their order,
the obstruction, the M9 straps, the clocks and budgets, the bump plan, the scan chains and the
spare islands other than the one gate taken. The cells, their places and the fill are those of
release 1.4, and only V1, M2, V2, M3, V3 and M4 differ in the GDS, which the mask list of the
package names with its shape counts. Five nets were routed again, all in the engine's control
area. Timing and power are those of release 1.4 to the reported digit, and the worst static
drop reads 12.32 mV against 12.33 mV. As for release 1.3,
a top must take every view from this package, because the netlist differs in the NOR2's
connections and the SPEF and models come from this database's own extraction.

Sign-off figures
----------------

.. csv-table::
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "Release 1.4 (r38)", "Release 1.5 grade fix (r53)"
   "setup, func SS / FF", "+16.0 / +239.0 ps", "+16.0 / +239.0 ps"
   "hold, func FF / SS", "+4.0 / +19.2 ps", "+4.0 / +19.2 ps"
   "slack through the fix, setup SS / hold FF", "", "+74.9 / +41.3 ps"
   "power at the workload", "111.80 mW", "111.80 mW"
   "static IR drop, worst rail", "12.33 mV (1.76%)", "12.32 mV (1.76%), VDD"
   "cells added, removed, moved, resized", "", "0, 0, 0, 0"
   "nets routed again", "", "5"
   "masks changed", "", "V1, M2, V2, M3, V3, M4"

The spare NOR2 taken is ``spare_38_gate1`` at about (46.1, 95.6) um, and the new path runs from
the engine reset flag through it into the capture term and on to the shadow registers' clock
gate enable, within ``clk``. The slack through the fix is the worst over the NOR2 and the
rerouted nets (``make 1g25_lp_eco1-patch-paths``); its hold figure is a scan input on a
rerouted net. The view check passed on the models of this level.

The package in ``build/1g25_lp_eco1/handoff/`` holds the same files as release 1.4's and
``mask_list.rst``. Its main files, made by the release run r55 at ``0e7a7e6``, the same bytes as
in r53:

.. csv-table::
   :header-rows: 1
   :widths: 30 25 45

   "File", "Size (bytes)", "sha256, first 16 digits"
   "``monviso.gds``", "116,857,412", "``a7d40233d4d1f5d1``"
   "``monviso.lef``", "68,276", "``ac113ef6a77b5ee7``"
   "``monviso.v``", "22,522,712", "``476c9ef750c3df39``"
   "``monviso.sdc``", "177,439", "``9c13c683ac73a474``"
   "``monviso_slow.lib``", "924,930", "``130c473c01cd4bbf``"
   "``monviso_fast.lib``", "940,356", "``69ceebccd4ffcdaf``"
   "``scan_chains.txt``", "1,262,921", "``094d9644a1041f4b``"
   "``mask_list.rst``", "3,555", "``d3d048f05b7dfed6``"
