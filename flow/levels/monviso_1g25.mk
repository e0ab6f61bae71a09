# SOURCES
# The grade's patch applies on top of those of release 1.1
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch

# LAYOUT
# Setup is repaired at placement too, because the three-stage multiplier leaves x1 cells on the
# fan-out of the pre-add sums (r20)
LAYOUT := full
CORE_UTILIZATION := 53
PLACE_DENSITY := 0.62
PLACE_REPAIR_SETUP := 1
SPARES := 1
