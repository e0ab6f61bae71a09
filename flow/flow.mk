# LAYOUT THROUGH PLACEMENT
# Each stage reads the checkpoint of the one before (ODB_IN) and writes its own (ODB_OUT), with a
# DEF copy beside it. A stage reruns when the sums of its inputs change.

# Core fixed at RTL freeze (die 217.728 x 155.520 um)
CORE_WIDTH_UM ?= 213.408
CORE_HEIGHT_UM ?= 151.200
# Line-store macros that the floorplan places: two to release 1.4, four in the wide-frame level
LINE_STORES ?= 2
# Grid settings of the level as NAME=VALUE words, which reach flow/pdn.tcl in its environment
GRID_SETTINGS ?=
$(foreach setting,CORE_UTILIZATION PLACE_DENSITY PLACE_REPAIR_SETUP SPARES,$(if $($(setting)),,$(error $(setting) is not set for level $(LEVEL))))

# Scan: 1 puts the flop swap after the floorplan and the chain stitch after global placement
# as stages of their own; 0 leaves both out
SCAN ?= 1
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
PINS_INPUT := $(PNR_DIR)/$(if $(filter 1,$(SCAN)),1_scan,1_floorplan).odb
DETAIL_INPUT := $(PNR_DIR)/$(if $(filter 1,$(SCAN)),2_stitch,2_global).odb
PLACED_ODB := $(PNR_DIR)/2_place.odb

# Spare cells: 1 puts islands of spare gates and flops after global placement, ahead of the
# scan stitch, as a stage of its own
SPARES_TCL ?= flow/spares.tcl
STITCH_INPUT := $(PNR_DIR)/$(if $(filter 1,$(SPARES)),2_spares,2_global).odb

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) \
           SYNTH_NETLIST_FILES=$(NETLIST) SDC_FUNC=$(FUNC_SDC) PIN_ORDER=$(PIN_ORDER) \
           BUMPS_FILE=$(PNR_DIR)/bumps.csv SCAN_CHAINS_FILE=$(SCAN_CHAINS) \
           CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) \
           LINE_STORES=$(LINE_STORES) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_REPAIR_SETUP=$(PLACE_REPAIR_SETUP)

# Run a stage script: $(1) script, $(2) input checkpoint or empty, $(3) log name, $(4) more settings
define pnr_run
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(PNR_ENV) $(4) ODB_IN=$(2) ODB_OUT=$@ $(PNR_BATCH) $(1) > $(PNR_LOGS)/$(3).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/$(3).log; exit 1; }
endef

# Run a hook script (scan swap, scan stitch) as a stage of its own: $(1) hook, $(2) input, $(3) log name
define pnr_hook
	@mkdir -p $(PNR_LOGS)
	printf 'set_thread_count 8\nread_db %s\nsource %s\nwrite_db %s\nwrite_def %s\n' \
	    $(2) $(1) $@ $(@:.odb=.def) > $(@:.odb=.tcl)
	$(PNR_ENV) $(PNR_BATCH) $(@:.odb=.tcl) > $(PNR_LOGS)/$(3).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/$(3).log; exit 1; }
endef

.PHONY: floorplan place ir_placed power-sources picture check_floorplan check_scan layout

floorplan: $(PNR_DIR)/1_pdn.odb
place: $(PNR_DIR)/2_place.odb
ir_placed: $(PNR_REPORTS)/ir_placed.rpt
picture: $(PNR_DIR)/layout.png
layout: place ir_placed picture check_floorplan

# FLOORPLAN
$(PNR_DIR)/1_floorplan.sha256: $(NETLIST) FORCE
	$(call write_stamp,sha256sum $(NETLIST) flow/floorplan.tcl; echo $(CORE_UTILIZATION) $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(LINE_STORES))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256
	$(call pnr_run,flow/floorplan.tcl,,1_floorplan)
	grep -h "^FLOORPLAN" $(PNR_LOGS)/1_floorplan.log

$(PNR_DIR)/1_scan.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call write_stamp,sha256sum $(PNR_DIR)/1_floorplan.odb $(SCAN_SWAP_TCL))

