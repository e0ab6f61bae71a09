TOP := monviso
BUILD := build

# LEVEL
# Each sign-off level has its configuration in signoff/LEVEL.toml and its flow settings in
# flow/levels/LEVEL.mk. The top level builds in build/, a level TOP_NAME in build/NAME.
LEVELS := $(TOP) $(TOP)_eco1 $(TOP)_1g25 $(TOP)_1g25_eco1 $(TOP)_1g25_lp $(TOP)_1g25_lp_eco1 $(TOP)_wide
LEVEL ?= $(TOP)
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error unknown level $(LEVEL), not one of $(LEVELS))
endif
level_dir = $(if $(filter $(TOP),$(1)),$(BUILD),$(BUILD)/$(patsubst $(TOP)_%,%,$(1)))
LEVEL_DIR := $(call level_dir,$(LEVEL))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
include flow/levels/$(LEVEL).mk
# Feed points of the sign-off IR check, written by make power-sources
BUMPS_SOURCES ?= signoff/$(TOP)_bumps.toml

# SOURCES
# A level with patches builds from a patched copy of the frozen sources in its own folder
FUNC_SDC := constraints/$(TOP)_func.sdc
SOURCE_DIR := $(LEVEL_DIR)/src
DESIGN := $(if $(PATCHES),$(LEVEL_DIR)/design.json,design.json)
# RTL files in the order that the design description lists them, read when a rule runs, so after
# the copy is made
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)

# LEVEL SETTINGS
# The engine period and port budgets that the constraints read, from the functional mode of the
# sign-off configuration, so that the flow and the sign-off time the same constraints
LEVEL_VARS := $(shell python3 scripts/level_vars.py $(SIGNOFF_CONFIG) || echo LEVEL_VARS_MISSING)
ifneq ($(filter LEVEL_VARS_MISSING,$(LEVEL_VARS)),)
$(error no functional mode variables in $(SIGNOFF_CONFIG))
endif
$(foreach assignment,$(LEVEL_VARS),$(eval export $(assignment)))

# RESULTS
SYNTH_DIR := $(LEVEL_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
HIER_NETLIST := $(SYNTH_DIR)/$(TOP)_hier.v
EQUIV_DIR := $(LEVEL_DIR)/equiv
EQUIV_PLACED_DIR := $(LEVEL_DIR)/equiv_placed
PNR_DIR := $(LEVEL_DIR)/pnr
HANDOFF_DIR := $(LEVEL_DIR)/handoff
CHECKS_DIR := $(LEVEL_DIR)/signoff_scripts
SIGNOFF_DIR := $(BUILD)/signoff/$(LEVEL)
EARLY_INPUT ?= $(NETLIST)
EARLY_OUT ?= $(SIGNOFF_DIR).early

# STAMPS
# A stage depends on a stamp that holds the sha256 of its inputs. The stamp is remade on every
# call but rewritten only when the sums change, so a stage reruns on new content, never on a
# date alone. The argument is a shell command that prints the sums.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# PATCHED COPY
# The copy holds the grade's locked write-buffer bench too, since a patch makes another added bench
# from it.
# The bench reads the engine period from +period_ns=, so a level at another period than the
# frozen design.json sets it in the copy's clock and in every bench run.
.PHONY: source
source: $(DESIGN)

ifneq ($(PATCHES),)
$(LEVEL_DIR)/source.sha256: FORCE
	$(call write_stamp,find design.json rtl tb tb_grade model tests $(PATCHES) scripts/eco_design.py -type f | sort | xargs sha256sum; \
	    echo $(LEVEL_VARS))

$(DESIGN): $(LEVEL_DIR)/source.sha256
	rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)
	cp -r design.json rtl tb tb_grade model tests $(SOURCE_DIR)/
	for patch in $(PATCHES); do patch -p1 -s -d $(SOURCE_DIR) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(SOURCE_DIR)/design.json --prefix $(SOURCE_DIR) \
	    --period-ps $(CLK_PERIOD_PS) --out $@
endif

# STAGES
include tools/tools.mk
include flow/layout.mk
ifneq ($(filter eco metal,$(LAYOUT)),)
include flow/patch.mk
else
include flow/flow.mk
include flow/route.mk
endif
include flow/handoff.mk

.PHONY: synth equiv equiv-placed early count ci ci-function ci-released ci-layout ci-early FORCE
.PHONY: release signoff signoff-layout signoff-run scan-flush xcheck xcheck-rtl vt-share-final check-final clock-final
.PHONY: check-views bench-probes write-buffer-model port-compare added-benches valid-cycles

.DELETE_ON_ERROR:

synth: $(NETLIST)

equiv: $(EQUIV_DIR)/equivalent

equiv-placed: $(EQUIV_PLACED_DIR)/equivalent

