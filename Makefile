# Quartzite-SGM build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/sgm.toml
FLOORPLAN_CHECK ?= python3 scripts/floorplan_check.py

# Make build/ where a fresh clone lacks it
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi)

# Design facts from design.json
json = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
TOP := $(call json,d["top"])
RTL_FILES := $(call json," ".join(d["files"]))
RTL_INCLUDES := $(call json," ".join(d.get("inc") or []))
CLOCK_PORTS := $(call json," ".join(c["port"] for c in d["clocks"]))
$(if $(TOP),,$(error $(DESIGN_JSON) gives no top module))
BENCH_MODELS := $(wildcard sim/*.sv) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

FUNC_SDC := constraints/sgm_func.sdc
FUNC_SDC_FILES := $(FUNC_SDC) constraints/sgm_common.sdc
SCAN_OUTPUTS := scan_out
SCAN_HOLD := scan_en=0
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL
EQ_THREADS ?= $(THREADS)
EQ_WALL_S ?= 1800
EQ_DIR := build/equivalence

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_BUILD := build/flow
FLOW_STAGES := floorplan place cts route final
FLOW_COMMON := $(filter-out $(FLOW_STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl flow/*.mk))
PLACED_DEF := $(FLOW_BUILD)/place.def
PLACED_NETLIST := $(FLOW_BUILD)/place.v
STAMPS := build/stamps

include tools/tools.mk

.PHONY: synth $(FLOW_STAGES) equivalence equivalence-synth equivalence-place bench early early-synth signoff test FORCE

# Content stamps
# A stamp holds the sha256 of its prerequisites, the tool versions and the period variable
# of the constraints, and is rewritten only when that changes, so a stage is redone for new
# content and never for a new date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(CORE_PERIOD)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha: $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)

$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP), $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	$(run_synthesis) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synth: cells by unit"; cat $(SYNTH_DIR)/units.rpt

# Layout stages, each from the one before
$(STAMPS)/floorplan.sha: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)
$(STAMPS)/place.sha: $(FLOW_BUILD)/floorplan.odb flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)
$(STAMPS)/cts.sha: $(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)
$(STAMPS)/route.sha: $(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)
$(STAMPS)/final.sha: $(FLOW_BUILD)/route.odb flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)

$(FLOW_BUILD)/%.odb: $(STAMPS)/%.sha
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $*, log in $(FLOW_BUILD)/logs/$*.log"
	FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	    $(RUN_PNR) flow/$*.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$*.log

$(FLOW_STAGES): %: $(FLOW_BUILD)/%.odb

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_BUILD)/place.odb
	@test -f $@ || { echo "flow: the placement stage wrote no $@"; exit 1; }

# Equivalence with the RTL, of the synthesized and of the placed netlist
equivalence: equivalence-synth equivalence-place
equivalence-synth: $(EQ_DIR)/synth/passed
equivalence-place: $(EQ_DIR)/place/passed

$(STAMPS)/equivalence-synth.sha: $(NETLIST) $(RTL_FILES) $(EQ_PREPARE) tools/tools.mk FORCE
	$(content_stamp)
$(STAMPS)/equivalence-place.sha: $(PLACED_NETLIST) $(NETLIST) $(RTL_FILES) $(EQ_PREPARE) tools/tools.mk FORCE
	$(content_stamp)

$(EQ_DIR)/synth/passed: $(STAMPS)/equivalence-synth.sha
	@echo "equivalence: $(NETLIST) against the RTL"
	$(call run_equivalence,$(@D),$(NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

$(EQ_DIR)/place/passed: $(STAMPS)/equivalence-place.sha
	@echo "equivalence: $(PLACED_NETLIST) against the RTL"
	$(call run_equivalence,$(@D),$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

# Testbench on the RTL
bench:
	$(call run_bench,build/bench)

# Constraints before routing, on the placed layout and on the synthesized netlist
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff-early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(NETLIST) --out build/signoff-early-synth

# Whole sign-off
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff

# Continuous integration
test:
	@echo "test: sign-off of lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	@echo "test: flow through global placement"
	$(MAKE) --no-print-directory place
	@echo "test: equivalence of the placed netlist"
	$(MAKE) --no-print-directory equivalence-place
	@echo "test: constraints and taps on the placed layout"
	$(MAKE) --no-print-directory early
	@echo "test: floorplan and scan targets"
	$(FLOORPLAN_CHECK) $(PLACED_DEF)
	@echo "test: passed"
