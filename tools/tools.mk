# Tools of the flow. Files outside tools/ use only these variables.
SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr
PNR_BATCH := $(PNR) -exit
SIM := poppy

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LIBERTY := $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*)) \
                 $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_WALL_S ?= 3600
EQUIV_IN := $(EQUIV_DIR)/in

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: $(DESIGN) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or lists none" >&2; exit 1; }
	$(call write_stamp,sha256sum $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY); echo $(LEVEL_VARS); $(SYNTH) --version)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@# An SDC line that synthesis cannot run is only a warning there, so it fails here.
	@! grep -hF "SDC-002] $(FUNC_SDC):" $(SYNTH_DIR)/synth.log || { rm -f $@; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Where the reference shows values that the RTL leaves
# open (x, undriven nets, full_case, parallel_case), those may take any value in the netlist.

# Job file and checker run in the folder $(1), which holds ref_findings.txt and the inputs in in/;
# $(2) is one more line of the job
define equiv_run
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/ref_findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  $(if $(2),echo "$(2)";) \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; test $$status -eq 0
	grep -h "Verdict" $(1)/run.log > $@
endef

$(EQUIV_DIR)/inputs.sha256: $(DESIGN) $(NETLIST) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or lists none" >&2; exit 1; }
	$(call write_stamp,sha256sum $(RTL_FILES) $(NETLIST) $(SYNTH_DIR)/liberty.txt; echo wall $(EQUIV_WALL_S); $(EQUIV) --version)

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_IN) $@ && mkdir -p $(EQUIV_IN)
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) -o $(EQUIV_IN)/ref.v \
	    --findings $(EQUIV_DIR)/ref_findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(NETLIST) $(EQUIV_IN)/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_IN)/stages
	$(call equiv_run,$(EQUIV_DIR))

# EQUIVALENCE OF THE STITCHED NETLIST
# The netlist is written from the checkpoint after the scan stitch, without fill and tap cells.
# Scan is held off, and scan_out, which the RTL ties low and the stitch drives from the chains,
# is taken off the reference and off the copy of the netlist that is compared.
EQUIV_PLACED_ODB := $(PNR_DIR)/2_stitch.odb
EQUIV_PLACED_IN := $(EQUIV_PLACED_DIR)/in
EQUIV_SCAN_OFF := constants: {scan_en: 0, test_mode: 0}

$(EQUIV_PLACED_DIR)/inputs.sha256: $(DESIGN) $(EQUIV_PLACED_ODB) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or lists none" >&2; exit 1; }
	$(call write_stamp,sha256sum $(RTL_FILES) $(EQUIV_PLACED_ODB) $(SYNTH_DIR)/liberty.txt; echo wall $(EQUIV_WALL_S); \
	    $(EQUIV) --version; $(PNR) -version)

$(EQUIV_PLACED_DIR)/equivalent: $(EQUIV_PLACED_DIR)/inputs.sha256
	rm -rf $(EQUIV_PLACED_IN) $@ && mkdir -p $(EQUIV_PLACED_IN)
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) --remove-port scan_out \
	    -o $(EQUIV_PLACED_IN)/ref.v --findings $(EQUIV_PLACED_DIR)/ref_findings.txt $(RTL_FILES) \
	    > $(EQUIV_PLACED_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_PLACED_DIR)/ref.log; exit 1; }
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' \
	    $(EQUIV_PLACED_ODB) $(EQUIV_PLACED_DIR)/placed.v > $(EQUIV_PLACED_DIR)/write_netlist.tcl
	$(PNR_BATCH) $(EQUIV_PLACED_DIR)/write_netlist.tcl > $(EQUIV_PLACED_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_PLACED_DIR)/write_netlist.log; exit 1; }
	perl -0pe 's/,\s*\bscan_out\b(?=\s*[,)])//; s/^(\s*)output((?:\s*\[[^]]*\])?\s+)scan_out;/$$1wire$$2scan_out;/m' \
	    $(EQUIV_PLACED_DIR)/placed.v > $(EQUIV_PLACED_IN)/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_IN)/stages
	$(call equiv_run,$(EQUIV_PLACED_DIR),$(EQUIV_SCAN_OFF))

# CONE COMPARISON
# Hook of the ECO patch scripts: it compares two cone modules output by output and prints
# "compared N" and a line "differs NAME" for each output that computes another function.
CONE_PROVER_SCRIPT := tools/cone_check.py
CONE_PROVER := python3 $(CONE_PROVER_SCRIPT) --checker $(EQUIV)

# SIMULATION
# Command lines of the simulation checks; each script fills in {filelist} and {top}
SIM_NETLIST := $(SIM) sim -nospecify --threads 4 --seed 1 -f {filelist} --top {top}
SIM_RTL := $(SIM) sim --threads 4 --seed 1 --timescale 1ns/1ps -f {filelist} --top {top}