$(PNR_DIR)/1_scan.odb: $(PNR_DIR)/1_scan.sha256
	$(call pnr_hook,$(SCAN_SWAP_TCL),$(PNR_DIR)/1_floorplan.odb,1_scan)

$(PNR_DIR)/1_pins.sha256: $(PINS_INPUT) FORCE
	$(call write_stamp,sha256sum $(PINS_INPUT) flow/pins.tcl $(PIN_ORDER))

$(PNR_DIR)/1_pins.odb: $(PNR_DIR)/1_pins.sha256
	$(call pnr_run,flow/pins.tcl,$(PINS_INPUT),1_pins)

$(PNR_DIR)/1_pdn.sha256: $(PNR_DIR)/1_pins.odb FORCE
	$(call write_stamp,sha256sum $(PNR_DIR)/1_pins.odb flow/pdn.tcl$(if $(GRID_SETTINGS),; echo $(GRID_SETTINGS)))

$(PNR_DIR)/1_pdn.odb: $(PNR_DIR)/1_pdn.sha256
	$(call pnr_run,flow/pdn.tcl,$(PNR_DIR)/1_pins.odb,1_pdn,$(GRID_SETTINGS))

# PLACEMENT
$(PNR_DIR)/2_global.sha256: $(PNR_DIR)/1_pdn.odb FORCE
	$(call write_stamp,sha256sum $(PNR_DIR)/1_pdn.odb flow/place.tcl $(FUNC_SDC); echo $(PLACE_DENSITY) $(LEVEL_VARS))

$(PNR_DIR)/2_global.odb: $(PNR_DIR)/2_global.sha256
	$(call pnr_run,flow/place.tcl,$(PNR_DIR)/1_pdn.odb,2_global,PLACE_STEP=global)

$(PNR_DIR)/2_spares.sha256: $(PNR_DIR)/2_global.odb FORCE
	$(call write_stamp,sha256sum $(PNR_DIR)/2_global.odb $(SPARES_TCL))

$(PNR_DIR)/2_spares.odb: $(PNR_DIR)/2_spares.sha256
	$(call pnr_hook,$(SPARES_TCL),$(PNR_DIR)/2_global.odb,2_spares)
	grep -h "^SPARES" $(PNR_LOGS)/2_spares.log

$(PNR_DIR)/2_stitch.sha256: $(STITCH_INPUT) FORCE
	$(call write_stamp,sha256sum $(STITCH_INPUT) $(SCAN_STITCH_TCL))

$(PNR_DIR)/2_stitch.odb: $(PNR_DIR)/2_stitch.sha256
	$(call pnr_hook,$(SCAN_STITCH_TCL),$(STITCH_INPUT),2_stitch)

$(PNR_DIR)/2_stitch.def: $(PNR_DIR)/2_stitch.odb

$(PNR_DIR)/2_place.sha256: $(DETAIL_INPUT) FORCE
	$(call write_stamp,sha256sum $(DETAIL_INPUT) flow/place.tcl $(FUNC_SDC); echo $(LEVEL_VARS) $(PLACE_REPAIR_SETUP))

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.sha256
	$(call pnr_run,flow/place.tcl,$(DETAIL_INPUT),2_place,PLACE_STEP=detail)
	cat $(PNR_REPORTS)/2_place_timing.rpt
	grep -h "^PLACE\|GRT-0096\|^Total " $(PNR_LOGS)/2_place.log

# STATIC IR ON THE PLACED DESIGN
# Macros take the level's full-rate figures from its limits.
$(PNR_REPORTS)/ir_placed.sha256: $(PNR_DIR)/2_place.odb FORCE
	$(call write_stamp,sha256sum $(PNR_DIR)/2_place.odb flow/ir_placed.tcl $(PNR_DIR)/bumps.csv; \
	    python3 scripts/level_vars.py $(SIGNOFF_CONFIG) --macro-power)

$(PNR_REPORTS)/ir_placed.rpt: $(PNR_REPORTS)/ir_placed.sha256
	$(call pnr_run,flow/ir_placed.tcl,$(PNR_DIR)/2_place.odb,ir_placed,\
	    MACRO_POWER_MW="$$(python3 scripts/level_vars.py $(SIGNOFF_CONFIG) --macro-power)")
	cat $@

