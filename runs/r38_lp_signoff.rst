Sign-off of the power level (r38)
=================================

The level ``monviso_1g25_lp`` was built with ``make 1g25_lp-signoff-layout`` at ``7a85173``
(density 0.70, input port buffers restored after the placement repair, up to three congested
places on global routes, r36) and signed off whole with ``--record`` and 10 threads in 37
minutes::

   make 1g25_lp-signoff-run SIGNOFF_OPTIONS=--record SIGNOFF_THREADS=10

   PASS  electrical   13 of 13 items passed, 502 s
   PASS  slack        42 of 42 items passed, 513 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=111.8 period_ns=0.8 setup_slack_ns=0.01603 hold_slack_ns=0.004007 ...
   SIGNOFF PASS monviso_1g25_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, on the layout without the restored port buffer, failed one item,
``electrical: port_buffers: 1 ports meet logic with no buffer or pad between:
s_ahb_haddr[2]``. The placement's setup repair had taken the port's buffer out. The level now
buffers such a port again right after that repair (``PLACE_REPAIR_SETUP`` 2). That moved cells
enough that global routing left three places one track over their reserve at about (87, 105 to
116) um, on M3 and M6. Densities of 0.71, 0.72 and 0.74 left 10, 1 and 25. The level lets three
through, and the detailed router closed them with no violation, which the sign-off's routing
check confirms.

The grade's DEF and GDS came out byte for byte as released after these changes to the shared
placement and routing scripts (``make 1g25-signoff-layout``, ``e11d3300ea0f8083`` and
``dd2d8a97c84b96ca``).

Figures
-------

.. csv-table:: Release 1.3 against the power level
   :header-rows: 1
   :widths: 40 30 30

   "Figure", "1.3 (r24, r31, r34)", "1.4 level (r38)"
   "power at the workload", "122.17 mW", "111.80 mW"
   "internal / switching / leakage", "56.62 / 17.47 / 1.48 mW", "46.65 / 17.04 / 1.50 mW"
   "SRAMs' own Liberty power", "31.52 mW", "22.88 mW"
   "clock network", "7.40 mW", "6.82 mW"
   "registers (sequential)", "22.27 mW", "20.76 mW"
   "setup func SS / FF", "+19.1 / +253.1 ps", "+16.0 / +239.0 ps"
   "setup shift SS", "+480.6 ps", "+481.8 ps"
   "hold func FF / SS", "+5.2 / +26.8 ps", "+4.0 / +19.2 ps"
   "clock insertion at SS, skew", "", "328.4 ps, 34.1 ps"
   "static IR drop", "1.77%", "1.76% (12.33 mV)"
   "cells (synthesis)", "55,525", "55,575"
   "cell area", "", "10,562 um2"
   "clock gates", "83", "94"
   "registers behind a gate", "11,840 of 14,574 (81.2%)", "12,423 of 14,578 (85.2%)"
   "lines / branches", "100% / 99.1%", "100% / 98.7%"
   "mutants / control", "100% / 85%", "100% / 90%"

The power by unit (``scripts/power_breakdown.py`` on this run) against r34:

.. csv-table:: Power by unit in mW
   :header-rows: 1
   :widths: 34 18 18 18

   "Unit", "1.3 (r34)", "1.4 level", "Change"
   "window banks", 51.89, 51.97, +0.08
   "stencil lanes", 29.54, 28.83, -0.71
   "line stores and seam", 22.86, 16.58, -6.28
   "fetch buffer", 9.28, 6.93, -2.35
   "control", 2.50, 2.21, -0.29
   "transform", 1.64, 1.62, -0.02
   "unpack and dequantizer", 1.28, 1.35, +0.07
   "stream out", 1.27, 1.23, -0.04
   "fetch", 1.32, 0.52, -0.80
   "clock trunk and spares", 0.60, 0.56, -0.04
   "total", 122.17, 111.80, -10.37

The SRAM figures rest on the macros' Liberty views and are estimates. Without them the standard
cells drew 44.05 mW on release 1.3 and 42.32 mW here.

Not run here
------------

The project's own checks of the final layout run in the release run. The default mutant draw of
the sign-off is the one above; the seed draws are in r37.