# CHECKS
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT) -j 4

count: $(NETLIST)
	python3 scripts/cell_count.py $(HIER_NETLIST)
	python3 scripts/vt_share.py $(NETLIST)

# OTHER LEVELS
# A target of another level carries the level's short name: eco1-layout runs layout with
# LEVEL=monviso_eco1, and ci-1g25-function runs ci-function with LEVEL=monviso_1g25.
level_prefix = $(if $(filter $(TOP),$(1)),,$(patsubst $(TOP)_%,%,$(1))-)

define level_targets
$(1)-%:
	+@$$(MAKE) --no-print-directory LEVEL=$(TOP)_$(1) $$*

ci-$(1)-%:
	+@$$(MAKE) --no-print-directory LEVEL=$(TOP)_$(1) ci-$$*
endef
$(foreach level,$(filter-out $(TOP),$(LEVELS)),$(eval $(call level_targets,$(patsubst $(TOP)_%,%,$(level)))))

# Names of release 1.1
.PHONY: eco1-vt-share eco1-clock
eco1-vt-share: eco1-vt-share-final
eco1-clock: eco1-clock-final

# CONTINUOUS INTEGRATION
# The steps run in lanes side by side, and each step runs even after another has failed. The
# steps that read the layout's checkpoint count as failed, without a run, once the layout fails.
# A sign-off step whose failures are all pending counts as open, not as passed, and fails
# nothing. The summary at the end counts the steps passed, open and failed.
SIGNOFF_THREADS := 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# Released levels, whose sources and patches are locked, run without mutants in CI; the release
# run draws their mutants with the release bars.
RELEASED_CHECKS := lock,design,bench,coverage
CI_EARLY_INPUT ?= $(NETLIST)

# CI lanes
# A lane runs its steps one after another, and STEP:N gives the step's sign-off run N threads.
# The lanes keep near the 15 cores. Synthesis, the router and equivalence take 8 threads while
# the layout lane places, and the simulator takes 4. Three lanes start beside the layout: the
# wide-frame level's, release 1.3's with the RTL simulations first, and the grade's. Five more
# start when the layout's equivalence has ended, in the cores that it leaves. Every level is
# released, so each runs its bench and coverage, and the release run draws the mutants; a level
# in work runs its function checks with mutants (ci-LEVEL-function) in its lane instead. The
# steps of a patched level stay in one lane, because two makes of one level rewrite the same
# stamps.
CI_LAYOUT := ci-layout
CI_PLACED_STEPS := equiv-placed ci-early check_scan
CI_LANE_LAYOUT := $(CI_LAYOUT) equiv-placed
CI_LANE_1G25_ECO1 := bench-probes xcheck-rtl ci-1g25_eco1-released:4 ci-1g25_eco1-early:4
CI_LANE_GRADE := ci-1g25-released:3 ci-1g25-early:3
CI_LANE_WIDE := wide-xcheck-rtl ci-wide-early:3 ci-wide-released:4
CI_LANE_PLACED := ci-early:3 check_scan
CI_LANE_TOP := ci-released:2
CI_LANE_ECO1 := ci-eco1-released:2 ci-eco1-early:2
CI_LANE_LP := ci-1g25_lp-released:3 ci-1g25_lp-early:3
CI_LANE_LP_ECO1 := ci-1g25_lp_eco1-released:4 ci-1g25_lp_eco1-early:3
CI_LANES_BESIDE := CI_LANE_WIDE CI_LANE_1G25_ECO1 CI_LANE_GRADE
CI_LANES_AFTER := CI_LANE_PLACED CI_LANE_TOP CI_LANE_ECO1 CI_LANE_LP CI_LANE_LP_ECO1

# Steps of the lanes $(3) with the layout steps $(1) and the steps $(2) that read the layout, each
# result line headed $(4), the logs in $(BUILD)/$(5). A step without a level's short name runs at
# the top level, whatever LEVEL the call was given.
define run_steps
	+@python3 scripts/run_steps.py --head $(4) --logs $(BUILD)/$(5) --layout "$(1)" --reads-layout "$(2)" $(3) \
	    -- $(MAKE) --no-print-directory LEVEL=$(TOP)
endef

# Sign-off run with the options $(1) into the folder $(2). The verdict decides, because OPEN and a
# PARTIAL verdict with open checks exit 0 as well. Both fail here, and the step runner counts
# such a step as open.
define signoff_check
	@mkdir -p $(dir $(2))
	signoff run $(SIGNOFF_CONFIG) $(1) --out $(2) -j $(SIGNOFF_THREADS) > $(2).log 2>&1; \
	    status=$$?; cat $(2).log; \
	    test $$status -eq 0 && tail -n 1 $(2).log | grep -E '^SIGNOFF (PASS|PARTIAL)( |$$)' | grep -Evq '[:;] open: '
