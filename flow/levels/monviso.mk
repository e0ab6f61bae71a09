# LAYOUT
LAYOUT := full
CORE_UTILIZATION := 53
PLACE_DENSITY := 0.62

# CONTINUOUS INTEGRATION
# CI lays this level out through the scan stitch, so its early check reads that DEF
CI_EARLY_INPUT = $(PNR_DIR)/2_stitch.def
