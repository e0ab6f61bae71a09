Sign-off of the grade's start-fix level (r53)
=============================================

``monviso_1g25_lp_eco1``, release 1.4 with the start fix in metal only (r50), was signed off by
``make 1g25_lp_eco1-signoff-run SIGNOFF_OPTIONS=--record`` at 11 threads on the tree of
``4662af9``, in about 14 minutes. Its configuration includes release 1.4's locked limits, with
the goal of 116.0 mW, and the [frozen] table and goals of release 1.3's kind::

   PASS  frozen       17 of 17 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS monviso_1g25_lp_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals hold 512 cycles a tile, 111.80 mW against 116.0, the die of 33,861 um2, no cell
added, removed, moved or resized, and five nets rerouted (at most five). The rtl check rests 10
of 45,377 compare points on random cycles. Setup +16.0 ps at SS and hold +4.0 ps at FF, IR
1.76% (12.32 mV on VDD), as release 1.4.

The project's own checks passed: scan flush through 16 chains (14,641 flops), the four-state
check, SLVT 11.1% of 63,775 cells, the floorplan and chain check, the clock report, the view
check (0 failures within 3 ps). The paths through the fix (``make 1g25_lp_eco1-patch-paths``
with this run's parasitics)::

   PATCH worst setup slack through the patch cells, slow corner: 74.9 ps to u_control.engine.shadow_gate.gate/ENA
   PATCH worst hold slack through the patch cells, fast corner: 105.4 ps to u_control.engine.shadow_base[27]$_SDFFE_PP0P_/D
   PATCH worst hold slack through the rerouted nets, fast corner: 41.3 ps to u_control.engine.tile_row[4]$_SDFFE_PP0P_/SI

The port compare against release 1.4 (``make 1g25_lp_eco1-port-compare``) gave all 22 runs of
release 1.4's bench and added benches identical at every clock edge, so the fix changes nothing
outside the short-reset case. The first try of the hand-off step failed because the IR report
looked for limits under the level's own name; the level now names release 1.4's limits and the
grade's feed points (``flow/levels/monviso_1g25_lp_eco1.mk``).

Found on the way: the hand-off IR report of release 1.3's level takes its feed points from the
default file, release 1.0's, because that level names none. The sign-off's IR check of 1.3 read
the grade's feed points from its configuration and is not affected; the report in the package
describes distances to release 1.0's points. Release 1.3 stays as released, and the item is
listed as open.