endef

# Each step writes its own log in build/ci_logs, with summary.txt beside them. The log is printed
# when the step ends, only its last 40 lines if it failed.
ci:
	$(call run_steps,$(CI_LAYOUT),$(CI_PLACED_STEPS),--lane "$(CI_LANE_LAYOUT)" \
	    $(foreach lane,$(CI_LANES_AFTER),--then "$($(lane))") $(foreach lane,$(CI_LANES_BESIDE),--lane "$($(lane))"),CI,ci_logs)

ci-function: $(DESIGN)
	$(call signoff_check,--only $(FUNCTION_CHECKS),$(BUILD)/signoff/ci_$(LEVEL)_function)

ci-released: $(DESIGN)
	$(call signoff_check,--only $(RELEASED_CHECKS),$(BUILD)/signoff/ci_$(LEVEL)_released)

ci-layout: $(PNR_DIR)/2_stitch.odb

ci-early: $(CI_EARLY_INPUT)
	$(call signoff_check,--early $(CI_EARLY_INPUT),$(BUILD)/signoff/ci_$(LEVEL)_early)

# CHECKS OF THE FINAL LAYOUT
# The netlist is written from the routed checkpoint without fill and tap cells, as for the
# hand-off views. The simulations run from X with the kit's RVT cell models and the macro models.
FINAL_NETLIST := $(CHECKS_DIR)/$(TOP)_final.v

$(FINAL_NETLIST): $(FINAL_ODB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $< $@ > $(CHECKS_DIR)/write_netlist.tcl
	$(PNR_BATCH) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/write_netlist.log; exit 1; }

scan-flush: $(FINAL_NETLIST)
	python3 scripts/scan_flush.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --top $(TOP) \
	    --out $(CHECKS_DIR)/scan_flush --sim "$(SIM_NETLIST)"

xcheck: $(FINAL_NETLIST)
	python3 scripts/xcheck.py --netlist $(FINAL_NETLIST) --top $(TOP) --out $(CHECKS_DIR)/xcheck --sim "$(SIM_NETLIST)"

# The bench's runs on the RTL with the internal scoreboards bound in: bank writes against the
# model's pixels and the write buffer's order, drained block rows and the row schedule
bench-probes: $(DESIGN)
	python3 scripts/bench_probes.py --design $(DESIGN) --out $(CHECKS_DIR)/bench_probes --sim "$(SIM_RTL)"

# The write buffer's cycle model against the RTL, word by word, on the runs of the level's added benches
write-buffer-model: $(DESIGN)
	python3 scripts/write_buffer_model.py check-rtl --design $(DESIGN) --config $(SIGNOFF_CONFIG) \
	    --out $(CHECKS_DIR)/write_buffer_model --sim "$(SIM_RTL)" --period-ps $(CLK_PERIOD_PS)

# Every bench run on release 1.3's RTL and on the level's, with the top's ports compared at every
# clock edge, because the bench's own checks pass a design that answers a cycle late. A level adds
# runs of its own benches with PORT_COMPARE_RUNS (configurations that list them as added benches).
PORT_REFERENCE ?= $(TOP)_1g25_eco1
# Register bits that the level adds and the reference reads as 0 (NAME:OFFSET:BIT). A read of such a
# register after a write that set the bit may differ in that bit alone, and the compare names it.
PORT_COMPARE_NEW_BITS ?=

port-compare: $(DESIGN)
	+@$(MAKE) --no-print-directory LEVEL=$(PORT_REFERENCE) source
	python3 scripts/port_compare.py --reference $(call level_dir,$(PORT_REFERENCE))/design.json --design $(DESIGN) \
	    --extra-bench signoff/$(PORT_REFERENCE).toml $(addprefix --extra-bench ,$(PORT_COMPARE_RUNS)) \
	    $(addprefix --new-bit ,$(PORT_COMPARE_NEW_BITS)) --out $(CHECKS_DIR)/port_compare --sim "$(SIM_RTL)"

# The cycles in which release 1.3 first offers each AR request of its workload run and each
# stream beat of its stall run, from the port compare's reference traces, which the level's bench
# holds those runs to (lp/ar_timing_tests.patch, lp/stall_timing_tests.patch)
valid-cycles: port-compare
	python3 scripts/valid_cycles.py --channel ar --trace $(CHECKS_DIR)/port_compare/reference/test_workload_*.trace \
	    --out tests/cases/workload_ar_cycles.mem \
	    --source "release 1.3's workload run (make 1g25_lp-port-compare, reference $(PORT_REFERENCE))"
	python3 scripts/valid_cycles.py --channel stream \
	    --trace $(CHECKS_DIR)/port_compare/reference/monviso_buffer_stall_tb_seed_444_*.trace \
	    --out tests/cases/stall_stream_cycles.mem \
	    --source "release 1.3's run of tests/stall_run.toml (make 1g25_lp-port-compare, reference $(PORT_REFERENCE))"

