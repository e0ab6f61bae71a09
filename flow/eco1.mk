# ECO 1: THE ROW-MARK INTERRUPT
# The patches in eco/ are applied to a copy of the frozen sources under $(ECO1_DIR)/src, which the
# unchanged synthesis script synthesizes. The ECO stage then patches the routed database of
# release 1.0, which the rest of the Makefile still builds from the frozen sources.
ECO1_DIR ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/tests.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_RTL_FILES = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_DESIGN)

eco1-synth: $(ECO1_NETLIST)

# PATCHED COPY
$(ECO1_DIR)/source.sha256: FORCE
	$(call write_stamp,find design.json rtl tb model tests $(ECO1_PATCHES) scripts/eco_design.py -type f | sort | xargs sha256sum)

$(ECO1_DESIGN): $(ECO1_DIR)/source.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(ECO1_SRC)/design.json --prefix $(ECO1_SRC) --out $@

# FUNCTIONAL PATCH
# The new netlist's registers are compared with the old one's by their input cones, and the cones
# of the changed and new registers are copied into the routed database, reusing its gates where a
# gate of the same function reads the same nets.
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_ODB := $(ECO1_PNR_DIR)/8_eco1.odb
ECO1_DEF := $(ECO1_PNR_DIR)/8_eco1.def
ECO1_GDS := $(ECO1_PNR_DIR)/8_eco1.gds
ECO1_CHANGES := $(ECO1_PNR_DIR)/eco1_changes.txt
ECO1_SCOPE := u_control.

.PHONY: eco1-patch eco1-layout eco1-gds eco1-frozen

eco1-patch: $(ECO1_PATCH_DIR)/patch.tcl
eco1-layout: $(ECO1_ODB)
eco1-gds: $(ECO1_GDS)

# The synthesis rule of tools/tools.mk runs in a second make with the copy's files, where this
# rule is left out
ifneq ($(NETLIST),$(ECO1_NETLIST))
$(ECO1_NETLIST): $(ECO1_DESIGN) FORCE
	+$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"
endif

$(ECO1_PATCH_DIR)/start.sha256: $(FINAL_ODB) FORCE
	$(call write_stamp,sha256sum $(FINAL_ODB))

$(ECO1_PATCH_DIR)/start.v: $(ECO1_PATCH_DIR)/start.sha256
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $(FINAL_ODB) $@ > $(ECO1_PATCH_DIR)/write_start.tcl
	$(PNR_BATCH) $(ECO1_PATCH_DIR)/write_start.tcl > $(ECO1_PATCH_DIR)/write_start.log 2>&1 \
	    || { tail -n 20 $(ECO1_PATCH_DIR)/write_start.log; exit 1; }

$(ECO1_PATCH_DIR)/patch.sha256: $(NETLIST) $(ECO1_NETLIST) $(ECO1_PATCH_DIR)/start.v FORCE
	$(call write_stamp,sha256sum $(NETLIST) $(ECO1_NETLIST) $(ECO1_PATCH_DIR)/start.v scripts/eco_patch.py $(SYNTH_DIR)/liberty.txt)

$(ECO1_PATCH_DIR)/patch.tcl: $(ECO1_PATCH_DIR)/patch.sha256
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(ECO1_NETLIST) --layout $(ECO1_PATCH_DIR)/start.v \
	    --lef $(LEF_FILES) --liberty $(SYNTH_DIR)/liberty.txt --scope $(ECO1_SCOPE) --out $(ECO1_PATCH_DIR)
	python3 scripts/eco_frozen.py --cells $(ECO1_PATCH_DIR)/cells.txt --registers $(ECO1_PATCH_DIR)/registers.txt \
	    --start $(FINAL_DEF) --out $(ECO1_PATCH_DIR)/frozen.toml

# The [frozen] table of the sign-off configuration, generated from the patch lists
eco1-frozen: $(ECO1_PATCH_DIR)/patch.tcl
	cp $(ECO1_PATCH_DIR)/frozen.toml signoff/$(TOP)_eco1_frozen.toml

