ECO stage of release 1.1 (r17)
==============================

The row-mark change was made as a functional ECO on the routed database of release 1.0
(``build/pnr/6_final.odb``, the r13/r15 layout). ``make eco1-layout`` applies ``eco/`` to a
copy of the sources, synthesizes it with the unchanged script (48,838 cells against 48,371),
computes the patch and runs ``flow/eco1.tcl``. This record covers the trial runs of the stage
between 18:00 and 19:00 on 2026-12-21 and what each changed. Each run took about three
minutes on 8 threads, most of it the detailed route and the extraction.

Patch
-----

The cone comparison proved 340 of the 350 control registers unchanged and found 10 changed
(``s_ahb_hrdata[6:0]``, ``irq``, ``s_ahb_hreadyout``, ``s_ahb_hresp``). With ``-undef`` the
proof had failed on 79 registers whose cones are equal, so it runs without it::

   PATCH 35 new registers, 10 changed registers, 290 gates added, 47 gates reused,
         78 gates removed, 325 new nets, at most 660 nets with changed pins

Trial findings
--------------

.. csv-table::
   :header-rows: 1
   :widths: 30 40 30

   "Seen", "Cause", "Fix"
   "setup -454 ps and hold -65 ps on estimated wires after placement, 116 ps slew misses", "the copied gates keep synthesis's smallest drive, and the new cells of the engine unit landed up to 20 um from their logic (DPL-9537)", "repair of the patch alone, with every start cell and net dont_touch: setup +17.3 ps and hold +7.4 ps before the route"
   "one start cell moved by a site after the repair", "the timing repair shifts a cell although it may not size it", "the stage puts such cells back to their start place (two in the last run)"
   "15 new registers on one clock leaf, and hold -20 ps after the route", "a new register took the leaf of the register that it follows in the chain", "nearest leaf with fewer than three new registers: 35 registers on 18 leaves, hold +5.6 ps"
   "sign-off: rst_n meets logic with no buffer, and a second reset gate in the patch", "the port buffer (BUFx4f) was not read as a buffer, so the reset cone was copied from the port", "buffer names with a trailing f are read; the patch reuses the reset gate (47 gates reused)"
   "sign-off: 85 nets without parasitics, and power and IR could not read them", "new register names kept bare brackets, where the database escapes them", "names of new cells are escaped as the database's own"
   "floorplan and chain check: clk chains from 828 to 842 flops", "new registers joined the nearest register of their own unit, 14 of them in chain 6", "a register joins only a chain still short enough: 829 or 830 flops"

Last run
--------

The last trial is the layout that ``make signoff`` then judged (r18)::

   ECO1 patch: 325 new cells, 35 of them registers
   ECO1 start cells put back after the timing repair: 2
   ECO1 cells after repair: 360 new, 0 start cells moved or resized
   ECO1 nets routed again: 611
   ECO1 detailed route violations 0
   worst slack max 18.35
   worst slack min 5.59

The stage's own extraction reads about 5 ps below sign-off's on setup, as in r10 and r16.
Through the new cells the worst setup slack was +126.9 ps (``row_req``, ``clk``) and
+237.6 ps (``s_ahb_hrdata[0]``, ``hclk``) at SS, and the worst hold +10.2 ps (a shift path into
``tile_column[1]``).

On the layout before the chain fix, sign-off's frozen, parasitics, electrical and slack checks
passed (setup +23.3 ps and hold +6.4 ps, the lanes' paths of release 1.0), and the scan flush,
the four-state check, the SLVT share (8.6%), the clock report and the view check passed; DRC,
LVS, routing and equivalence passed on an earlier trial. Comparing the DEF files, the router
also moved the wires of 155 nets that the stage had not touched, to make room; the frozen
check counts them in ``nets_rerouted``.