xcheck-rtl: $(DESIGN)
	python3 scripts/xcheck.py --design $(DESIGN) --top $(TOP) --out $(CHECKS_DIR)/xcheck_rtl --sim "$(SIM_RTL)"

vt-share-final: $(FINAL_NETLIST)
	python3 scripts/vt_share.py $(FINAL_NETLIST)

check-final: $(FINAL_DEF)
	$(call check_floorplan_run,$(FINAL_DEF),--scan-chains $(SCAN_CHAINS))

clock-final: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/clock_report.py --tool "$(PNR_BATCH)" --odb $(FINAL_ODB) \
	    --sdc $(FUNC_SDC) --spef $(FINAL_SPEF) --log $(CHECKS_DIR)/clock_report.log

# The Liberty models against the flat block's port timing, one corner a session, and the LEF's
# pins against the pin order and the routed DEF
check-views: $(HANDOFF_VIEWS) $(FINAL_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_views.py --tool "$(PNR_BATCH)" --odb $(FINAL_ODB) \
	    --def $(FINAL_DEF) --sdc $(FUNC_SDC) --lef $(HANDOFF_DIR)/$(TOP).lef --pin-order $(PIN_ORDER) \
	    $(foreach corner,slow fast,--lib $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	        --spef $(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	    --out $(LEVEL_DIR)/views

# SIGN-OFF
# Level after level, the layout and its hand-off views are rebuilt first, then the sign-off run
# writes to its default folder, the hand-off package takes the IR maps of that run, and the
# project's own checks read the final layout. Only PASS, or PARTIAL with nothing open, passes. With
# the release bars nothing may be open, so there an open sign-off step counts as failed.
#
# The release bars leave the added benches out, so a release judges them in a step of its own,
# added-benches, for each level that has them: the function checks that run benches, without the
# release bars. That step may end open on a listed miss, which the release reports as open.
SIGNOFF_OPTIONS ?=
# Settings of a level's run with the release bars, from its flow/levels file
RELEASE_DEFINES ?=
SIGNOFF_STEPS := signoff-layout signoff-run handoff-views scan-flush xcheck vt-share-final check-final clock-final \
                 check-views
ADDED_BENCH_LEVELS := $(patsubst signoff/%.toml,%,$(shell grep -l '^\[\[extra_bench\]\]' $(LEVELS:%=signoff/%.toml)))
RELEASE_STEPS := $(if $(filter --release,$(SIGNOFF_OPTIONS)),added-benches)
level_steps = $(addprefix $(call level_prefix,$(1)),$(SIGNOFF_STEPS) $(if $(filter $(1),$(ADDED_BENCH_LEVELS)),$(RELEASE_STEPS)))
LEVEL_SIGNOFF_STEPS := $(foreach level,$(LEVELS),$(call level_steps,$(level)))
LEVEL_LAYOUT_STEPS := $(foreach level,$(LEVELS),$(call level_prefix,$(level))signoff-layout)
LEVEL_ADDED_STEPS := $(foreach level,$(ADDED_BENCH_LEVELS),$(call level_prefix,$(level))added-benches)

# One lane, printed as it runs, with the logs in build/signoff_logs
signoff:
	$(call run_steps,$(LEVEL_LAYOUT_STEPS),$(LEVEL_SIGNOFF_STEPS),--lane "$(LEVEL_SIGNOFF_STEPS)" \
	    $(if $(filter --release,$(SIGNOFF_OPTIONS)),--no-open --open-steps "$(LEVEL_ADDED_STEPS)"),SIGNOFF,signoff_logs)

signoff-layout: final handoff

signoff-run:
	$(call signoff_check,$(SIGNOFF_OPTIONS) $(if $(filter --release,$(SIGNOFF_OPTIONS)),$(RELEASE_DEFINES)),$(SIGNOFF_DIR))

added-benches: $(DESIGN)
	$(call signoff_check,--only coverage,$(BUILD)/signoff/$(LEVEL)_added_benches)

# RELEASE
# The same steps with the release bars, from a checkout without local changes, so that the run
# judges exactly the committed files.
release:
	@changes=$$(git status --porcelain --untracked-files=all); \
	    if [ -n "$$changes" ]; then echo "release: the checkout has local changes:" >&2; echo "$$changes" >&2; exit 1; fi
	@echo "release: commit $$(git rev-parse HEAD)"
	+$(MAKE) --no-print-directory signoff SIGNOFF_OPTIONS=--release

FORCE:
