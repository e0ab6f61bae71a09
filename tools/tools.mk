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
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none" >&2; exit 1; }
	$(call write_stamp,sha256sum $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SYNTH_LIBERTY); $(SYNTH) --version)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Where the reference shows values that the RTL leaves
# open (x, undriven nets, full_case, parallel_case), those may take any value in the netlist.
$(EQUIV_DIR)/inputs.sha256: $(NETLIST) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none" >&2; exit 1; }
	$(call write_stamp,sha256sum $(RTL_FILES) $(NETLIST) $(SYNTH_DIR)/liberty.txt; echo wall $(EQUIV_WALL_S); $(EQUIV) --version)

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(EQUIV_IN) $@ && mkdir -p $(EQUIV_IN)
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) -o $(EQUIV_IN)/ref.v \
	    --findings $(EQUIV_DIR)/ref_findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(NETLIST) $(EQUIV_IN)/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_IN)/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref_findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; test $$status -eq 0
	grep -h "Verdict" $(EQUIV_DIR)/run.log > $@
