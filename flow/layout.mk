# KIT AND VIEWS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PIN_ORDER := flow/pin_order.csv
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= python3
MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_64x256
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach ram,$(MACROS),$(PLATFORM_DIR)/lef/$(ram).lef)

# LAYOUT FOLDERS
# The router runs through $(PNR_BATCH), which tools/tools.mk defines.
PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
ROUTE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) REPORTS_DIR=$(PNR_REPORTS)

# FLOORPLAN CHECK
# Floorplan and scan chain check of a placed DEF: $(1) DEF, $(2) more options
define check_floorplan_run
	@test -n "$(FLOORPLAN_UTILIZATION)" || { echo "no starting utilization for level $(LEVEL)" >&2; exit 1; }
	python3 scripts/check_floorplan.py --def $(1) --netlist $(FLOORPLAN_NETLIST) \
	    $(addprefix --lef ,$(LEF_FILES)) --pin-order $(PIN_ORDER) --flow flow --utilization-target $(FLOORPLAN_UTILIZATION) $(2)
endef
