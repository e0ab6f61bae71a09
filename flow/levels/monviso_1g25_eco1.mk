# SOURCES
# The row interrupt fix applies on top of the grade's patches, which stay as released, then the
# tests for mutant survivors and the added bench whose seed draws its frames, made from the grade's
# locked write-buffer bench
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch eco/row_irq_rtl.patch eco/row_irq_tests.patch eco/write_buffer_wait.patch \
           eco/survivor_tests.patch tests/write_buffer_frames.patch

# LAYOUT
# A metal-only change on the routed database of release 1.2: the fix is wired from the spare
# gates placed there, and no cell is added, removed or moved
LAYOUT := metal
START_LEVEL := monviso_1g25
ECO_NAME := metal
ECO_SCOPE := u_control.
