# LAYOUT
LAYOUT := full
CORE_UTILIZATION := 53
PLACE_DENSITY := 0.62
PLACE_REPAIR_SETUP := 0
SPARES := 0

# CONTINUOUS INTEGRATION
# CI lays this level out through the scan stitch, so its early check reads that DEF
CI_EARLY_INPUT = $(PNR_DIR)/2_stitch.def
