# SOURCES
# The start fix applies on top of release 1.4's patches, which stay as released, and its test
# patch adds the level's bench test of a start written across a short engine reset
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch eco/row_irq_rtl.patch eco/row_irq_tests.patch \
           eco/write_buffer_wait.patch eco/survivor_tests.patch tests/write_buffer_frames.patch lp/rtl.patch lp/tests.patch \
           lp/ar_timing_tests.patch lp/stall_timing_tests.patch eco/start_reset_rtl.patch $(wildcard eco/start_reset_tests.patch)

# The port compare holds every bench run to release 1.4's
PORT_REFERENCE := $(TOP)_1g25_lp
PORT_COMPARE_RUNS := tests/stall_run.toml

# LAYOUT
# A metal-only change on the routed database of release 1.4: the fix is wired from the spare
# gates placed there, and no cell is added, removed or moved
LAYOUT := metal
START_LEVEL := $(TOP)_1g25_lp
ECO_NAME := metal
ECO_SCOPE := u_control.

# SIGN-OFF
# Release 1.4's limits and feed points, which the sign-off configuration includes
LIMITS_FILE := signoff/$(TOP)_1g25_lp.limits.toml
BUMPS_SOURCES := signoff/$(TOP)_1g25_bumps.toml
