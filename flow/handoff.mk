# GDS, HAND-OFF VIEWS AND PACKAGE
HANDOFF_VIEWS := $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: route final gds handoff

route: $(FINAL_ODB)
final gds: $(FINAL_GDS)
handoff: $(HANDOFF_VIEWS)

$(FINAL_DEF): $(FINAL_ODB)

# GDS
# The kit's cell layouts are merged in place; the SRAM models ship no layout and stay black boxes.
$(FINAL_GDS:.gds=_gds.sha256): $(FINAL_DEF) FORCE
	$(call write_stamp,sha256sum $(FINAL_DEF) scripts/stream_gds.py)

$(FINAL_GDS): $(FINAL_GDS:.gds=_gds.sha256)
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --macros $(MACROS) --out $@ > $(PNR_LOGS)/gds.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/gds.log; exit 1; }
	cat $(PNR_LOGS)/gds.log

# HAND-OFF VIEWS
# One timing session a corner, each with its own Liberty model and SPEF. The slow session also
# writes the LEF abstract, the netlist and the SDC.
$(HANDOFF_DIR)/handoff.sha256: $(FINAL_ODB) FORCE
	$(call write_stamp,sha256sum $(FINAL_ODB) flow/finish.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/handoff.sha256
	@mkdir -p $(PNR_LOGS) $(HANDOFF_DIR)
	$(ROUTE_ENV) ODB_IN=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$* $(PNR_BATCH) flow/finish.tcl \
	    > $(PNR_LOGS)/handoff_$*.log 2>&1 || { tail -n 20 $(PNR_LOGS)/handoff_$*.log; exit 1; }

# HAND-OFF PACKAGE
# Collects the hand-off views with the layout, pin order, scan chains and the IR maps of the last
# sign-off run. It builds no view and no layout, so that it never starts a layout run, and it fails
# on any missing file.
IR_DIR ?= $(SIGNOFF_DIR)/ir
IR_MAP_DIR ?= $(LEVEL_DIR)/ir_map
HANDOFF_VIEW_FILES := $(TOP).lef $(TOP).v $(TOP).sdc \
                      $(foreach corner,slow fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef $(TOP)_views_$(corner).sdc)
IR_RUN ?= make signoff at commit $(shell git rev-parse --short HEAD 2>/dev/null)
# A level without locked limits of its own names the file that its configuration includes
LIMITS_FILE ?= signoff/$(LEVEL).limits.toml
IR_REPORT_OPTIONS = --ir $(IR_DIR) --def $(FINAL_DEF) --bumps $(BUMPS) \
                    --limits $(LIMITS_FILE) --sources $(BUMPS_SOURCES) \
                    --lef $(foreach ram,$(MACROS),$(PLATFORM_DIR)/lef/$(ram).lef) --run "$(IR_RUN)"
HANDOFF_COPIES := $(PIN_ORDER) $(SCAN_CHAINS) $(IR_MAP_DIR)/ir_report.txt $(IR_MAP_DIR)/ir_report.rst \
                  $(foreach net,VDD VSS,$(IR_MAP_DIR)/$(net)_ir_map.png $(IR_MAP_DIR)/$(net)_ir_map.txt) \
                  $(HANDOFF_COPIES_LEVEL)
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

