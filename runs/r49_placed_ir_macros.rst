Placement IR estimate with the levels' macro figures (r49)
==========================================================

The flow's static IR estimate on the placed design gave every macro release 1.0's full-rate
figure (3, 6 and 5 mW), written into ``flow/ir_placed.tcl``, at every level. The grade's limits
give 3.41, 6.82 and 5.68 mW, so the estimate of release 1.4 modelled 41.0 mW of macros in place
of 46.6 mW, and that of the wide-frame level 53.0 mW in place of 60.24 mW. The plan judged the
wide level's floorplans on that estimate. Sign-off IR reads the limits, so the signed-off drops
stand.

The estimate now takes each macro's figure from the level's limits through the sign-off
configuration's includes (``scripts/level_vars.py --macro-power``), fails on a macro without a
figure, and reruns when the figures change (``33a8ea2``). We measured it again on the placed
designs of this session, built from an empty build folder at ``c26a33d`` (the wide level with
the start fix, whose placement differs from r45's only by that change):

.. csv-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   "Placed design", "Macros", "VDD", "VSS", "Macros as before"
   "release 1.0 (``monviso``)", "41.0 mW", "1.20%", "1.40%", "same figures"
   "release 1.2 (``monviso_1g25``)", "46.6 mW", "1.18%", "1.24%", "not run"
   "release 1.4 (``monviso_1g25_lp``)", "46.6 mW", "1.16%", "1.31%", "1.12%, 1.26% (41.0 mW)"
   "wide-frame level (``monviso_wide``)", "60.2 mW", "1.26%", "1.32%", "1.21%, 1.28% (53.0 mW)"

The wide level's column "as before" is a run of the same script on the same placement with
release 1.0's figures, made by hand for this comparison. On the worse rail (VSS) the wide level
reads 1.01 times release 1.4, whose sign-off read 1.76%, so the estimate points to about 1.8% at
sign-off. The level's sign-off read 1.80% in r47. The plan's section "Release 1.5: wide frames",
Grid and bumps, and review row W1 give the new figures. The table of r45 keeps the figures with
the old macro powers, measured on earlier floorplans (1.36% VDD on the first).
