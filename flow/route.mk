# Clock tree, routing, GDS, hand-off views and ECO, from the placed checkpoint.
# The tool runs through $(PNR_BATCH), which tools/tools.mk defines.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD)/pnr
HANDOFF_DIR ?= $(BUILD)/handoff
PNR_LOGS ?= $(PNR_DIR)/logs
PNR_REPORTS ?= $(PNR_DIR)/reports
KLAYOUT_PYTHON ?= python3
MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_64x256

PLACED_ODB := $(PNR_DIR)/2_place.odb
CTS_ODB := $(PNR_DIR)/4_cts.odb
ROUTE_ODB := $(PNR_DIR)/5_route.odb
FINAL_ODB := $(PNR_DIR)/6_final.odb
FINAL_DEF := $(PNR_DIR)/6_final.def
FINAL_GDS := $(PNR_DIR)/6_final.gds
ECO_ODB := $(PNR_DIR)/7_eco.odb
HANDOFF_VIEWS := $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# Sign-off's extracted parasitics for the ECO, one file a corner; without them it extracts its own
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
# Hold margin of the ECO's repair in ps. A larger one than the default makes the stage insert
# cells on a layout that meets hold, which exercises its placement and routing steps.
ECO_HOLD_MARGIN ?= 5

ROUTE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) REPORTS_DIR=$(PNR_REPORTS)

.PHONY: cts route final handoff eco

cts: $(CTS_ODB)
route: $(FINAL_ODB)
final: $(FINAL_GDS)
handoff: $(HANDOFF_VIEWS)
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

# ROUTING AND FILL
$(PNR_DIR)/6_final.sha256: $(CTS_ODB) FORCE
	$(call write_stamp,sha256sum $(CTS_ODB) flow/route.tcl flow/corners.tcl $(FUNC_SDC) scripts/clock_report.py; echo $(LEVEL_VARS))

$(FINAL_ODB): $(PNR_DIR)/6_final.sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(CTS_ODB) ROUTE_ODB=$(ROUTE_ODB) ODB_OUT=$@ $(PNR_BATCH) flow/route.tcl > $(PNR_LOGS)/5_route.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/5_route.log; exit 1; }
	grep -h "^ROUTE " $(PNR_LOGS)/5_route.log
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/clock_report.py --tool "$(PNR_BATCH)" --odb $@ --sdc $(FUNC_SDC) \
	    --spef $(PNR_REPORTS)/6_final.spef --log $(PNR_LOGS)/6_final_clock.log > $(PNR_REPORTS)/6_final_clock.txt
	cat $(PNR_REPORTS)/6_final_clock.txt

$(FINAL_DEF): $(FINAL_ODB)

# GDS
# The kit's cell layouts are merged in place; the SRAM models ship no layout and stay black boxes.
$(PNR_DIR)/6_gds.sha256: $(FINAL_DEF) FORCE
	$(call write_stamp,sha256sum $(FINAL_DEF) scripts/stream_gds.py)

$(FINAL_GDS): $(PNR_DIR)/6_gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --macros $(MACROS) --out $@ > $(PNR_LOGS)/6_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/6_gds.log; exit 1; }
	cat $(PNR_LOGS)/6_gds.log

# HAND-OFF VIEWS
# One timing session a corner, each with its own Liberty model and SPEF. The slow session also
# writes the LEF abstract, the netlist and the SDC.
$(HANDOFF_DIR)/handoff.sha256: $(FINAL_ODB) FORCE
	$(call write_stamp,sha256sum $(FINAL_ODB) flow/finish.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/handoff.sha256
	@mkdir -p $(PNR_LOGS) $(HANDOFF_DIR)
	$(ROUTE_ENV) ODB_IN=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$* $(PNR_BATCH) flow/finish.tcl \
	    > $(PNR_LOGS)/6_handoff_$*.log 2>&1 || { tail -n 20 $(PNR_LOGS)/6_handoff_$*.log; exit 1; }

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

# HAND-OFF PACKAGE
# Collects the hand-off views with the layout, pin order, scan chains and the IR maps of the last
# sign-off run. It builds no view and no layout, so that it never starts a layout run, and it fails
# on any missing file.
IR_DIR ?= $(BUILD)/signoff/$(TOP)/ir
IR_MAP_DIR ?= $(BUILD)/ir_map
HANDOFF_VIEW_FILES := $(TOP).lef $(TOP).v $(TOP).sdc \
                      $(foreach corner,slow fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef $(TOP)_views_$(corner).sdc)
IR_RUN ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null)
IR_REPORT_OPTIONS = --ir $(IR_DIR) --def $(FINAL_DEF) --bumps $(PNR_DIR)/bumps.csv \
                    --limits signoff/$(TOP).limits.toml --sources signoff/$(TOP)_bumps.toml \
                    --lef $(foreach ram,$(MACROS),$(PLATFORM_DIR)/lef/$(ram).lef) --run "$(IR_RUN)"
HANDOFF_COPIES := $(PIN_ORDER) $(PNR_DIR)/scan_chains.txt $(IR_MAP_DIR)/ir_report.txt $(IR_MAP_DIR)/ir_report.rst \
                  $(foreach net,VDD VSS,$(IR_MAP_DIR)/$(net)_ir_map.png $(IR_MAP_DIR)/$(net)_ir_map.txt)
HANDOFF_PACKAGE := $(TOP).gds $(HANDOFF_VIEW_FILES) $(notdir $(HANDOFF_COPIES))

handoff-views:
	python3 scripts/ir_map.py $(IR_REPORT_OPTIONS) --out $(IR_MAP_DIR) --rst $(IR_MAP_DIR)/ir_report.rst
	@missing=0; \
	for file in $(FINAL_GDS) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)) $(HANDOFF_COPIES); do \
	    test -s $$file || { echo "missing $$file" >&2; missing=1; }; \
	done; test $$missing -eq 0
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_COPIES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && for file in $(HANDOFF_PACKAGE); do \
	    printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file; \
	done > MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

.PHONY: handoff-views

# IR REPORT OF THE DOCUMENTS
# Writes doc/ir/ from a sign-off run's folder; IR_RUN names that run in the report.
ir-report:
	python3 scripts/ir_map.py $(IR_REPORT_OPTIONS) --out $(IR_MAP_DIR) --rst $(IR_MAP_DIR)/ir_report.rst
	cp $(IR_MAP_DIR)/ir_report.rst $(IR_MAP_DIR)/VDD_ir_map.png $(IR_MAP_DIR)/VSS_ir_map.png doc/ir/

.PHONY: ir-report

