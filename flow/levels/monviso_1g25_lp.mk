# SOURCES
# The power recovery applies on top of release 1.3's patches and its tests for mutant survivors,
# whose function it keeps, and its test patch checks the AR attributes that an engine reset clears.
# The added bench whose seed draws its frames is made from the grade's locked write-buffer bench.
# The last two test patches hold the cycles in which the workload's AR requests and a stall run's
# stream beats are first offered to release 1.3's; the port compare runs that stall run without
# its check.
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch eco/row_irq_rtl.patch eco/row_irq_tests.patch \
           eco/write_buffer_wait.patch eco/survivor_tests.patch tests/write_buffer_frames.patch lp/rtl.patch lp/tests.patch \
           lp/ar_timing_tests.patch lp/stall_timing_tests.patch
PORT_COMPARE_RUNS := tests/stall_run.toml

# LAYOUT
# The grade's outline, utilization, spare islands and grid, so that only the power measures differ
LAYOUT := full
CORE_UTILIZATION := 59
# The placer raises a density target below the cells' minimum of 0.693 to that minimum, which
# left M2 one track short in eleven places of the line stores' read rows among the lane
# pre-adds. At 0.70 global routing has no congested place; 0.72 left two (r36).
PLACE_DENSITY := 0.70
# Setup repair at placement as on the grade, with the input ports' buffers kept (r36)
PLACE_REPAIR_SETUP := 2
SPARES := 1

# ROUTING
# Global routing leaves three places one track over their reserve at about (87, 105 to 116) um,
# where the line stores' row logic meets the top-level wiring; the detailed router closes them
# (r36)
ROUTE_OVERFLOW_LIMIT := 3

# POWER GRID
GRID_SETTINGS := UPPER_STRAP_SPACING=1.0 UPPER_GROUPS_PER_BUMP=4
BUMPS_SOURCES := signoff/$(TOP)_1g25_bumps.toml
