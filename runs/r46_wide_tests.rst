Wide-frame RTL and tests (r46)
==============================

The wide RTL (``wide/rtl.patch``, ``b2e1187``) and its test patch (``wide/tests.patch``,
``92a4abc``) were run on the level's patched copy. The test patch widens the bench's reference
package, the bench and the Python model to 64 tiles, changes the register test's read mask of
GEOMETRY to ``0x007F_003F`` and changes no other check of the locked bench. The bench holds at
most 12 runs, so each new test closes one of the existing runs, after a fresh reset, and can also
run alone.

.. csv-table::
   :header-rows: 1
   :widths: 25 20 55

   "Test", "Run it closes", "What it covers"
   "``wide_edges``", "``edges_w32``", "64 x 3 tiles, the right and bottom edges of a 4,096-pixel frame (last beat at column 4092, row 95), ``FIGURE tile_cycles_w64``"
   "``wide_kernels``", "``edges_w2``", "63 x 2 tiles with MARK 0 (ROW on the last beat of tile 62), then the same frame with only the kernel rewritten and MARK 1"
   "``wide_backpressure``", "``backpressure``", "33 x 2 tiles under random TREADY, the last beat held"
   "``wide_axi_error``", "``axi_latency``", "33 x 2 tiles, one error beat in tile 32 under random latency"
   "``wide_reset_engine``", "``reset_engine``", "an engine reset while tile 32 streams, GEOMETRY bit 5 kept, the frame run again"
   "``wide_geometry``", "``registers``", "bit 5 written and read back, reset value 0, kept through an engine reset, cleared by ``hresetn``, a one-tile write behind a 33-tile START"

On release 1.4's RTL every one of the six runs with a wide test fails at its wide part and the
six others pass. On the wide RTL all 12 runs and the added benches pass. The simulated time of
the 12 runs rose from 391 to 721 us.

Function checks and mutants
---------------------------

``make ci-wide-function`` and sign-off's mutants with ``--seed``:

.. csv-table::
   :header-rows: 1
   :widths: 16 22 22 40

   "Draw", "All", "Control", "Survivors"
   "default", "30 of 30", "20 of 20 (18 by the own bench)", "none (100 and 108 of the control set caught by the added benches only)"
   "seed 1", "26 of 30", "16 of 20", "3, 5, 9, 21, 90, 91, 93, 95, as release 1.4's seed 1 (r41)"
   "seed 2", "29 of 30", "17 of 20", "3, 103, 104, 109"
   "seed 3", "29 of 30 (28 by the own bench)", "19 of 20", "29, 99"

Lines are covered to 100% and branches to 98.7%. Every survivor lies in logic that the wide patch
does not change, and carries the argument of an earlier record: equivalent (5, 21, 90, 91, 93
of seed 1, 3 of seed 2, 29 of seed 3, r32), reachable only through an R beat that was never
requested or RVALID in reset (9, 95 of seed 1, r32), ``tile_row[6]`` stuck at 0, which needs 65
tile rows and an unrequested R beat (103, as r32's 102), HRDATA loaded in a write's data phase,
where it is undefined (104, as r32's 103), a timing-only change of the write buffer's entry 7
(109, as r32's 107), and the lane and kernel gates' conditions, which clock more without changing
a value (3 of seed 1 and 99 of seed 3, r37). The draws put four mutants on the lines that the
wide patch changed, all in the line-store logic, all caught. Eight mutants made by hand on the
new width bits were tried as well: seven were caught, among them the row mark's tile column,
caught only by ``wide_kernels``. The one that survived holds reconstruction's read tile column
to 5 bits. The reader then misses the last block of a wide frame and stays active after it with
nothing left to read, and the next frame start resets it, so it shows at the ports only through
R beats that were never requested, which AXI forbids (the class of r32's 102). It is listed, with
no test.

Port compare
------------

``make wide-port-compare`` runs release 1.4's bench, its added benches and the stall run on
release 1.4's RTL and on the wide RTL: 22 of 22 runs are identical at every port and every
``clk`` and ``hclk`` edge, except two reads that the compare names, both in the ``registers``
run::

   hclk 94 to 98 (189.337 ns): s_ahb_hrdata 007f001c against 007f003c,
       a read of GEOMETRY after the write of fffffffc set bit 5
   hclk 152 to 156 (305.337 ns): 00250006 against 00250026, after the write of a5a5a5a6

``scripts/port_compare.py --new-bit GEOMETRY:0x018:5`` allows a difference only in that bit of
``s_ahb_hrdata``, only after a read of GEOMETRY whose last write set it, and prints each such
read. It failed as it should on a design that also returned bit 6, one that returned bit 5 at
every address, one with an RTL assertion that fired, and on the right design without the option.
Release 1.4 against 1.3 still compares 21 of 21 identical, and both cycle files of
``tests/cases`` regenerate byte for byte.

Cycles per tile
---------------

The workload reads 512 cycles per tile. A 64-tile frame of three tile rows reads 512.125
(``FIGURE tile_cycles_w64``), because from 45 tiles the stencil catches up with reconstruction
in the first tile row and waits once, 8 cycles at two first-column rows of tile row 1 (see the
plan's section on the throughput of wide frames). Frames up to 44 tiles read exactly 512, 45
tiles 512.089, and later interior rows of taller frames 512.000. The bench holds narrow frames at
exactly 512 and the 64-tile frame between 512 and 513.

Not run here: bench and coverage under seeds 1 to 3 (those runs drew mutants only), and the
added benches at gate level.