# ECO LAYOUT
# The patch is placed in free sites beside the logic it joins, with every start cell locked, its
# registers join the scan chains and clock leaves of their neighbours, and only the touched nets
# are routed again.
$(ECO1_PNR_DIR)/8_eco1.sha256: $(FINAL_ODB) $(ECO1_PATCH_DIR)/patch.tcl FORCE
	$(call write_stamp,sha256sum $(FINAL_ODB) $(ECO1_PATCH_DIR)/patch.tcl $(ECO1_PATCH_DIR)/registers.txt \
	    $(SCAN_CHAINS) flow/eco1.tcl flow/eco_route.tcl flow/corners.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(ECO1_ODB): $(ECO1_PNR_DIR)/8_eco1.sha256
	@mkdir -p $(ECO1_PNR_DIR)/logs $(ECO1_PNR_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) REPORTS_DIR=$(ECO1_PNR_DIR)/reports ODB_IN=$(FINAL_ODB) \
	    ODB_OUT=$@ ECO_PATCH=$(ECO1_PATCH_DIR)/patch.tcl ECO_REGISTERS=$(ECO1_PATCH_DIR)/registers.txt \
	    SCAN_CHAINS_IN=$(SCAN_CHAINS) SCAN_CHAINS_OUT=$(ECO1_PNR_DIR)/scan_chains.txt \
	    $(PNR_BATCH) flow/eco1.tcl > $(ECO1_PNR_DIR)/logs/8_eco1.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR_DIR)/logs/8_eco1.log; exit 1; }
	grep -h "^ECO1 [a-z]" $(ECO1_PNR_DIR)/logs/8_eco1.log | grep -v "^ECO1 scan"

$(ECO1_DEF): $(ECO1_ODB)

$(ECO1_PNR_DIR)/8_gds.sha256: $(ECO1_DEF) FORCE
	$(call write_stamp,sha256sum $(ECO1_DEF) scripts/stream_gds.py)

$(ECO1_GDS): $(ECO1_PNR_DIR)/8_gds.sha256
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(ECO1_DEF) --top $(TOP) --platform $(PLATFORM_DIR) \
	    --macros $(MACROS) --out $@ > $(ECO1_PNR_DIR)/logs/8_gds.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR_DIR)/logs/8_gds.log; exit 1; }
	cat $(ECO1_PNR_DIR)/logs/8_gds.log

# HAND-OFF VIEWS OF THE ECO LAYOUT
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_HANDOFF_VIEWS := $(foreach corner,slow fast,$(ECO1_HANDOFF_DIR)/$(TOP)_$(corner).lib)

.PHONY: eco1-handoff
eco1-handoff: $(ECO1_HANDOFF_VIEWS)

