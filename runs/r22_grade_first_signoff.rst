First sign-off of the grade (r22)
=================================

The first whole sign-off of ``monviso_1g25`` ran on the layout of trial g5 of r20 (the
three-stage multiplier, 574 spare cells, setup repair at placement, the grid of release 1.0),
from a copy of the sources made by hand, before the make rules of the grade existed. It ran at
commit ``17e7656`` with ``signoff run signoff/monviso_1g25.toml``.

Result
------

26 checks passed. Three failed::

   ERROR power   run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.8, ...
   ERROR ir      (the same)
   ERROR record  runs/signoff.csv has no row for monviso_1g25: run once with --record, and commit it
   figures: bench_tile_cycles=512 synth_cells=55387 cell_area_um2=10461 period_ns=0.8
            setup_slack_ns=0.013526 hold_slack_ns=0.007205

The power workload of the configuration named ``test=workload``, but the grade's bench runs
carry the period as a second plusarg, so no run matched. The configuration now names
``test=workload,period_ns=0.8``. The record check needs the first run with the record option,
which the grade's later whole sign-off makes.

Equivalence, the gate simulation of the routed netlist at 800 ps, crossings, DRC and LVS
passed with the spare cells in, so none of them needs an entry for the spares.

Power and IR
------------

With the workload mended, ``--only power,ir`` on the same layout gave::

   PASS  power   power_mw=122.07 (macros 78.11 mW with the specification's figures, cells 43.96 mW, clock 7.17 mW)
   FAIL  ir      drop/VSS: 2.5817 % (at most 2.4), 18.1 mV at clkbuf_leaf_6_..._lane_1__lane__0499_ (11.718, 10.26)
                 drop/VDD: 2.2834 %, 16 mV at clkbuf_leaf_64_..._lane_2__lane__0499_ (209.844, 15.93)

Release 1.1 drew 101.75 mW and dropped 1.99%. The worst VSS node lies in the bottom-left
corner beside the first bank, 63 um from the nearest VSS feed point. ``scripts/ir_map.py`` put
1.5 mV of its 18.1 mV on the M1 and M2 rails and the rest on the way from the feed points
through the straps, so the spreading on M8 and M9 sets the drop. Run r23 changes the upper
straps.
