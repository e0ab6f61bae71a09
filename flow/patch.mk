# ECO ON A START DATABASE
# The level's netlist is compared with that of the start level, and the changed logic is copied
# into the start level's routed database, which a make of that level builds. A layout of kind eco
# adds, places and routes new cells; one of kind metal wires the change from the start's spare
# gates and reroutes only the nets whose pins change, so that no cell moves.
START_DIR := $(call level_dir,$(START_LEVEL))
START_NETLIST := $(START_DIR)/synth/$(TOP).v
START_ODB := $(START_DIR)/pnr/6_final.odb
START_DEF := $(START_DIR)/pnr/6_final.def
START_CHAINS := $(START_DIR)/pnr/scan_chains.txt

PATCH_DIR := $(LEVEL_DIR)/patch
FINAL_ODB := $(PNR_DIR)/8_$(ECO_NAME).odb
FINAL_DEF := $(PNR_DIR)/8_$(ECO_NAME).def
FINAL_GDS := $(PNR_DIR)/8_$(ECO_NAME).gds
FINAL_SPEF := $(PNR_REPORTS)/$(ECO_NAME).spef
CHANGES := $(PNR_DIR)/$(ECO_NAME)_changes.txt
BUMPS := $(START_DIR)/pnr/bumps.csv
FLOORPLAN_NETLIST := $(START_NETLIST)
# The floorplan check holds the ECO layout to the starting utilization of its start level
FLOORPLAN_UTILIZATION := $(shell sed -n 's/^CORE_UTILIZATION := //p' flow/levels/$(START_LEVEL).mk)

.PHONY: patch layout frozen

patch: $(PATCH_DIR)/patch.tcl
layout: $(FINAL_ODB)

$(START_ODB) $(START_DEF) $(START_NETLIST) &: FORCE
	+$(MAKE) --no-print-directory LEVEL=$(START_LEVEL) route

# FUNCTIONAL PATCH
# The new netlist's registers are compared with the old one's by their input cones, and the cones
# of the changed and new registers are copied into the routed database, reusing its gates where a
# gate of the same function reads the same nets.
$(PATCH_DIR)/start.sha256: $(START_ODB) FORCE
	$(call write_stamp,sha256sum $(START_ODB))

$(PATCH_DIR)/start.v: $(PATCH_DIR)/start.sha256
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $(START_ODB) $@ > $(PATCH_DIR)/write_start.tcl
	$(PNR_BATCH) $(PATCH_DIR)/write_start.tcl > $(PATCH_DIR)/write_start.log 2>&1 \
	    || { tail -n 20 $(PATCH_DIR)/write_start.log; exit 1; }

$(PATCH_DIR)/patch.sha256: $(START_NETLIST) $(NETLIST) $(PATCH_DIR)/start.v FORCE
	$(call write_stamp,sha256sum $(START_NETLIST) $(NETLIST) $(PATCH_DIR)/start.v scripts/eco_patch.py \
	    scripts/eco_spares.py $(CONE_PROVER_SCRIPT) $(SYNTH_DIR)/liberty.txt; echo $(LAYOUT))

ifeq ($(LAYOUT),metal)
# The fix is one gate input of the start's logic that takes its old value gated by a signal of the
# new logic, built from the nearest free spare gates and proved by the cone comparison
$(PATCH_DIR)/patch.tcl: $(PATCH_DIR)/patch.sha256
	python3 scripts/eco_spares.py --old $(START_NETLIST) --new $(NETLIST) --layout $(PATCH_DIR)/start.v \
	    --def $(START_DEF) --lef $(LEF_FILES) --liberty $(SYNTH_DIR)/liberty.txt --prover "$(CONE_PROVER)" \
	    --scope $(ECO_SCOPE) --out $(PATCH_DIR)
else
$(PATCH_DIR)/patch.tcl: $(PATCH_DIR)/patch.sha256
	python3 scripts/eco_patch.py --old $(START_NETLIST) --new $(NETLIST) --layout $(PATCH_DIR)/start.v \
	    --lef $(LEF_FILES) --liberty $(SYNTH_DIR)/liberty.txt --prover "$(CONE_PROVER)" --scope $(ECO_SCOPE) \
	    --out $(PATCH_DIR)
	python3 scripts/eco_frozen.py --cells $(PATCH_DIR)/cells.txt --registers $(PATCH_DIR)/registers.txt \
	    --start $(START_DEF) --out $(PATCH_DIR)/frozen.toml
endif

