ECO stage with repairs (r16)
============================

The ECO stage had run once, on the r09 layout, and found nothing to repair (r10), so its
placement and routing steps had never changed a layout. This run makes it repair. The stage
now takes its hold margin from ``ECO_HOLD_MARGIN`` (5 ps by default, as before). With 10 ps it
must pad every endpoint that the released layout holds between 6.4 and 10 ps at FF::

   make eco ECO_HOLD_MARGIN=10 \
       ECO_SPEF_SLOW=build/signoff/monviso/parasitics/SS.spef \
       ECO_SPEF_FAST=build/signoff/monviso/parasitics/FF.spef

The input was 6_final.odb of r13 (the layout of release 1.0), with the SPEF files of r13's
sign-off run. The stage took 26.5 s on 8 threads::

   worst slack max 23.28
   worst slack min 7.48
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   ECO 47 new, resized or moved cells, 94 nets routed again
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   ECO detailed route violations 0
   worst slack max 18.37
   worst slack min 9.58

The first slacks read sign-off's parasitics, the last the stage's own extraction of the new
layout, which reads setup about 5 ps lower (as in r10). The router's first pass left 10
violations on the rerouted nets and its second none. Only the 47 new cells moved, and the
check for router violations and for placement passed.

The sign-off command then judged the ECO's DEF with a configuration that differs from the
project's only in the DEF it names (``--only placement,electrical,slack,routing``, 9 min 15 s,
SIGNOFF PARTIAL as ``--only`` gives, all four checks PASS):

.. csv-table::
   :header-rows: 1

   "", "r13 (release layout)", "r16 (after the ECO)"
   "setup, func / shift, SS", "+23.3 / +532.9 ps", "+23.3 / +532.9 ps"
   "hold, func and shift, FF", "+6.4 ps", "+10.1 ps"
   "hold, func and shift, SS", "+16.7 ps", "+16.7 ps"
   "placed cells", "54,998", "55,045"
   "cell area", "9,305.3 um2", "9,308.7 um2"
   "wire length", "492,961 um", "492,980 um"
   "router violations", "0", "0"

The ECO layout is a test of the stage and not a release: the release keeps the r13 layout. Not
run on it: DRC, LVS, equivalence, the GDS, power and IR, and the project's own checks.
