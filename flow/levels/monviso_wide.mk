# SOURCES
# The wide-frame derivative applies on top of release 1.4's patches, which stay as released. Its
# test patch widens the reference model and the level's bench to 64 tiles. The start fix and its
# bench test come last, as on the repair level of the 1.25 GHz grade.
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch eco/row_irq_rtl.patch eco/row_irq_tests.patch \
           eco/write_buffer_wait.patch eco/survivor_tests.patch tests/write_buffer_frames.patch lp/rtl.patch lp/tests.patch \
           lp/ar_timing_tests.patch lp/stall_timing_tests.patch $(wildcard wide/rtl.patch wide/tests.patch) \
           eco/start_reset_rtl.patch $(wildcard eco/start_reset_tests.patch)

# The port compare holds every bench run to release 1.4's, where only a read of GEOMETRY's
# bit 5 after a write that set it may differ
PORT_REFERENCE := $(TOP)_1g25_lp
PORT_COMPARE_NEW_BITS := GEOMETRY:0x018:5
PORT_COMPARE_RUNS := tests/stall_run.toml

# LAYOUT
# A new outline, solved by the floorplan script for 53% of the placeable area with four line
# stores on the level's first netlist (die 245.430 x 175.500 um), and fixed with the RTL
LAYOUT := full
CORE_UTILIZATION := 53
CORE_WIDTH_UM := 241.110
CORE_HEIGHT_UM := 171.180
LINE_STORES := 4
PLACE_DENSITY := 0.70
PLACE_REPAIR_SETUP := 2
SPARES := 1

# POWER GRID
GRID_SETTINGS := UPPER_STRAP_SPACING=1.0 UPPER_GROUPS_PER_BUMP=4
BUMPS_SOURCES := signoff/$(TOP)_wide_bumps.toml