# The generated part of the sign-off configuration: the [frozen] table of a layout of kind eco,
# the bound on rerouted nets of one of kind metal
frozen: $(if $(filter metal,$(LAYOUT)),$(FINAL_ODB),$(PATCH_DIR)/patch.tcl)
	cp $(PATCH_DIR)/frozen.toml signoff/$(LEVEL)_frozen.toml

# ECO LAYOUT
# The patch is placed in free sites beside the logic it joins, with every start cell locked, its
# registers join the scan chains and clock leaves of their neighbours, and only the touched nets
# are routed again.
ifeq ($(LAYOUT),metal)
# The patch is applied to the routed database and the touched nets lose their wires. A session on
# that DEF holds every other net as special wiring and routes the touched nets on the layers that
# the fix may change, and their wiring is spliced into the patched DEF, which must equal the start
# outside those nets. The database is read back from the spliced DEF.
METAL_STAGE_FILES := flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_final.tcl flow/eco_route.tcl \
                     scripts/def_splice.py

$(PNR_DIR)/8_$(ECO_NAME).sha256: $(START_ODB) $(PATCH_DIR)/patch.tcl FORCE
	$(call write_stamp,sha256sum $(START_ODB) $(START_DEF) $(PATCH_DIR)/patch.tcl $(PATCH_DIR)/touched_nets.txt \
	    $(START_CHAINS) $(METAL_STAGE_FILES) flow/corners.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(FINAL_ODB): $(PNR_DIR)/8_$(ECO_NAME).sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(START_ODB) ECO_PATCH=$(PATCH_DIR)/patch.tcl ECO_TOUCHED=$(PATCH_DIR)/touched_nets.txt \
	    DEF_OUT=$(PNR_DIR)/8_$(ECO_NAME)_patched.def $(PNR_BATCH) flow/eco_metal.tcl > $(PNR_LOGS)/8_$(ECO_NAME).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/8_$(ECO_NAME).log; exit 1; }
	$(ROUTE_ENV) DEF_IN=$(PNR_DIR)/8_$(ECO_NAME)_patched.def ECO_TOUCHED=$(PATCH_DIR)/touched_nets.txt \
	    DEF_OUT=$(PNR_DIR)/8_$(ECO_NAME)_routed.def \
	    $(PNR_BATCH) flow/eco_metal_route.tcl > $(PNR_LOGS)/8_$(ECO_NAME)_route.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/8_$(ECO_NAME)_route.log; exit 1; }
	python3 scripts/def_splice.py --start $(START_DEF) --patched $(PNR_DIR)/8_$(ECO_NAME)_patched.def \
	    --routed $(PNR_DIR)/8_$(ECO_NAME)_routed.def --touched $(PATCH_DIR)/touched_nets.txt --out $(FINAL_DEF)
	$(ROUTE_ENV) DEF_IN=$(FINAL_DEF) ODB_OUT=$@ SPEF_OUT=$(FINAL_SPEF) \
	    $(PNR_BATCH) flow/eco_metal_final.tcl > $(PNR_LOGS)/8_$(ECO_NAME)_final.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/8_$(ECO_NAME)_final.log; exit 1; }
	cp $(START_CHAINS) $(SCAN_CHAINS)
	cp $(PATCH_DIR)/touched_nets.txt $(PNR_REPORTS)/$(ECO_NAME)_rerouted_nets.txt
	{ echo "# Generated by make $(call level_prefix,$(LEVEL))frozen from the layout stage's count of the nets that"; \
	  echo "# the fix reroutes, which the stage checks against the patch's list of touched nets."; \
	  echo "[[goal]]"; echo 'figure = "nets_rerouted"'; echo "max = $$(grep -c . $(PATCH_DIR)/touched_nets.txt)"; \
	} > $(PATCH_DIR)/frozen.toml
	grep -h "^METAL\|^SPLICE" $(PNR_LOGS)/8_$(ECO_NAME).log $(PNR_LOGS)/8_$(ECO_NAME)_route.log

# MASK LIST
# The GDS layers that differ from the start's stream, with their changed shapes. Base layers are
# those of the cells and the fill, up to M1 and V0, since signal wiring starts on M2; any change
# on them fails the list.
START_GDS := $(START_DIR)/pnr/6_final.gds
MASK_LIST := $(PNR_DIR)/mask_list.rst
METAL_BASE_LAYERS := WELL WELL.PIN P_SUB.PIN FIN GATE DUMMY GCUT ACTIVE NSELECT PSELECT LIG LISD SDT LVT SLVT \
                     SRAMVT SRAMDRC BOUNDARY DIEAREA V0 M1 M1.PIN M1.LABEL

