TOP := monviso
BUILD := build

# SOURCES
# RTL files in the order that the design description lists them
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
FUNC_SDC := constraints/$(TOP)_func.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# RESULTS
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
HIER_NETLIST := $(SYNTH_DIR)/$(TOP)_hier.v
EQUIV_DIR ?= $(BUILD)/equiv
EARLY_INPUT ?= $(NETLIST)
EARLY_OUT ?= $(BUILD)/signoff/$(TOP).early

# STAMPS
# A stage depends on a stamp that holds the sha256 of its inputs. The stamp is remade on every
# call but rewritten only when the sums change, so a stage reruns on new content, never on a
# date alone. The argument is a shell command that prints the sums.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# STAGES
include tools/tools.mk
include flow/flow.mk
include flow/route.mk

.PHONY: synth equiv early count FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)

equiv: $(EQUIV_DIR)/equivalent

# CHECKS
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT) -j 4

count: $(NETLIST)
	python3 scripts/cell_count.py $(HIER_NETLIST)
	python3 scripts/vt_share.py $(NETLIST)

FORCE:
