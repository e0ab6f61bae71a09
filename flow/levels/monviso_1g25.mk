# SOURCES
# The grade's patch applies on top of those of release 1.1, and the tests for mutant survivors last
PATCHES := eco/rtl.patch eco/tests.patch grade/rtl.patch eco/survivor_tests.patch

# SIGN-OFF
# The release leaves the added bench out, so its run keeps the level's own name (see the sign-off
# configuration)
RELEASE_DEFINES := -D added=

# LAYOUT
# Setup is repaired at placement too, because the three-stage multiplier leaves x1 cells on the
# fan-out of the pre-add sums (r20)
LAYOUT := full
# The outline is release 1.0's, so the grade's larger scan netlist starts at 59.1% of the
# placeable area, which the floorplan check holds it to
CORE_UTILIZATION := 59
PLACE_DENSITY := 0.62
PLACE_REPAIR_SETUP := 1
SPARES := 1

# POWER GRID
# The grade draws about 20% more power than release 1.1, and its first grid dropped 2.58% on
# VSS in the corner beside the first bank, mostly in the spreading from the bumps. The M8 and
# M9 straps close up to the deck's spacing of 1 um, with four groups a bump pitch, which also
# moves the feed points under the pads.
GRID_SETTINGS := UPPER_STRAP_SPACING=1.0 UPPER_GROUPS_PER_BUMP=4
BUMPS_SOURCES := signoff/$(TOP)_1g25_bumps.toml
