# CLOCK TREE, ROUTING AND HOLD ECO
CTS_ODB := $(PNR_DIR)/4_cts.odb
ROUTE_ODB := $(PNR_DIR)/5_route.odb
FINAL_ODB := $(PNR_DIR)/6_final.odb
FINAL_DEF := $(PNR_DIR)/6_final.def
FINAL_GDS := $(PNR_DIR)/6_final.gds
FINAL_SPEF := $(PNR_REPORTS)/6_final.spef
ECO_ODB := $(PNR_DIR)/7_eco.odb
BUMPS := $(PNR_DIR)/bumps.csv
FLOORPLAN_NETLIST := $(NETLIST)
FLOORPLAN_UTILIZATION := $(CORE_UTILIZATION)

# Sign-off's extracted parasitics for the ECO, one file a corner; without them it extracts its own
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
# Hold margin of the ECO's repair in ps. A larger one than the default makes the stage insert
# cells on a layout that meets hold, which exercises its placement and routing steps.
ECO_HOLD_MARGIN ?= 5

.PHONY: cts eco

cts: $(CTS_ODB)
eco: $(ECO_ODB)

# CLOCK TREE
# Each stage waits on a stamp of its inputs' sums, as in flow/flow.mk, so it reruns on new
# content and never on a date alone.
$(PNR_DIR)/4_cts.sha256: $(PLACED_ODB) FORCE
	$(call write_stamp,sha256sum $(PLACED_ODB) flow/cts.tcl flow/corners.tcl $(FUNC_SDC) scripts/clock_report.py; echo $(LEVEL_VARS))

$(CTS_ODB): $(PNR_DIR)/4_cts.sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(PLACED_ODB) ODB_OUT=$@ $(PNR_BATCH) flow/cts.tcl > $(PNR_LOGS)/4_cts.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/4_cts.log; exit 1; }
	grep -h "^CTS " $(PNR_LOGS)/4_cts.log
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/clock_report.py --tool "$(PNR_BATCH)" --odb $@ --sdc $(FUNC_SDC) \
	    --log $(PNR_LOGS)/4_cts_clock.log > $(PNR_REPORTS)/4_cts_clock.txt
	cat $(PNR_REPORTS)/4_cts_clock.txt

# POWER RECOVERY
# A level that sets POWER_RECOVERY_PERCENT downsizes cells with spare slack after the tree, as a
# stage of its own, and routes from its checkpoint
POWER_ODB := $(PNR_DIR)/4_power.odb
POWER_SETUP_MARGIN_PS ?= 30
ROUTE_INPUT := $(if $(POWER_RECOVERY_PERCENT),$(POWER_ODB),$(CTS_ODB))

.PHONY: power
power: $(POWER_ODB)

$(PNR_DIR)/4_power.sha256: $(CTS_ODB) FORCE
	$(call write_stamp,sha256sum $(CTS_ODB) flow/power.tcl flow/corners.tcl $(FUNC_SDC); \
	    echo $(LEVEL_VARS) $(POWER_RECOVERY_PERCENT) $(POWER_SETUP_MARGIN_PS))

$(POWER_ODB): $(PNR_DIR)/4_power.sha256
	@test -n "$(POWER_RECOVERY_PERCENT)" || { echo "level $(LEVEL) has no power recovery stage" >&2; exit 1; }
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(CTS_ODB) ODB_OUT=$@ POWER_RECOVERY_PERCENT=$(POWER_RECOVERY_PERCENT) \
	    POWER_SETUP_MARGIN_PS=$(POWER_SETUP_MARGIN_PS) $(PNR_BATCH) flow/power.tcl > $(PNR_LOGS)/4_power.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/4_power.log; exit 1; }
	grep -h "^POWER \|^worst slack\|^tns" $(PNR_LOGS)/4_power.log

# ROUTING AND FILL
ROUTE_OVERFLOW_LIMIT ?= 0

$(PNR_DIR)/6_final.sha256: $(ROUTE_INPUT) FORCE
	$(call write_stamp,sha256sum $(ROUTE_INPUT) flow/route.tcl flow/corners.tcl $(FUNC_SDC) scripts/clock_report.py; \
	    echo $(LEVEL_VARS) $(ROUTE_OVERFLOW_LIMIT))

$(FINAL_ODB): $(PNR_DIR)/6_final.sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(ROUTE_INPUT) ROUTE_ODB=$(ROUTE_ODB) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ODB_OUT=$@ $(PNR_BATCH) flow/route.tcl > $(PNR_LOGS)/5_route.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/5_route.log; exit 1; }
	grep -h "^ROUTE " $(PNR_LOGS)/5_route.log
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/clock_report.py --tool "$(PNR_BATCH)" --odb $@ --sdc $(FUNC_SDC) \
	    --spef $(FINAL_SPEF) --log $(PNR_LOGS)/6_final_clock.log > $(PNR_REPORTS)/6_final_clock.txt
	cat $(PNR_REPORTS)/6_final_clock.txt

# ECO
$(PNR_DIR)/7_eco.sha256: $(FINAL_ODB) FORCE
	$(call write_stamp,sha256sum $(FINAL_ODB) flow/eco.tcl flow/eco_route.tcl flow/corners.tcl $(FUNC_SDC); echo $(LEVEL_VARS) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(ECO_HOLD_MARGIN))

$(ECO_ODB): $(PNR_DIR)/7_eco.sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(FINAL_ODB) ODB_OUT=$@ ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)) \
	    $(PNR_BATCH) flow/eco.tcl > $(PNR_LOGS)/7_eco.log 2>&1 || { tail -n 20 $(PNR_LOGS)/7_eco.log; exit 1; }
	grep -h "^ECO " $(PNR_LOGS)/7_eco.log

# PICTURE OF THE ROUTED LAYOUT
# At 0.25 um a pixel the die fits the README at about 870 pixels.
$(PNR_DIR)/layout_final.sha256: $(FINAL_DEF) FORCE
	$(call write_stamp,sha256sum $(FINAL_DEF) flow/picture.tcl)

$(PNR_DIR)/layout_final.png: $(PNR_DIR)/layout_final.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PNR_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_LOGS)/picture_final.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/picture_final.log; exit 1; }

picture_final: $(PNR_DIR)/layout_final.png
.PHONY: picture_final

# The routed layout with the spare cells marked, for a level that has them
$(PNR_DIR)/layout_spares.png: $(PNR_DIR)/layout_final.png
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --final $(FINAL_DEF) --prefix spare_ \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --image $< --out $@

picture-spares: $(PNR_DIR)/layout_spares.png
.PHONY: picture-spares
