Start fix: the grade's metal-only change and the wide level's new layout (r50)
==============================================================================

The start fix (``eco/start_reset_rtl.patch``, ``c26a33d``) adds ``~engine_reset_flag`` to the
engine's capture term. It reaches two levels: ``monviso_1g25_lp_eco1``, a metal-only change on
release 1.4's routed database, and ``monviso_wide``, which is not released and was laid out
again from RTL. Both layouts were built from an empty build folder, release 1.4's from its
committed sources as released.

Metal-only change on release 1.4
--------------------------------

The cone comparison found 175 changed registers behind the capture term (the shadow
configuration, its clock gate's enable, ``validating`` and ``validate_count``). The first run of
``make 1g25_lp_eco1-patch`` stopped with a ``KeyError`` on pin ``SI``: the search for a fix
point walked from a gate to a scan input of the stitch, which the synthesized netlist does not
have. A gate that reaches a scan input can't take the fix, since the fix would change the scan
path, so the search now skips such gates (``be4fa2d``). It then found six single-point fixes on
the AND2 and the AND4 that build the capture term, and took the nearest, the busy flag's input
of the AND2. The layout stage rerouted five nets with no violation, but the mask list showed V4
(2 shapes removed) and M5 (3 removed): the busy flag's QN net had wires on M5, and the stage
routes a touched net again as a whole on M2 to M4. The sign-off's frozen check on that layout
(``--only logic,layout,timing``, ``--out build/signoff/pre_lpeco``) failed 2 of 17 items.

The search now takes no fix whose nets have wires above the stage's top layer (``--top-layer``,
M4, ``91708d8``). It was seen to refuse every fix at ``--top-layer M2`` ("no free spare gates
build any of the fixes with its nets up to M2"), and at M3 it takes the validating flag's input
of the AND2 instead. At M4::

   SPARES 6 single-point fixes found
   SPARES fix at _1327_/D: NOR2 spare_38_gate1 (NOR2x1_ASAP7_75t_R), 1 spare cells, 5.8 um from the centre of its nets
   SPARES proof: 179 registers behind the fix equal the new netlist
   SPLICE 5 nets rerouted on M1 M2 M3 M4 VIA12 VIA23 VIA34; 68610 nets unchanged
   METAL detailed route violations 0

The fix is ``D = start_req_sync AND NOT engine_reset_flag`` at the AND4, one NOR2 of the
request's QN net and the flag's net towards the AHB synchronizer. The mask list gives V1, M2, V2,
M3, V3 and M4 changed and every base layer and V4 upwards as released. The same sign-off groups
on this layout passed 20 checks (frozen 17 of 17; goals not run in a partial run): setup +16.0
ps at SS and hold +4.0 ps at FF, power 111.80 mW, IR 1.76%, as release 1.4.

Wide-frame level
----------------

The wide level's layout was made again from its patched RTL with the settings of r45. Global
routing left no congested place, the router no violation, and the flow's own timing read +17.4
ps setup at SS and +5.5 ps hold at FF. The sign-off groups ``logic,layout,timing``
(``--out build/signoff/pre_wide``) passed 19 checks: setup +22.5 ps at SS, hold +5.9 ps at FF,
IR 1.81%, 126.74 mW, clock skew 50.4 ps (38.0 in r47), wire 595,968 um.

Not run here: the function checks and the whole sign-offs, which r52 and r53 give.