$(START_GDS): FORCE
	+$(MAKE) --no-print-directory LEVEL=$(START_LEVEL) final

$(MASK_LIST): $(FINAL_GDS) $(START_GDS)
	$(KLAYOUT_PYTHON) scripts/mask_list.py --old $(START_GDS) --new $(FINAL_GDS) --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --base $(METAL_BASE_LAYERS) --out $@

.PHONY: mask-list
mask-list final: $(MASK_LIST)
HANDOFF_COPIES_LEVEL := $(MASK_LIST)
else
$(PNR_DIR)/8_$(ECO_NAME).sha256: $(START_ODB) $(PATCH_DIR)/patch.tcl FORCE
	$(call write_stamp,sha256sum $(START_ODB) $(PATCH_DIR)/patch.tcl $(PATCH_DIR)/registers.txt \
	    $(START_CHAINS) flow/$(ECO_NAME).tcl flow/eco_route.tcl flow/corners.tcl $(FUNC_SDC); echo $(LEVEL_VARS))

$(FINAL_ODB): $(PNR_DIR)/8_$(ECO_NAME).sha256
	@mkdir -p $(PNR_LOGS) $(PNR_REPORTS)
	$(ROUTE_ENV) ODB_IN=$(START_ODB) ODB_OUT=$@ ECO_PATCH=$(PATCH_DIR)/patch.tcl ECO_REGISTERS=$(PATCH_DIR)/registers.txt \
	    SCAN_CHAINS_IN=$(START_CHAINS) SCAN_CHAINS_OUT=$(SCAN_CHAINS) \
	    $(PNR_BATCH) flow/$(ECO_NAME).tcl > $(PNR_LOGS)/8_$(ECO_NAME).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/8_$(ECO_NAME).log; exit 1; }
	grep -h "^ECO[0-9]* [a-z]" $(PNR_LOGS)/8_$(ECO_NAME).log | grep -v "^ECO[0-9]* scan"
endif

# PATHS THROUGH THE PATCH
# The worst setup and hold paths through the new or used spare cells at SS and FF, timed with the
# parasitics of the level's sign-off run
.PHONY: patch-paths
patch-paths: $(CHANGES)
	@mkdir -p $(CHECKS_DIR)
	awk '$$1 == "added" {print $$2}' $(CHANGES) > $(CHECKS_DIR)/new_cells.txt
	awk '$$1 == "used" {print $$2}' $(PATCH_DIR)/cells.txt >> $(CHECKS_DIR)/new_cells.txt
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(FUNC_SDC) ODB_IN=$(FINAL_ODB) NEW_CELLS=$(CHECKS_DIR)/new_cells.txt \
	    SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/SS.spef SPEF_FAST=$(SIGNOFF_DIR)/parasitics/FF.spef ECO_NAME=$(ECO_NAME) \
	    REROUTED_NETS=$(PNR_REPORTS)/$(ECO_NAME)_rerouted_nets.txt \
	    REPORTS_DIR=$(CHECKS_DIR) $(PNR_BATCH) flow/patch_paths.tcl > $(CHECKS_DIR)/patch_paths.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/patch_paths.log; exit 1; }
	grep -h "^PATCH" $(CHECKS_DIR)/patch_paths.log

# PICTURE OF THE PATCH
# The ECO layout with its new cells marked, at 0.25 um a pixel as the release picture
.PHONY: picture
picture: $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(PNR_DIR)/layout_$(ECO_NAME).png IMAGE_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_LOGS)/picture_$(ECO_NAME).log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/picture_$(ECO_NAME).log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(if $(filter metal,$(LAYOUT)),--cells $(PATCH_DIR)/cells.txt,--start $(START_DEF)) \
	    --final $(FINAL_DEF) \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    --image $(PNR_DIR)/layout_$(ECO_NAME).png --out $(PNR_DIR)/$(ECO_NAME)_patch.png

# CHANGE LIST
# The cells that the ECO added, removed and resized, and the nets that it routed again
.PHONY: changes
changes: $(CHANGES)
	head -n 3 $(CHANGES)

$(CHANGES): $(FINAL_DEF)
	python3 scripts/eco_changes.py --start $(START_DEF) --final $(FINAL_DEF) \
	    --rerouted $(PNR_REPORTS)/$(ECO_NAME)_rerouted_nets.txt > $@