$(ECO1_HANDOFF_DIR)/handoff.sha256: $(ECO1_ODB) FORCE
	$(call write_stamp,sha256sum $(ECO1_ODB) flow/finish.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(ECO1_HANDOFF_DIR)/$(TOP)_%.lib: $(ECO1_HANDOFF_DIR)/handoff.sha256
	@mkdir -p $(ECO1_PNR_DIR)/logs $(ECO1_HANDOFF_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) REPORTS_DIR=$(ECO1_PNR_DIR)/reports ODB_IN=$(ECO1_ODB) \
	    HANDOFF_DIR=$(ECO1_HANDOFF_DIR) VIEW_CORNER=$* $(PNR_BATCH) flow/finish.tcl \
	    > $(ECO1_PNR_DIR)/logs/8_handoff_$*.log 2>&1 || { tail -n 20 $(ECO1_PNR_DIR)/logs/8_handoff_$*.log; exit 1; }

# CHECKS OF THE ECO LAYOUT
# The project's own checks, as for release 1.0, on the ECO's routed database, netlist and chains
ECO1_CHECKS_DIR := $(ECO1_DIR)/signoff_scripts
ECO1_FINAL_NETLIST := $(ECO1_CHECKS_DIR)/$(TOP)_final.v
ECO1_SCAN_CHAINS := $(ECO1_PNR_DIR)/scan_chains.txt
ECO1_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml

.PHONY: eco1-scan-flush eco1-xcheck eco1-vt-share eco1-check-final eco1-clock eco1-check-views eco1-signoff-run

$(ECO1_FINAL_NETLIST): $(ECO1_ODB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $< $@ > $(ECO1_CHECKS_DIR)/write_netlist.tcl
	$(PNR_BATCH) $(ECO1_CHECKS_DIR)/write_netlist.tcl > $(ECO1_CHECKS_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(ECO1_CHECKS_DIR)/write_netlist.log; exit 1; }

eco1-scan-flush: $(ECO1_FINAL_NETLIST)
	python3 scripts/scan_flush.py --netlist $(ECO1_FINAL_NETLIST) --chains $(ECO1_SCAN_CHAINS) --top $(TOP) \
	    --out $(ECO1_CHECKS_DIR)/scan_flush --sim "$(SIM_NETLIST)"

eco1-xcheck: $(ECO1_FINAL_NETLIST)
	python3 scripts/xcheck.py --netlist $(ECO1_FINAL_NETLIST) --top $(TOP) --out $(ECO1_CHECKS_DIR)/xcheck --sim "$(SIM_NETLIST)"

eco1-vt-share: $(ECO1_FINAL_NETLIST)
	python3 scripts/vt_share.py $(ECO1_FINAL_NETLIST)

eco1-check-final: $(ECO1_DEF)
	$(call check_floorplan_run,$(ECO1_DEF),--scan-chains $(ECO1_SCAN_CHAINS))

eco1-clock: $(ECO1_ODB)
	@mkdir -p $(ECO1_CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/clock_report.py --tool "$(PNR_BATCH)" --odb $(ECO1_ODB) \
	    --sdc $(FUNC_SDC) --spef $(ECO1_PNR_DIR)/reports/eco1.spef --log $(ECO1_CHECKS_DIR)/clock_report.log

eco1-check-views: $(ECO1_HANDOFF_VIEWS) $(ECO1_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views.py --tool "$(PNR_BATCH)" --odb $(ECO1_ODB) \
	    --def $(ECO1_DEF) --sdc $(FUNC_SDC) --lef $(ECO1_HANDOFF_DIR)/$(TOP).lef --pin-order $(PIN_ORDER) \
	    $(foreach corner,slow fast,--lib $(corner)=$(ECO1_HANDOFF_DIR)/$(TOP)_$(corner).lib \
	        --spef $(corner)=$(ECO1_HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	    --out $(ECO1_DIR)/views

eco1-signoff-run:
	$(call signoff_check,$(SIGNOFF_OPTIONS),$(BUILD)/signoff/$(TOP)_eco1,$(ECO1_SIGNOFF_CONFIG))

# SIGN-OFF STEPS OF THE ECO LEVEL
ECO1_SIGNOFF_STEPS := eco1-signoff-layout eco1-signoff-run eco1-handoff-views eco1-scan-flush eco1-xcheck eco1-vt-share \
                      eco1-check-final eco1-clock eco1-check-views

.PHONY: eco1-signoff-layout
eco1-signoff-layout: $(ECO1_GDS) $(ECO1_HANDOFF_VIEWS)

# CONTINUOUS INTEGRATION OF THE ECO LEVEL
# The function checks on the patched copy, and the early check on its synthesized netlist
.PHONY: ci-eco1-function ci-eco1-early

ci-eco1-function: $(ECO1_DESIGN)
	$(call signoff_check,--only $(FUNCTION_CHECKS),$(BUILD)/signoff/ci_eco1_function,$(ECO1_SIGNOFF_CONFIG))

ci-eco1-early: $(ECO1_NETLIST)
	$(call signoff_check,--early $(ECO1_NETLIST),$(BUILD)/signoff/ci_eco1_early,$(ECO1_SIGNOFF_CONFIG))

# HAND-OFF PACKAGE OF THE ECO LAYOUT
# As for release 1.0, from the ECO layout, its chain file and the IR maps of its sign-off run
ECO1_IR_DIR ?= $(BUILD)/signoff/$(TOP)_eco1/ir
ECO1_IR_MAP_DIR ?= $(ECO1_DIR)/ir_map
ECO1_IR_REPORT_OPTIONS = --ir $(ECO1_IR_DIR) --def $(ECO1_DEF) --bumps $(PNR_DIR)/bumps.csv \
                         --limits signoff/$(TOP)_eco1.limits.toml --sources signoff/$(TOP)_bumps.toml \
                         --lef $(foreach ram,$(MACROS),$(PLATFORM_DIR)/lef/$(ram).lef) --run "$(IR_RUN)"
ECO1_HANDOFF_COPIES := $(PIN_ORDER) $(ECO1_SCAN_CHAINS) $(ECO1_IR_MAP_DIR)/ir_report.txt $(ECO1_IR_MAP_DIR)/ir_report.rst \
                       $(foreach net,VDD VSS,$(ECO1_IR_MAP_DIR)/$(net)_ir_map.png $(ECO1_IR_MAP_DIR)/$(net)_ir_map.txt)

.PHONY: eco1-handoff-views eco1-ir-report

eco1-handoff-views:
	python3 scripts/ir_map.py $(ECO1_IR_REPORT_OPTIONS) --out $(ECO1_IR_MAP_DIR) --rst $(ECO1_IR_MAP_DIR)/ir_report.rst
	@missing=0; \
	for file in $(ECO1_GDS) $(addprefix $(ECO1_HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)) $(ECO1_HANDOFF_COPIES); do \
	    test -s $$file || { echo "missing $$file" >&2; missing=1; }; \
	done; test $$missing -eq 0
	cp $(ECO1_GDS) $(ECO1_HANDOFF_DIR)/$(TOP).gds
	cp $(ECO1_HANDOFF_COPIES) $(ECO1_HANDOFF_DIR)/
	cd $(ECO1_HANDOFF_DIR) && for file in $(HANDOFF_PACKAGE); do \
	    printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -d ' ' -f 1) $$(stat -c %s $$file) $$file; \
	done > MANIFEST.txt
	cat $(ECO1_HANDOFF_DIR)/MANIFEST.txt

# Writes doc/ir/ from the ECO level's sign-off run, which the hand-off of release 1.1 carries
eco1-ir-report:
	python3 scripts/ir_map.py $(ECO1_IR_REPORT_OPTIONS) --out $(ECO1_IR_MAP_DIR) --rst $(ECO1_IR_MAP_DIR)/ir_report.rst
	cp $(ECO1_IR_MAP_DIR)/ir_report.rst $(ECO1_IR_MAP_DIR)/VDD_ir_map.png $(ECO1_IR_MAP_DIR)/VSS_ir_map.png doc/ir/

# PATHS THROUGH THE PATCH
# The worst setup and hold paths through the new cells at SS and FF, timed with the parasitics of
# the level's sign-off run
ECO1_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_eco1

.PHONY: eco1-patch-paths
eco1-patch-paths: $(ECO1_CHANGES)
	@mkdir -p $(ECO1_CHECKS_DIR)
	awk '$$1 == "added" {print $$2}' $(ECO1_CHANGES) > $(ECO1_CHECKS_DIR)/new_cells.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) ODB_IN=$(ECO1_ODB) NEW_CELLS=$(ECO1_CHECKS_DIR)/new_cells.txt \
	    SPEF_SLOW=$(ECO1_SIGNOFF_DIR)/parasitics/SS.spef SPEF_FAST=$(ECO1_SIGNOFF_DIR)/parasitics/FF.spef \
	    REPORTS_DIR=$(ECO1_CHECKS_DIR) $(PNR_BATCH) flow/eco1_paths.tcl > $(ECO1_CHECKS_DIR)/patch_paths.log 2>&1 \
	    || { tail -n 20 $(ECO1_CHECKS_DIR)/patch_paths.log; exit 1; }
	grep -h "^ECO1" $(ECO1_CHECKS_DIR)/patch_paths.log

# PICTURE OF THE PATCH
# The ECO layout with its new cells marked, at 0.25 um a pixel as the release picture
ECO1_PICTURE := $(ECO1_PNR_DIR)/eco1_patch.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO1_DEF) IMAGE_FILE=$(ECO1_PNR_DIR)/layout_eco1.png IMAGE_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO1_PNR_DIR)/logs/picture_eco1.log 2>&1 \
	    || { tail -n 20 $(ECO1_PNR_DIR)/logs/picture_eco1.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --start $(FINAL_DEF) --final $(ECO1_DEF) \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --image $(ECO1_PNR_DIR)/layout_eco1.png --out $(ECO1_PICTURE)

# CHANGE LIST
# The cells that the ECO added, removed and resized, and the nets that it routed again
.PHONY: eco1-changes
eco1-changes: $(ECO1_CHANGES)
	head -n 3 $(ECO1_CHANGES)

$(ECO1_CHANGES): $(ECO1_DEF)
	python3 scripts/eco_changes.py --start $(FINAL_DEF) --final $(ECO1_DEF) \
	    --rerouted $(ECO1_PNR_DIR)/reports/eco1_rerouted_nets.txt > $@