# FEED POINTS OF THE SIGN-OFF IR CHECK
# The committed feed points of the level (BUMPS_SOURCES) are written here from the placed design's M9 straps
# under the bump plan's pads. Run it again after any change to the outline or the grid.
power-sources: $(PNR_REPORTS)/ir_placed.rpt
	python3 scripts/power_sources.py --vdd $(PNR_REPORTS)/ir_placed_VDD.vsrc --vss $(PNR_REPORTS)/ir_placed_VSS.vsrc \
	    --out $(BUMPS_SOURCES)

# PICTURE
$(PNR_DIR)/layout.png: $(PNR_DIR)/2_place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PNR_DIR)/2_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/picture.log; exit 1; }

# FLOORPLAN TARGETS
check_floorplan: $(PNR_DIR)/2_place.odb
	$(call check_floorplan_run,$(PNR_DIR)/2_place.def,$(if $(filter 1,$(SCAN)),--scan-chains $(SCAN_CHAINS)))

# The stitched checkpoint is not legalized yet, so its keep-outs are left to check_floorplan
check_scan: $(PNR_DIR)/2_stitch.odb
	$(call check_floorplan_run,$(PNR_DIR)/2_stitch.def,--global-placement --scan-chains $(SCAN_CHAINS))

# WORST ENDPOINTS BY CLASS
# The worst setup endpoints of a checkpoint, the placed one unless ENDPOINT_ODB names another,
# grouped by the registers at their two ends
ENDPOINT_ODB ?= $(PNR_DIR)/2_place.odb

endpoints: $(ENDPOINT_ODB)
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) ODB_IN=$(ENDPOINT_ODB) SDC_FUNC=$(FUNC_SDC) ENDPOINT_COUNT=2000 \
	    ENDPOINT_REPORT=$(PNR_REPORTS)/endpoints.txt $(PNR_BATCH) flow/endpoints.tcl > $(PNR_LOGS)/endpoints.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/endpoints.log; exit 1; }
	grep -h "^worst slack\|^tns" $(PNR_LOGS)/endpoints.log
	python3 scripts/endpoint_classes.py $(PNR_REPORTS)/endpoints.txt --below 40

.PHONY: endpoints

# POWER ESTIMATE OF A CHECKPOINT
# The workload's activity on a checkpoint's netlist comes from the sign-off's power check, run on
# the checkpoint's DEF (-D stage=NAME). Before routing that check stops at extraction, after its
# activity is written, so only a missing activity file fails here. The estimate is the typical
# corner's power with placement parasitics, by unit and kind.
POWER_STAGE ?= 2_place
POWER_RUN := $(BUILD)/signoff/$(LEVEL)_$(POWER_STAGE)_power
POWER_ESTIMATE := $(PNR_DIR)/power_$(POWER_STAGE)

power-estimate: $(PNR_DIR)/$(POWER_STAGE).odb
	-signoff run $(SIGNOFF_CONFIG) -D stage=$(POWER_STAGE) --only power --out $(POWER_RUN) -j 4 > $(POWER_RUN).log 2>&1
	@test -s $(POWER_RUN)/activity/activity.tcl || { tail -n 20 $(POWER_RUN).log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) ODB_IN=$< POWER_OUT=$(POWER_ESTIMATE) \
	    ACTIVITY_FILE=$(POWER_RUN)/activity/activity.tcl CLOCK_TREE_BUILT=$(if $(filter 1_% 2_%,$(POWER_STAGE)),0,1) \
	    $(PNR_BATCH) flow/power_estimate.tcl > $(PNR_LOGS)/power_$(POWER_STAGE).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/power_$(POWER_STAGE).log; exit 1; }
	grep -h "^POWER" $(PNR_LOGS)/power_$(POWER_STAGE).log
	python3 scripts/power_breakdown.py --estimate $(POWER_ESTIMATE) --activity $(POWER_RUN)/activity/activity.tcl \
	    --config $(SIGNOFF_CONFIG) --def $(PNR_DIR)/$(POWER_STAGE).def --out $(POWER_ESTIMATE)/breakdown.txt

.PHONY: power-estimate
