# Quartzite-SGM build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/sgm.toml
# Extra sign-off flags, such as --record after a change that moves the figures
SIGNOFF_FLAGS ?=
# The check also reads the base's region plan, which the ECO revisions keep
FLOORPLAN_CHECK ?= python3 scripts/floorplan_check.py --regions build/flow/regions.tsv

# Make build/ where a fresh clone lacks it
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; elif [ ! -e build ]; then mkdir build; fi)

empty :=
space := $(empty) $(empty)
comma := ,

# Design facts from design.json
json = $(shell python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)
TOP := $(call json,d["top"])
RTL_FILES := $(call json," ".join(d["files"]))
RTL_INCLUDES := $(call json," ".join(d.get("inc") or []))
CLOCK_PORTS := $(call json," ".join(c["port"] for c in d["clocks"]))
$(if $(TOP),,$(error $(DESIGN_JSON) gives no top module))
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_MODELS := $(wildcard sim/*.sv) $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

FUNC_SDC := constraints/sgm_func.sdc
FUNC_SDC_FILES := $(FUNC_SDC) constraints/sgm_common.sdc
SHIFT_SDC := constraints/sgm_shift.sdc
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
# The hand-off script reads the layouts and is no input of a stage
FLOW_COMMON := $(filter-out $(FLOW_STAGES:%=flow/%.tcl) flow/handoff.tcl,$(wildcard flow/*.tcl flow/*.mk))
PLACED_DEF := $(FLOW_BUILD)/place.def
PLACED_NETLIST := $(FLOW_BUILD)/place.v
STAMPS := build/stamps

include tools/tools.mk
FLOW_COMMON += $(PNR_FILES)

.PHONY: synth $(FLOW_STAGES) signoff-base equivalence equivalence-synth equivalence-place bench early early-synth signoff test FORCE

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
# $(1) stamp folder, $(2) build folder, $(3) a derivative's settings, read after the base's,
# $(4) a revision's own netlist in place of the base's, $(5) the stage that the final views
# read, when not the route
define layout_stages
$(1)/floorplan.sha: $(or $(4),$(NETLIST)) flow/floorplan.tcl $(FLOW_COMMON) $(3) $(FUNC_SDC_FILES) FORCE
	$$(content_stamp)
$(1)/place.sha: $(2)/floorplan.odb flow/place.tcl $(FLOW_COMMON) $(3) $(FUNC_SDC_FILES) FORCE
	$$(content_stamp)
$(1)/cts.sha: $(2)/place.odb flow/cts.tcl $(FLOW_COMMON) $(3) $(FUNC_SDC_FILES) $(SHIFT_SDC) FORCE
	$$(content_stamp)
$(1)/route.sha: $(2)/cts.odb flow/route.tcl $(FLOW_COMMON) $(3) $(FUNC_SDC_FILES) $(SHIFT_SDC) FORCE
	$$(content_stamp)
$(1)/final.sha: $(2)/$(or $(5),route).odb flow/final.tcl $(FLOW_COMMON) $(3) $(FUNC_SDC_FILES) $(SHIFT_SDC) scripts/def_to_gds.py FORCE
	$$(content_stamp)

$(2)/%.odb: $(1)/%.sha
	@mkdir -p $(2)/logs
	@echo "flow: $$*, log in $(2)/logs/$$*.log"
	FLOW_BUILD=$(2) FLOW_SETTINGS='$(3)' NETLIST=$(or $(4),$(NETLIST)) FINAL_INPUT=$(or $(5),route) SDC=$(FUNC_SDC) \
	    THREADS=$$(THREADS) $$(RUN_PNR) flow/$$*.tcl 2>&1 | tee $(2)/logs/$$*.log
endef

$(eval $(call layout_stages,$(STAMPS),$(FLOW_BUILD),))

# Targets of a layout made afresh in a folder of its own: its views, each stage, and the
# early sign-off of its placement
# $(1) name, $(2) build folder, $(3) sign-off configuration, $(4) more inputs of the early run
define layout_targets
.PHONY: $(1) $(FLOW_STAGES:%=$(1)-%) early-$(1)

$(1): $(addprefix $(2)/,final.def final.v final.sdc final.gds scan_chains.txt)
$(FLOW_STAGES:%=$(1)-%): $(1)-%: $(2)/%.odb

$(2)/place.def: $(2)/place.odb
	@test -f $$@ || { echo "flow: the placement stage wrote no $$@"; exit 1; }
$(addprefix $(2)/,final.def final.v final.sdc final.gds scan_chains.txt): $(2)/final.odb
	@test -f $$@ || { echo "flow: the final stage wrote no $$@"; exit 1; }

# Constraints and taps on the placed layout
early-$(1): $(2)/place.def $(4)
	signoff run $(3) -j $$(THREADS) --early $$< --out build/signoff-early-$(1)
endef

$(FLOW_STAGES): %: $(FLOW_BUILD)/%.odb

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_BUILD)/place.odb
	@test -f $@ || { echo "flow: the placement stage wrote no $@"; exit 1; }

FINAL_VIEWS := $(addprefix $(FLOW_BUILD)/,final.def final.v final.sdc final.gds scan_chains.txt)
$(FINAL_VIEWS): $(FLOW_BUILD)/final.odb
	@test -f $@ || { echo "flow: the final stage wrote no $@"; exit 1; }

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

# Whole sign-off, its log kept beside the results
# Each revision's own checks leave their output under build/own-checks for the hand-off
OWN_CHECK_LOGS := build/own-checks

# Revisions are signed off one after the other, the base first.
signoff: signoff-base
	@mkdir -p $(OWN_CHECK_LOGS)/base $(ECO_REVISIONS:%=$(OWN_CHECK_LOGS)/%)
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(OWN_CHECK_LOGS)/base/own-checks.log
	$(MAKE) --no-print-directory signoff-ghz
	$(MAKE) --no-print-directory own-checks-ghz 2>&1 | tee $(OWN_CHECK_LOGS)/ghz/own-checks.log
	$(MAKE) --no-print-directory signoff-1100
	$(MAKE) --no-print-directory own-checks-1100 2>&1 | tee $(OWN_CHECK_LOGS)/1100/own-checks.log
	$(MAKE) --no-print-directory signoff-tolerance
	$(MAKE) --no-print-directory own-checks-tolerance 2>&1 | tee $(OWN_CHECK_LOGS)/tolerance/own-checks.log
	$(MAKE) --no-print-directory signoff-compact
	@mkdir -p $(OWN_CHECK_LOGS)/compact
	$(MAKE) --no-print-directory own-checks-compact 2>&1 | tee $(OWN_CHECK_LOGS)/compact/own-checks.log
	$(MAKE) --no-print-directory signoff-compact-reset
	@mkdir -p $(OWN_CHECK_LOGS)/compact_reset
	$(MAKE) --no-print-directory own-checks-compact-reset 2>&1 | tee $(OWN_CHECK_LOGS)/compact_reset/own-checks.log
	$(MAKE) --no-print-directory signoff-low-power
	@mkdir -p $(OWN_CHECK_LOGS)/low_power
	$(MAKE) --no-print-directory own-checks-low-power 2>&1 | tee $(OWN_CHECK_LOGS)/low_power/own-checks.log
	$(MAKE) --no-print-directory signoff-low_power_ghz
	$(MAKE) --no-print-directory own-checks-low_power_ghz 2>&1 | tee $(OWN_CHECK_LOGS)/low_power_ghz/own-checks.log
	$(MAKE) --no-print-directory signoff-d16
	@mkdir -p $(OWN_CHECK_LOGS)/d16
	$(MAKE) --no-print-directory own-checks-d16 2>&1 | tee $(OWN_CHECK_LOGS)/d16/own-checks.log
	$(MAKE) --no-print-directory signoff-d16_ghz
	@mkdir -p $(OWN_CHECK_LOGS)/d16_ghz
	$(MAKE) --no-print-directory own-checks-d16_ghz 2>&1 | tee $(OWN_CHECK_LOGS)/d16_ghz/own-checks.log
	$(MAKE) --no-print-directory clock-tree 2>&1 | tee $(OWN_CHECK_LOGS)/clock-tree.log
	for rev in base $(ECO_REVISIONS) compact compact_reset low_power; do cp $(OWN_CHECK_LOGS)/clock-tree.log $(OWN_CHECK_LOGS)/$$rev/clock-tree.log; done
	$(MAKE) --no-print-directory hold-buffers

signoff-base: $(FINAL_VIEWS)
	@mkdir -p build/signoff-logs
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff 2>&1 | tee build/signoff-logs/signoff.log

# Continuous integration
# Revisions with a bench on their patched sources, and revisions laid out through placement
CI_BENCH_REVISIONS := tolerance compact_reset low_power d16
CI_LAYOUT_REVISIONS := compact low_power d16
compact_PLACED_DEF = $(COMPACT_BUILD)/place.def
low_power_PLACED_DEF = $(LOW_POWER_DIR)/place.def
d16_PLACED_DEF = $(D16_DIR)/place.def

# $(1) revision
define ci_bench
	@echo "test: bench of the $($(1)_LABEL) on its patched sources"
	$(MAKE) --no-print-directory $(subst _,-,$(1))-source
	signoff run $($(1)_SIGNOFF_CONFIG) -j $(THREADS) --only design,bench --out build/signoff-ci-$(subst _,-,$(1))

endef

define ci_layout
	@echo "test: the $($(1)_LABEL)'s flow through global placement"
	$(MAKE) --no-print-directory $(subst _,-,$(1))-place
	@echo "test: the $($(1)_LABEL)'s constraints and taps on its placed layout"
	$(MAKE) --no-print-directory early-$(subst _,-,$(1))
	@echo "test: the $($(1)_LABEL)'s floorplan, region, spare and scan targets"
	$(call $(1)_floorplan_check,$($(1)_PLACED_DEF))

endef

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
	$(foreach revision,$(CI_BENCH_REVISIONS),$(call ci_bench,$(revision)))
	@echo "test: the low-power revision in step with the base, the derivative with its reference, and planted differences caught"
	$(MAKE) --no-print-directory lockstep lockstep-fault lockstep-d16 lockstep-d16-fault
	@echo "test: the derivative's four-state reset test, seen to stop a failing run at its log's cap"
	$(MAKE) --no-print-directory reset-xcheck-d16-fault
	@echo "test: the compact derivative's region budget, seen to stop an over-full floorplan"
	$(MAKE) --no-print-directory compact-region-fault
	$(foreach revision,$(CI_LAYOUT_REVISIONS),$(call ci_layout,$(revision)))
	@echo "test: passed"

# ---------------------------------------------------------------------------
# Own checks after sign-off
# ---------------------------------------------------------------------------

.PHONY: own-checks scan-shift scan-shift-faults vt-share reset-xcheck

FINAL_NETLIST := $(FLOW_BUILD)/final.v
FINAL_DEF := $(FLOW_BUILD)/final.def
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_LIST ?= $(FLOW_BUILD)/scan_chains.txt
VT_LAYOUT ?= $(FINAL_NETLIST)
SCAN_CHAINS := core_clk:7,reg_clk:1
SLVT_LIMIT_PCT := 35
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

MACRO_MODELS ?= $(wildcard sim/*.sv)

# $(1) netlist, $(2) output folder, $(3) more options
scan_shift = python3 scripts/scan_shift.py $(1) --design $(DESIGN_JSON) --chains $(SCAN_CHAINS) \
    --cell-models $(KIT_CELL_MODELS) --macro-models $(MACRO_MODELS) --out $(2) $(3) -- $(SCAN_SIMULATOR)

own-checks: scan-shift vt-share reset-xcheck
	$(FLOORPLAN_CHECK) $(FINAL_DEF)
	@echo "own-checks: passed"

scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),build/scan-shift,$(addprefix --chain-list ,$(SCAN_CHAIN_LIST)))

# Each fault must make the scan shift fail, and for the reason it was made for
SCAN_FAULTS := swap-si:'scan flops are on no chain' tie-se:'scan: chain [0-9]+: [0-9]+ of [0-9]+ bits checked'

scan-shift-faults:
	@for entry in $(SCAN_FAULTS); do \
	    fault=$${entry%%:*}; reason=$${entry#*:}; log=build/scan-shift-faults/$$fault.log; \
	    mkdir -p build/scan-shift-faults; echo "scan-shift-faults: $$fault, log in $$log"; \
	    if $(call scan_shift,$(SCAN_NETLIST),build/scan-shift-faults/$$fault,--mutate $$fault) > $$log 2>&1; then \
	        echo "scan-shift-faults: FAILED, the $$fault fault passed"; exit 1; \
	    fi; \
	    grep -E "$$reason" $$log || { echo "scan-shift-faults: FAILED, $$fault failed for another reason"; tail -n 5 $$log; exit 1; }; \
	done
	@echo "scan-shift-faults: passed, every fault was caught"

vt-share:
	python3 scripts/vt_share.py $(VT_LAYOUT) --design $(DESIGN_JSON) --slvt-limit $(SLVT_LIMIT_PCT)

# Clock tree of every revision on sign-off's parasitics, one session a mode and corner
# The skew limits are the hold budget of one scan hop at each corner, the insertion limit a
# share of each clock's functional period, and the SRAM lead what their read paths allow,
# as the specification's timing plan derives them.
.PHONY: clock-tree
CLOCK_TREE_DIR ?= build/clock-tree
CLOCK_TREE_LAYOUTS ?= base:$(FLOW_BUILD)/final.odb:build/signoff/parasitics:1041.6 \
    $(foreach rev,$(ECO_REVISIONS),$(rev):$(call eco_file,$(rev),.odb):$($(rev)_SIGNOFF)/parasitics:$($(rev)_PERIOD_PS)) \
    compact:$(COMPACT_BUILD)/final.odb:$(compact_SIGNOFF)/parasitics:1041.6 \
    compact_reset:$(COMPACT_RESET_LAYOUT).odb:$(compact_reset_SIGNOFF)/parasitics:1041.6 \
    low_power:$(LOW_POWER_DIR)/final.odb:$(low_power_SIGNOFF)/parasitics:1041.6
CLOCK_SKEW_LIMITS_PS ?= ss:55 tt:33 ff:19
CLOCK_LATENCY_SHARE_PCT ?= 40
CLOCK_SRAM_LEAD_PS ?= 100
# sram-on-root hangs one SRAM clock pin on the clock root, which must fail
CLOCK_TREE_FAULT ?=

clock-tree:
	python3 scripts/clock_tree.py $(addprefix --layout ,$(CLOCK_TREE_LAYOUTS)) \
	    --mode func:$(FUNC_SDC) --mode shift:$(SHIFT_SDC) --skew-limit $(CLOCK_SKEW_LIMITS_PS) \
	    --latency-share $(CLOCK_LATENCY_SHARE_PCT) --sram-lead $(CLOCK_SRAM_LEAD_PS) --design $(DESIGN_JSON) --out $(CLOCK_TREE_DIR) \
	    $(addprefix --fault ,$(CLOCK_TREE_FAULT)) -- $(RUN_PNR)

# Hold buffers of each revision by the pins that they pad
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(OWN_CHECK_LOGS)
	python3 scripts/hold_buffers.py $(FINAL_NETLIST) --tsv $(OWN_CHECK_LOGS)/hold_buffers_base.tsv
	$(foreach rev,$(ECO_REVISIONS),python3 scripts/hold_buffers.py $(call eco_file,$(rev),.v) \
	    --tsv $(OWN_CHECK_LOGS)/hold_buffers_$(rev).tsv;)
	python3 scripts/hold_buffers.py $(COMPACT_BUILD)/final.v --tsv $(OWN_CHECK_LOGS)/hold_buffers_compact.tsv
	python3 scripts/hold_buffers.py $(COMPACT_RESET_LAYOUT).v --tsv $(OWN_CHECK_LOGS)/hold_buffers_compact_reset.tsv
	python3 scripts/hold_buffers.py $(LOW_POWER_DIR)/final.v --tsv $(OWN_CHECK_LOGS)/hold_buffers_low_power.tsv

# Cause of the hold buffers of a layout: for each padded end, the registers that launch and
# capture it, their clock arrivals at FF, the hold time and the delay that the buffers add
HOLD_CAUSE_DIR ?= build/hold-cause
HOLD_CAUSE_LAYOUTS ?= base:$(FLOW_BUILD)/final low_power:$(LOW_POWER_DIR)/final
# A derivative's settings files, for layouts on other SRAMs
HOLD_CAUSE_SETTINGS ?=
.PHONY: hold-cause
hold-cause:
	@for entry in $(HOLD_CAUSE_LAYOUTS); do \
	    name=$${entry%%:*}; layout=$${entry#*:}; mkdir -p $(HOLD_CAUSE_DIR)/$$name; \
	    echo "hold-cause: $$name from $$layout.odb, log in $(HOLD_CAUSE_DIR)/$$name.log"; \
	    FLOW_SETTINGS='$(HOLD_CAUSE_SETTINGS)' HOLD_CAUSE_LAYOUT=$$layout.odb HOLD_CAUSE_SPEF=$$layout.spef HOLD_CAUSE_SDC=$(FUNC_SDC) \
	    HOLD_CAUSE_CORNER=ff \
	        HOLD_CAUSE_OUT=$(HOLD_CAUSE_DIR)/$$name $(RUN_PNR) scripts/hold_cause.tcl > $(HOLD_CAUSE_DIR)/$$name.log 2>&1 \
	        || { tail -n 5 $(HOLD_CAUSE_DIR)/$$name.log; echo "hold-cause: $$name failed"; exit 1; }; \
	    python3 scripts/hold_cause.py $(HOLD_CAUSE_DIR)/$$name/ends.tsv || exit 1; \
	done

RESET_XCHECK_BENCH ?= tests/reset_xcheck_tb.sv
RESET_XCHECK_DIR ?= build/reset-xcheck
RESET_XCHECK_LOG := $(RESET_XCHECK_DIR)/simulation.log

# Cap the log
# A model's assertion can fire in every cycle of a failing run, which once wrote 11 GB in
# the 600 s limit, and the simulator keeps running when its output is cut. So the log's size
# is polled, a run that reaches the cap is stopped and fails, and the log is cut back to
# whole lines under the cap and ends with the target's own verdict, since the bench's was
# never written. A passing run writes under a kilobyte.
RESET_XCHECK_LOG_BYTES ?= 1000000
RESET_XCHECK_CAPPED = reset-xcheck: FAILED, the run was stopped when its log reached the cap of $(RESET_XCHECK_LOG_BYTES) bytes

reset-xcheck:
	@mkdir -p $(RESET_XCHECK_DIR)
	@echo "reset-xcheck: log in $(RESET_XCHECK_LOG)"
	@: > $(RESET_XCHECK_LOG); timeout 600 $(run_reset_xcheck) >> $(RESET_XCHECK_LOG) 2>&1 & simulation=$$!; capped=0; status=0; \
	while kill -0 $$simulation 2> /dev/null; do \
	    if [ "$$(stat -c %s $(RESET_XCHECK_LOG))" -ge $(RESET_XCHECK_LOG_BYTES) ]; then capped=1; kill $$simulation; break; fi; \
	    sleep 1; \
	done; \
	wait $$simulation || status=$$?; \
	if [ $$capped = 1 ]; then \
	    truncate -s $$(( $(RESET_XCHECK_LOG_BYTES) - 200 )) $(RESET_XCHECK_LOG); sed -i '$$d' $(RESET_XCHECK_LOG); \
	    echo "$(RESET_XCHECK_CAPPED)" >> $(RESET_XCHECK_LOG); head -n 10 $(RESET_XCHECK_LOG); \
	    echo "$(RESET_XCHECK_CAPPED)"; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then tail -n 20 $(RESET_XCHECK_LOG); echo "reset-xcheck: FAILED, exit status $$status"; exit 1; fi
	@grep -v '^\s*$$' $(RESET_XCHECK_LOG) | tail -n 6
	@test "$$(grep -v '^\s*$$' $(RESET_XCHECK_LOG) | tail -n 1)" = "BENCH PASS" \
	    || { echo "reset-xcheck: FAILED, the last line is not BENCH PASS"; exit 1; }

# Long bench runs, outside the 40 s that sign-off allows the bench
# REGIONS wraps only after 65,536 regions. The run takes the rest of the bench from design.json.
BENCH_LONG_RUN := +test=regions_wrap +seed=1
BENCH_LONG_DIR := build/bench-long
BENCH_LONG_SOURCE := $(DESIGN_JSON)

.PHONY: bench-long
own-checks: bench-long

bench-long: DESIGN_JSON = $(BENCH_LONG_DIR)/design.json
bench-long:
	@mkdir -p $(BENCH_LONG_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [sys.argv[2]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(BENCH_LONG_SOURCE) '$(BENCH_LONG_RUN)' $(DESIGN_JSON)
	$(call run_bench,$(BENCH_LONG_DIR))

# ---------------------------------------------------------------------------
# Timing ECOs: the 1.0 GHz and 1.1 GHz revisions
# ---------------------------------------------------------------------------

# Each revision is a timing ECO of the routed 960 MHz layout, with the base's placement,
# pins and clock tree. eco/timing_eco.tcl makes both; a revision's script gives its period
# and the stem of its files.
ECO_REVISIONS := ghz 1100 tolerance
ECO_CHANGE_LIMIT_PCT := 3

ghz_LABEL := 1.0 GHz revision
ghz_ECO_BUILD := build/eco
ghz_ECO_NAME := ghz
ghz_ECO_SCRIPT := eco/ghz.tcl
ghz_PERIOD_PS := 1000
ghz_SIGNOFF_CONFIG ?= signoff/sgm_ghz.toml
ghz_SIGNOFF ?= build/signoff-ghz
ghz_SIGNOFF_LOG ?= build/signoff-logs/signoff-ghz.log

1100_LABEL := 1.1 GHz revision
1100_ECO_BUILD := build/eco-1100
1100_ECO_NAME := sgm_1100
1100_ECO_SCRIPT := eco/sgm_1100.tcl
1100_PERIOD_PS := 909.1
1100_SIGNOFF_CONFIG ?= signoff/sgm_1100.toml
1100_SIGNOFF ?= build/signoff-1100
1100_SIGNOFF_LOG ?= build/signoff-logs/signoff-1100.log

# A revision's timing steps start from final.odb and final.spef in its start folder, the
# base's for the timing ECOs. Its equivalence and own checks take its RTL, synthesized
# netlist and scan chain list.
$(foreach rev,ghz 1100,$(eval $(rev)_START := $(FLOW_BUILD)) $(eval $(rev)_RTL := $(RTL_FILES)) \
    $(eval $(rev)_REFERENCE := $(NETLIST)) $(eval $(rev)_STAGES := $(SYNTH_DIR)/stages) \
    $(eval $(rev)_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt))

# The check-tolerance revision is a functional ECO: a logic stage patches the routed base
# from the patched RTL's netlist, and the timing steps start from its layout.
TOLERANCE_DIR := build/eco-tolerance
TOLERANCE_SOURCE := $(TOLERANCE_DIR)/source
TOLERANCE_PATCHES := $(sort $(wildcard eco/sgm_tolerance_*.patch))
TOLERANCE_DESIGN := $(TOLERANCE_DIR)/design.json
TOLERANCE_RTL_FILES := $(RTL_FILES:%=$(TOLERANCE_SOURCE)/%)
TOLERANCE_SYNTH_DIR := $(TOLERANCE_DIR)/synth
TOLERANCE_NETLIST := $(TOLERANCE_SYNTH_DIR)/$(TOP).v
TOLERANCE_BENCH_MODELS = $(patsubst sim/%,$(TOLERANCE_SOURCE)/sim/%,$(BENCH_MODELS))
TOLERANCE_EDIT := $(TOLERANCE_DIR)/edit

tolerance_LABEL := check-tolerance revision
tolerance_ECO_BUILD := $(TOLERANCE_DIR)
tolerance_ECO_NAME := sgm_tolerance
tolerance_ECO_SCRIPT := eco/sgm_tolerance_timing.tcl
tolerance_PERIOD_PS := 1041.6
tolerance_SIGNOFF_CONFIG ?= signoff/sgm_tolerance.toml
tolerance_SIGNOFF ?= build/signoff-tolerance
tolerance_SIGNOFF_LOG ?= build/signoff-logs/signoff-tolerance.log
tolerance_START := $(TOLERANCE_EDIT)
tolerance_RTL := $(TOLERANCE_RTL_FILES)
tolerance_REFERENCE := $(TOLERANCE_NETLIST)
tolerance_STAGES := $(TOLERANCE_SYNTH_DIR)/stages
tolerance_CHAINS ?= $(TOLERANCE_DIR)/scan_chains.txt
tolerance_OWN_EXTRA = reset-xcheck RTL_FILES="$(TOLERANCE_RTL_FILES)" BENCH_MODELS="$(TOLERANCE_BENCH_MODELS)" \
    RESET_XCHECK_BENCH=$(TOLERANCE_SOURCE)/tests/reset_xcheck_tb.sv

eco_file = $($(1)_ECO_BUILD)/$($(1)_ECO_NAME)$(2)

.PHONY: eco eco-changes equivalence-eco $(foreach rev,$(ECO_REVISIONS),eco-$(rev) eco-changes-$(rev) \
    signoff-$(rev) own-checks-$(rev) equivalence-eco-$(rev))

eco: $(ECO_REVISIONS:%=eco-%)
eco-changes: $(ECO_REVISIONS:%=eco-changes-%)
equivalence-eco: $(ECO_REVISIONS:%=equivalence-eco-%)

# $(1) revision
# The ECO rebuilds when the routed base or its scripts change. Its changed standard cells
# are counted against the base, as a share of its cells. Its netlist holds the fill cells,
# which carry no logic, as the taps do. The own checks trace the scan chains through its
# netlist and count its flavours.
define eco_revision
$(STAMPS)/eco-$(1).sha: $($(1)_START)/final.odb $($(1)_ECO_SCRIPT) eco/timing_eco.tcl $(FLOW_COMMON) $($(1)_SETTINGS) \
    $(FUNC_SDC_FILES) $(SHIFT_SDC) scripts/def_to_gds.py FORCE
	$$(content_stamp)

$(call eco_file,$(1),.odb): $(STAMPS)/eco-$(1).sha
	@mkdir -p $($(1)_ECO_BUILD)/logs
	@echo "eco: $($(1)_LABEL) from $($(1)_START)/final.odb, log in $($(1)_ECO_BUILD)/logs/$($(1)_ECO_NAME).log"
	FLOW_BUILD=$($(1)_START) $(if $($(1)_SETTINGS),FLOW_SETTINGS='$($(1)_SETTINGS)') ECO_BUILD=$($(1)_ECO_BUILD) \
	    NETLIST=$(NETLIST) SDC=$(FUNC_SDC) THREADS=$$(THREADS) \
	    $$(RUN_PNR) $($(1)_ECO_SCRIPT) 2>&1 | tee $($(1)_ECO_BUILD)/logs/$($(1)_ECO_NAME).log

$(foreach view,.def .v .spef .sdc .gds _changes.txt,$(call eco_file,$(1),$(view))): $(call eco_file,$(1),.odb)
	@test -f $$@ || { echo "eco: the $(1) ECO wrote no $$@"; exit 1; }

eco-$(1): $(call eco_file,$(1),.odb)

eco-changes-$(1): $(or $($(1)_CHANGE_BASE),$(FLOW_BUILD)/final.def) $(call eco_file,$(1),.def)
	python3 scripts/eco_changes.py $(or $($(1)_CHANGE_BASE),$(FLOW_BUILD)/final.def) $(call eco_file,$(1),.def) \
	    --limit $(ECO_CHANGE_LIMIT_PCT) --list $($(1)_ECO_BUILD)/changes.tsv

signoff-$(1): $(foreach view,.def .v .spef .sdc .gds _changes.txt,$(call eco_file,$(1),$(view)))
	@mkdir -p build/signoff-logs
	signoff run $($(1)_SIGNOFF_CONFIG) -j $$(THREADS) $$(SIGNOFF_FLAGS) --out $($(1)_SIGNOFF) 2>&1 | tee $($(1)_SIGNOFF_LOG)

own-checks-$(1): $(call eco_file,$(1),.v) $(call eco_file,$(1),.def) $($(1)_CHAINS)
	$$(MAKE) --no-print-directory eco-changes-$(1)
	$$(MAKE) --no-print-directory equivalence-eco-$(1)
	$$(MAKE) --no-print-directory scan-shift vt-share SCAN_NETLIST=$(call eco_file,$(1),.v) VT_LAYOUT=$(call eco_file,$(1),.v) \
	    SCAN_CHAIN_LIST=$($(1)_CHAINS) $($(1)_SCAN_ARGS)
	$$(FLOORPLAN_CHECK) $(call eco_file,$(1),.def) $($(1)_FLOORPLAN_ARGS)
	$(if $($(1)_OWN_EXTRA),$$(MAKE) --no-print-directory $($(1)_OWN_EXTRA))
	@echo "own-checks-$(1): passed"

equivalence-eco-$(1): $(EQ_DIR)/eco-$(1)/passed

$(STAMPS)/equivalence-eco-$(1).sha: $(call eco_file,$(1),.v) $($(1)_REFERENCE) $($(1)_RTL) $(EQ_PREPARE) tools/tools.mk FORCE
	$$(content_stamp)

$(EQ_DIR)/eco-$(1)/passed: PHYSICAL_CELLS += $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
$(EQ_DIR)/eco-$(1)/passed: RTL_FILES = $($(1)_RTL)
$(EQ_DIR)/eco-$(1)/passed: $(STAMPS)/equivalence-eco-$(1).sha
	@echo "equivalence: $(call eco_file,$(1),.v) against the RTL"
	$$(call run_equivalence,$$(@D),$(call eco_file,$(1),.v),$($(1)_STAGES))
	@touch $$@
endef

$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_revision,$(rev))))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each revision gets a folder that chip integration can use without this repository: the
# views, constraints that stand alone, the scan chains, the results of its sign-off run and
# a manifest. It is assembled beside the last folder and replaces it once every check passed.
# Nothing is rebuilt here, so a view that is missing or empty stops the target.
HANDOFF_TARGETS := $(addprefix handoff-,base ghz 1100 tolerance compact compact_reset low_power low_power_ghz d16 \
    d16_ghz)
.PHONY: handoff $(HANDOFF_TARGETS) handoff-check-faults
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
OWN_CHECKS_DIR ?= build/own-checks
HANDOFF_TIMING_BOUND_PS ?= 3
VIEW_CORNERS := ss tt ff

# Timer of the fresh sessions
# The router's timer counts a budget from the early clock arrival at its reference pin,
# which put the port paths 18 to 31 ps off sign-off, so OpenSTA times the folders.
HANDOFF_TIMER ?= sta -exit -no_splash -threads 4

# Inputs of each revision
# The 1.0 GHz ECO keeps every flop and chain, so its folder takes the base's chain list,
# which the hand-off traces again through the ECO netlist.
base_LABEL := 960 MHz revision
base_LAYOUT ?= $(FLOW_BUILD)/final
base_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
base_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
base_SIGNOFF ?= build/signoff
base_SIGNOFF_LOG ?= build/signoff-logs/signoff.log
base_ECO :=

ghz_LAYOUT ?= $(call eco_file,ghz)
ghz_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
ghz_ECO ?= eco/ghz.tcl eco/timing_eco.tcl $(call eco_file,ghz,_changes.txt) $(ghz_ECO_BUILD)/changes.tsv

1100_LAYOUT ?= $(call eco_file,1100)
1100_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
1100_ECO ?= eco/sgm_1100.tcl eco/timing_eco.tcl $(call eco_file,1100,_changes.txt) $(1100_ECO_BUILD)/changes.tsv

# The check-tolerance folder takes its own chain list, and its ECO holds the patches, both
# stages' scripts, the changed cones and the logic stage's record.
tolerance_LAYOUT ?= $(call eco_file,tolerance)
tolerance_ECO ?= $(TOLERANCE_PATCHES) eco/sgm_tolerance.tcl eco/sgm_tolerance_timing.tcl eco/timing_eco.tcl \
    $(TOLERANCE_CONES)/cones.rpt $(TOLERANCE_EDIT)/reports/edit.txt $(call eco_file,tolerance,_changes.txt) \
    $(tolerance_ECO_BUILD)/changes.tsv

HANDOFF_NEW = $(HANDOFF_DIR)/$*.new
HANDOFF_LOGS = $(HANDOFF_WORK)/$*
HANDOFF_SPEF = $($*_SIGNOFF)/parasitics/SS.spef
# A derivative on other SRAMs or under another top reads its own layout settings
HANDOFF_SETTINGS ?=
handoff_session = VIEW_DIR=$(HANDOFF_NEW) VIEW_WORK=$(HANDOFF_LOGS) VIEW_DEF=$($*_LAYOUT).def \
    VIEW_SPEF=$(HANDOFF_SPEF) FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS='$(HANDOFF_SETTINGS)' $(RUN_PNR) flow/handoff.tcl
handoff_signoff = --revision $* --label "$($*_LABEL)" --top $(TOP) --report $($*_SIGNOFF)/report.json \
    --signoff-log $($*_SIGNOFF_LOG) --config $($*_SIGNOFF_CONFIG) --own-checks $(OWN_CHECKS_DIR)/$* \
    --signed $$(cut -f2 $(HANDOFF_LOGS)/modes.tsv) --sources $(filter-out build/%,$($*_ECO)) \
    --bound $(HANDOFF_TIMING_BOUND_PS) --power-up-order $(or $($*_POWER_UP_ORDER),required) --pending signoff/pending

handoff: $(HANDOFF_TARGETS)

$(HANDOFF_TARGETS): handoff-%:
	@echo "handoff: $*, the $($*_LABEL), into $(HANDOFF_DIR)/$*"
	@for file in $(addprefix $($*_LAYOUT),.gds .v .def) $($*_CHAINS) $($*_SIGNOFF_CONFIG) $($*_SIGNOFF)/report.json \
	    $($*_SIGNOFF_LOG) $(addprefix $($*_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef) $($*_ECO); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@ls $(OWN_CHECKS_DIR)/$*/*.log > /dev/null 2>&1 \
	    || { echo "handoff: $(OWN_CHECKS_DIR)/$* is missing or holds no own-check logs"; exit 1; }
	@cmp -s $(HANDOFF_SPEF) $($*_SIGNOFF)/parasitics/TT.spef && cmp -s $(HANDOFF_SPEF) $($*_SIGNOFF)/parasitics/FF.spef \
	    || { echo "handoff: sign-off extracted the corners apart, so one SPEF cannot serve them all"; exit 1; }
	@rm -rf $(HANDOFF_NEW) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_NEW)/checks $(HANDOFF_LOGS)
	@python3 scripts/handoff_modes.py $($*_SIGNOFF_CONFIG) > $(HANDOFF_LOGS)/modes.tsv

	@echo "handoff: layout, netlist, parasitics and scan chains"
	@cp $($*_LAYOUT).gds $(HANDOFF_NEW)/$(TOP).gds
	@cp $($*_LAYOUT).v $(HANDOFF_NEW)/$(TOP).v
	@cp $($*_LAYOUT).def $(HANDOFF_NEW)/$(TOP).def
	@cp $(HANDOFF_SPEF) $(HANDOFF_NEW)/$(TOP).spef
	@cp $($*_CHAINS) $(HANDOFF_NEW)/scan_chains.txt
	@$(if $($*_ECO),mkdir -p $(HANDOFF_NEW)/eco && cp $($*_ECO) $(HANDOFF_NEW)/eco/)
	@echo "handoff: views and results against sign-off run $($*_SIGNOFF)/report.json"
	@python3 scripts/handoff_manifest.py $(HANDOFF_NEW) $(handoff_signoff) --check-only

	@while IFS=$$'\t' read -r mode files variables; do \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(HANDOFF_LOGS)/constraints_$${mode}_$$corner.log; \
	        echo "handoff: $$mode constraints at $$corner from $$files, log in $$log"; \
	        env $$variables VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC="$$files" $(handoff_session) > $$log 2>&1 \
	            || { tail -n 5 $$log; echo "handoff: the $$mode constraints at $$corner failed"; exit 1; }; \
	        python3 scripts/handoff_sdc.py $(HANDOFF_LOGS)/written_$${mode}_$$corner.sdc --source $$files \
	            --label "$($*_LABEL)" --corner $$corner -o $(HANDOFF_NEW)/$(TOP)_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done < $(HANDOFF_LOGS)/modes.tsv

	@IFS=$$'\t' read -r mode files variables < $(HANDOFF_LOGS)/modes.tsv; \
	for corner in $(VIEW_CORNERS); do \
	    echo "handoff: $$mode timing model at $$corner, log in $(HANDOFF_LOGS)/model_$$corner.log"; \
	    env $$variables VIEW_CORNER=$$corner VIEW_SDC="$$files" $(handoff_session) > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 \
	        || { tail -n 5 $(HANDOFF_LOGS)/model_$$corner.log; echo "handoff: the model at $$corner failed"; exit 1; }; \
	done
	@for view in $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_%.lib); do \
	    test -s $(HANDOFF_NEW)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done

	python3 scripts/handoff_check.py $(HANDOFF_NEW) --top $(TOP) | tee $(HANDOFF_NEW)/checks/views.txt
	python3 scripts/handoff_chains.py $(HANDOFF_NEW)/scan_chains.txt --netlist $(HANDOFF_NEW)/$(TOP).v --top $(TOP) \
	    --clocks $(SCAN_CHAINS) | tee $(HANDOFF_NEW)/checks/scan_chains.txt
	python3 scripts/handoff_timing.py $(HANDOFF_NEW) --report $($*_SIGNOFF)/report.json --liberty $(HANDOFF_LOGS)/liberty \
	    --modes $$(cut -f1 $(HANDOFF_LOGS)/modes.tsv) --corners $(VIEW_CORNERS) --top $(TOP) --bound $(HANDOFF_TIMING_BOUND_PS) \
	    --work $(HANDOFF_LOGS)/timing --table $(HANDOFF_NEW)/checks/timing.tsv -- $(HANDOFF_TIMER) \
	    | tee $(HANDOFF_NEW)/checks/timing.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_NEW) $(handoff_signoff) --timing $(HANDOFF_NEW)/checks/timing.tsv

	@rm -rf $(HANDOFF_DIR)/$* && mv $(HANDOFF_NEW) $(HANDOFF_DIR)/$*
	@echo "handoff: $* written to $(HANDOFF_DIR)/$*"

# Each fault changes one pin in a copy of a view, and the check must fail for that reason
HANDOFF_FAULT_REVISION ?= ghz
HANDOFF_FAULTS := lef-drop:'is in the DEF and not in the LEF' lef-layer:'in the LEF and on .* in the DEF' \
    lib-rename:'of the netlist has no pin' lib-width:'bits .* in the netlist'

handoff-check-faults:
	@for entry in $(HANDOFF_FAULTS); do \
	    fault=$${entry%%:*}; reason=$${entry#*:}; log=$(HANDOFF_WORK)/faults/$$fault.log; \
	    mkdir -p $(HANDOFF_WORK)/faults; echo "handoff-check-faults: $$fault, log in $$log"; \
	    if python3 scripts/handoff_check.py $(HANDOFF_DIR)/$(HANDOFF_FAULT_REVISION) --top $(TOP) --fault $$fault > $$log 2>&1; then \
	        echo "handoff-check-faults: FAILED, the $$fault fault passed"; exit 1; \
	    fi; \
	    grep -E "$$reason" $$log || { echo "handoff-check-faults: FAILED, $$fault failed for another reason"; tail -n 5 $$log; exit 1; }; \
	done
	@echo "handoff-check-faults: passed, every fault was caught"

# ---------------------------------------------------------------------------
# Functional ECO: the check-tolerance revision
# ---------------------------------------------------------------------------

# The revision's RTL, model and tests are patches on a copy of the frozen sources, so the
# base and its timing ECOs still build from the committed files alone. The copy regenerates
# its cases from its own model, and the revision's design file points into the copy.

# $(1) revision, $(2) prefix of its variables, $(3) label, $(4) options of the case check
PATCHED_COPIED := design.json rtl tests model sim

define patched_revision
.PHONY: $(1)-source synth-$(1) bench-$(1)

$(1)-source: $$($(2)_DESIGN)
synth-$(1): $$($(2)_NETLIST)

$$(STAMPS)/$(1)-source.sha: $$($(2)_PATCHES) $$(shell find $$(PATCHED_COPIED) -type f) scripts/revision_design.py FORCE
	$$(content_stamp)

$$($(2)_DESIGN): $$(STAMPS)/$(1)-source.sha
	@echo "$(1): patched copy of the sources in $$($(2)_SOURCE)"
	@rm -rf $$($(2)_SOURCE) && mkdir -p $$($(2)_SOURCE)
	@cp -r $$(PATCHED_COPIED) $$($(2)_SOURCE)/
	@for patch in $$($(2)_PATCHES); do \
	    echo "$(1): applying $$$$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $$($(2)_SOURCE) < $$$$patch; \
	done
	@echo "$(1): cases from the patched model, log in $$($(2)_DIR)/cases.log"
	@rm -rf $$($(2)_SOURCE)/tests/cases
	@python3 $$($(2)_SOURCE)/tests/gen_cases.py --out $$($(2)_SOURCE)/tests/cases > $$($(2)_DIR)/cases.log
	@echo "$(1): the base's cases may differ only as the revision allows, list in $$($(2)_DIR)/case_changes.txt"
	@python3 scripts/revision_cases.py tests/cases $$($(2)_SOURCE)/tests/cases $(4) \
	    > $$($(2)_DIR)/case_changes.txt || { tail -n 3 $$($(2)_DIR)/case_changes.txt; exit 1; }
	@tail -n 2 $$($(2)_DIR)/case_changes.txt
	python3 scripts/revision_design.py $$($(2)_SOURCE)/design.json --prefix $$($(2)_SOURCE) -o $$@

$$($(2)_RTL_FILES): $$($(2)_DESIGN) ;

# Synthesis of the patched RTL, with the base's script and settings
$$(STAMPS)/$(1)-synth.sha: $$($(2)_RTL_FILES) $$(FUNC_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$$(content_stamp)

$$($(2)_NETLIST): RTL_FILES = $$($(2)_RTL_FILES)
$$($(2)_NETLIST): SYNTH_DIR = $$($(2)_SYNTH_DIR)
$$($(2)_NETLIST): $$(STAMPS)/$(1)-synth.sha
	@mkdir -p $$(SYNTH_DIR)
	@echo "synth: $$(TOP) of the $(3), log in $$(SYNTH_DIR)/synth.log"
	$$(run_synthesis) 2>&1 | tee $$(SYNTH_DIR)/synth.log

# Testbench on the patched RTL
bench-$(1): DESIGN_JSON = $$($(2)_DESIGN)
bench-$(1): BENCH_MODELS := $$($(2)_BENCH_MODELS)
bench-$(1): $$($(2)_DESIGN)
	$$(call run_bench,build/bench-$(1))
endef

$(eval $(call patched_revision,tolerance,TOLERANCE,check-tolerance revision,--revision-id 2 --register 0x20 --field 3))

# Changed register cones, from the two synthesized netlists and the routed base
TOLERANCE_CONES := $(TOLERANCE_DIR)/cones
TOLERANCE_PATCH_LIST := $(TOLERANCE_CONES)/patch.txt

$(STAMPS)/tolerance-cones.sha: $(NETLIST) $(TOLERANCE_NETLIST) $(FINAL_NETLIST) scripts/eco_cones.py FORCE
	$(content_stamp)

$(TOLERANCE_PATCH_LIST): $(STAMPS)/tolerance-cones.sha
	@mkdir -p $(@D)
	@echo "eco: changed cones of the check-tolerance revision, report in $(TOLERANCE_CONES)/cones.rpt"
	python3 scripts/eco_cones.py $(NETLIST) $(TOLERANCE_NETLIST) --layout $(FINAL_NETLIST) --liberty $(CELL_LIBS) $(MACRO_LIBS) \
	    --patch $@ --report $(TOLERANCE_CONES)/cones.rpt > $(TOLERANCE_CONES)/cones.log
	@grep -v '^  ' $(TOLERANCE_CONES)/cones.rpt

# Logic stage on the routed base, with the new registers' clock and scan connections
$(STAMPS)/tolerance-edit.sha: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt $(TOLERANCE_PATCH_LIST) eco/sgm_tolerance.tcl \
    $(FLOW_COMMON) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)

$(TOLERANCE_EDIT)/final.odb: $(STAMPS)/tolerance-edit.sha
	@mkdir -p $(TOLERANCE_EDIT)/logs
	@echo "eco: logic of the check-tolerance revision, log in $(TOLERANCE_EDIT)/logs/edit.log"
	FLOW_BUILD=$(FLOW_BUILD) EDIT_BUILD=$(TOLERANCE_EDIT) ECO_PATCH=$(TOLERANCE_PATCH_LIST) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) \
	    THREADS=$(THREADS) $(RUN_PNR) eco/sgm_tolerance.tcl 2>&1 | tee $(TOLERANCE_EDIT)/logs/edit.log

# Scan chains of the revision, traced through its netlist
$(tolerance_CHAINS): $(call eco_file,tolerance,.v)
	python3 scripts/handoff_chains.py $@ --write --netlist $< --top $(TOP) --clocks $(SCAN_CHAINS)

# ---------------------------------------------------------------------------
# Compact derivative
# ---------------------------------------------------------------------------

# The derivative lays out the base's synthesized netlist again in a smaller outline, with
# its own settings read after the base's and its own build folder. Its sign-off, own checks,
# clock tree and hand-off are the base's, given its files and figures.
COMPACT_BUILD := build/compact
COMPACT_SETTINGS := flow/compact/settings.tcl
COMPACT_STAMPS := $(STAMPS)/compact
COMPACT_UTILIZATION_PCT := 65.8
COMPACT_ASPECT := 1.929
COMPACT_VIEWS := $(addprefix $(COMPACT_BUILD)/,final.def final.v final.sdc final.gds scan_chains.txt)
compact_floorplan_check = $(FLOORPLAN_CHECK) $(1) --settings flow/settings.tcl $(COMPACT_SETTINGS) \
    --utilization $(COMPACT_UTILIZATION_PCT) --aspect $(COMPACT_ASPECT) --regions $(COMPACT_BUILD)/regions.tsv

compact_LABEL := compact derivative
compact_SIGNOFF_CONFIG ?= signoff/sgm_compact.toml
compact_SIGNOFF ?= build/signoff-compact
compact_SIGNOFF_LOG ?= build/signoff-logs/signoff-compact.log
compact_LAYOUT ?= $(COMPACT_BUILD)/final
compact_CHAINS ?= $(COMPACT_BUILD)/scan_chains.txt
compact_ECO :=

$(eval $(call layout_stages,$(COMPACT_STAMPS),$(COMPACT_BUILD),$(COMPACT_SETTINGS)))
$(eval $(call layout_targets,compact,$(COMPACT_BUILD),$(compact_SIGNOFF_CONFIG)))

.PHONY: signoff-compact own-checks-compact compact-region-fault

signoff-compact: $(COMPACT_VIEWS)
	@mkdir -p build/signoff-logs
	signoff run $(compact_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(compact_SIGNOFF) 2>&1 | tee $(compact_SIGNOFF_LOG)

# The derivative's RTL and netlist are the base's, so the four-state reset test is the base's
own-checks-compact: $(COMPACT_VIEWS)
	$(MAKE) --no-print-directory scan-shift vt-share reset-xcheck SCAN_NETLIST=$(COMPACT_BUILD)/final.v \
	    VT_LAYOUT=$(COMPACT_BUILD)/final.v SCAN_CHAIN_LIST=$(compact_CHAINS)
	$(call compact_floorplan_check,$(COMPACT_BUILD)/final.def)
	@echo "own-checks-compact: passed"

# A floorplan whose strip under the volume row is planned to hold the WTA as well must stop
# at the region budget
COMPACT_FAULT_BUILD := build/compact-region-fault
compact-region-fault: $(NETLIST)
	@rm -rf $(COMPACT_FAULT_BUILD) && mkdir -p $(COMPACT_FAULT_BUILD)
	@printf '%s\n' 'dict set region_units array [lsearch -all -inline -not -exact [dict get $$region_units array] u_wta]' \
	    'dict lappend region_units under_volume u_wta' > $(COMPACT_FAULT_BUILD)/overfull.tcl
	@echo "compact-region-fault: floorplan with the WTA planned under the volume row, log in $(COMPACT_FAULT_BUILD)/floorplan.log"
	@if FLOW_BUILD=$(COMPACT_FAULT_BUILD) FLOW_SETTINGS='$(COMPACT_SETTINGS) $(COMPACT_FAULT_BUILD)/overfull.tcl' \
	    NETLIST=$(NETLIST) SDC=$(FUNC_SDC) THREADS=$(THREADS) $(RUN_PNR) flow/floorplan.tcl > $(COMPACT_FAULT_BUILD)/floorplan.log 2>&1; then \
	    echo "compact-region-fault: FAILED, the over-full floorplan passed"; exit 1; \
	fi
	@grep -E 'Regions planned over the placement density of [0-9.]+: under_volume at' $(COMPACT_FAULT_BUILD)/floorplan.log \
	    || { echo "compact-region-fault: FAILED, the floorplan stopped for another reason"; tail -n 5 $(COMPACT_FAULT_BUILD)/floorplan.log; exit 1; }
	@echo "compact-region-fault: passed, the over-full region was caught"

# ---------------------------------------------------------------------------
# Metal-only fix of the power-up request on the compact derivative
# ---------------------------------------------------------------------------

# The fix revision's RTL, model and tests are patches on a copy of the frozen sources, as
# for the check-tolerance revision. Its layout is the derivative's, rewired on spare cells.
COMPACT_RESET_DIR := build/compact_reset
COMPACT_RESET_SOURCE := $(COMPACT_RESET_DIR)/source
COMPACT_RESET_PATCHES := $(sort $(wildcard eco/sgm_compact_reset_*.patch))
COMPACT_RESET_DESIGN := $(COMPACT_RESET_DIR)/design.json
COMPACT_RESET_RTL_FILES := $(RTL_FILES:%=$(COMPACT_RESET_SOURCE)/%)
COMPACT_RESET_SYNTH_DIR := $(COMPACT_RESET_DIR)/synth
COMPACT_RESET_NETLIST := $(COMPACT_RESET_SYNTH_DIR)/$(TOP).v
COMPACT_RESET_BENCH_MODELS = $(patsubst sim/%,$(COMPACT_RESET_SOURCE)/sim/%,$(BENCH_MODELS))

$(eval $(call patched_revision,compact-reset,COMPACT_RESET,power-up fix revision,--revision-id 3))

# Changed register cones, from the two synthesized netlists and the routed derivative
COMPACT_RESET_CONES := $(COMPACT_RESET_DIR)/cones
COMPACT_RESET_LAYOUT := $(COMPACT_RESET_DIR)/sgm_compact_reset
COMPACT_RESET_VIEWS := $(addprefix $(COMPACT_RESET_LAYOUT),.def .v .spef .sdc .gds)
COMPACT_RESET_REPORTS := $(COMPACT_RESET_DIR)/reports
COMPACT_RESET_ECO_ENV = FLOW_SETTINGS=$(COMPACT_SETTINGS) ECO_BUILD=$(COMPACT_RESET_DIR) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) \
    THREADS=$(THREADS)

$(STAMPS)/compact-reset-cones.sha: $(NETLIST) $(COMPACT_RESET_NETLIST) $(COMPACT_BUILD)/final.v scripts/eco_cones.py FORCE
	$(content_stamp)

$(COMPACT_RESET_CONES)/cones.rpt: $(STAMPS)/compact-reset-cones.sha
	@mkdir -p $(@D)
	@echo "eco: changed cones of the power-up fix revision, report in $@"
	python3 scripts/eco_cones.py $(NETLIST) $(COMPACT_RESET_NETLIST) --layout $(COMPACT_BUILD)/final.v \
	    --liberty $(CELL_LIBS) $(MACRO_LIBS) --patch $(COMPACT_RESET_CONES)/patch.txt --report $@ > $(COMPACT_RESET_CONES)/cones.log
	@grep -v '^  ' $@

# Spares rewired on the routed derivative
$(STAMPS)/compact-reset-edit.sha: $(COMPACT_BUILD)/final.odb $(COMPACT_RESET_CONES)/cones.rpt eco/sgm_compact_reset.spares \
    eco/sgm_compact_reset.tcl $(FLOW_COMMON) $(COMPACT_SETTINGS) $(FUNC_SDC_FILES) FORCE
	$(content_stamp)

$(COMPACT_RESET_DIR)/edit.def: $(STAMPS)/compact-reset-edit.sha
	@mkdir -p $(COMPACT_RESET_DIR)/logs
	@echo "eco: spares of the power-up fix, log in $(COMPACT_RESET_DIR)/logs/edit.log"
	FLOW_BUILD=$(COMPACT_BUILD) ECO_CONES=$(COMPACT_RESET_CONES)/cones.rpt ECO_SPARES=eco/sgm_compact_reset.spares \
	    $(COMPACT_RESET_ECO_ENV) $(RUN_PNR) eco/sgm_compact_reset.tcl 2>&1 | tee $(COMPACT_RESET_DIR)/logs/edit.log

# Changed nets routed with every other net held, and spliced into the edited layout
$(STAMPS)/compact-reset-route.sha: $(COMPACT_RESET_DIR)/edit.def eco/sgm_compact_reset_route.tcl flow/settings.tcl \
    $(COMPACT_SETTINGS) FORCE
	$(content_stamp)

$(COMPACT_RESET_DIR)/route.def: $(STAMPS)/compact-reset-route.sha
	@echo "eco: changed nets of the power-up fix, log in $(COMPACT_RESET_DIR)/logs/route.log"
	$(COMPACT_RESET_ECO_ENV) $(RUN_PNR) eco/sgm_compact_reset_route.tcl 2>&1 | tee $(COMPACT_RESET_DIR)/logs/route.log

$(COMPACT_RESET_DIR)/spliced.def: $(COMPACT_RESET_DIR)/route.def scripts/def_splice.py
	python3 scripts/def_splice.py $(COMPACT_RESET_DIR)/edit.def $< --nets $(COMPACT_RESET_REPORTS)/changed_nets.txt -o $@

# Views of the spliced layout
$(STAMPS)/compact-reset-views.sha: $(COMPACT_RESET_DIR)/spliced.def eco/sgm_compact_reset_views.tcl $(FLOW_COMMON) $(PNR_CHECKS) \
    $(COMPACT_SETTINGS) $(FUNC_SDC_FILES) $(SHIFT_SDC) scripts/def_to_gds.py FORCE
	$(content_stamp)

$(COMPACT_RESET_LAYOUT).odb: $(STAMPS)/compact-reset-views.sha
	@echo "eco: views of the power-up fix, log in $(COMPACT_RESET_DIR)/logs/views.log"
	FLOW_BUILD=$(COMPACT_RESET_DIR) PNR_CHECKS=$(PNR_CHECKS) $(COMPACT_RESET_ECO_ENV) $(RUN_PNR) eco/sgm_compact_reset_views.tcl 2>&1 \
	    | tee $(COMPACT_RESET_DIR)/logs/views.log

$(COMPACT_RESET_VIEWS): $(COMPACT_RESET_LAYOUT).odb
	@test -f $@ || { echo "eco: the power-up fix wrote no $@"; exit 1; }

.PHONY: compact-reset signoff-compact-reset own-checks-compact-reset equivalence-compact-reset mask-layers \
    mask-layers-fault compact-reset-changes

compact-reset: $(COMPACT_RESET_VIEWS)

compact_reset_LABEL := power-up fix revision
compact_reset_POWER_UP_ORDER := free
compact_reset_SIGNOFF_CONFIG ?= signoff/sgm_compact_reset.toml
compact_reset_SIGNOFF ?= build/signoff-compact-reset
compact_reset_SIGNOFF_LOG ?= build/signoff-logs/signoff-compact-reset.log
compact_reset_LAYOUT ?= $(COMPACT_RESET_LAYOUT)
compact_reset_CHAINS ?= $(COMPACT_RESET_DIR)/scan_chains.txt
compact_reset_ECO ?= $(COMPACT_RESET_PATCHES) eco/sgm_compact_reset.spares eco/sgm_compact_reset.tcl \
    eco/sgm_compact_reset_route.tcl eco/sgm_compact_reset_views.tcl scripts/def_splice.py \
    $(COMPACT_RESET_CONES)/cones.rpt $(COMPACT_RESET_REPORTS)/spares_used.tsv $(COMPACT_RESET_REPORTS)/changed_nets.txt \
    $(COMPACT_RESET_REPORTS)/mask_layers.tsv

signoff-compact-reset: $(COMPACT_RESET_VIEWS) $(COMPACT_RESET_DESIGN)
	@mkdir -p build/signoff-logs
	signoff run $(compact_reset_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(compact_reset_SIGNOFF) 2>&1 \
	    | tee $(compact_reset_SIGNOFF_LOG)

# Scan chains of the revision, traced through its netlist
$(compact_reset_CHAINS): $(COMPACT_RESET_LAYOUT).v
	python3 scripts/handoff_chains.py $@ --write --netlist $< --top $(TOP) --clocks $(SCAN_CHAINS)

# Mask layers against the derivative
# M1, every layer under it and the layers from V4 up are held, and V1 is an expected change.
MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py $(COMPACT_BUILD)/final.gds $(COMPACT_RESET_LAYOUT).gds --top $(TOP) --threads $(THREADS) \
    --held-below M1 --held V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 --expected V1

mask-layers: $(COMPACT_BUILD)/final.gds $(COMPACT_RESET_LAYOUT).gds
	$(MASK_LAYERS) --table $(COMPACT_RESET_REPORTS)/mask_layers.tsv

# A square planted on M1 must fail the comparison, for that layer
mask-layers-fault: $(COMPACT_BUILD)/final.gds $(COMPACT_RESET_LAYOUT).gds
	@mkdir -p build/mask-layers-fault
	@if $(MASK_LAYERS) --plant M1 --table build/mask-layers-fault/mask_layers.tsv > build/mask-layers-fault/check.log 2>&1; then \
	    echo "mask-layers-fault: FAILED, the planted M1 square passed"; exit 1; \
	fi
	@grep -E 'FAILED, held layers changed: M1$$' build/mask-layers-fault/check.log \
	    || { echo "mask-layers-fault: FAILED, the check failed for another reason"; tail -n 3 build/mask-layers-fault/check.log; exit 1; }
	@echo "mask-layers-fault: passed, the planted square was caught"

# Changed cells against the derivative, whose masters and places the fix keeps
compact-reset-changes: $(COMPACT_BUILD)/final.def $(COMPACT_RESET_LAYOUT).def
	python3 scripts/eco_changes.py $(COMPACT_BUILD)/final.def $(COMPACT_RESET_LAYOUT).def --limit $(ECO_CHANGE_LIMIT_PCT) \
	    --list $(COMPACT_RESET_DIR)/changes.tsv

# Equivalence of the revision's netlist with its patched RTL
# The netlist's cells and nets come from the base's synthesis, whose names the patched
# synthesis's stages give to other nets, and with them as hints the search found no relation
# between the registers. It runs without hints.
equivalence-compact-reset: $(EQ_DIR)/compact-reset/passed

$(STAMPS)/equivalence-compact-reset.sha: $(COMPACT_RESET_LAYOUT).v $(COMPACT_RESET_NETLIST) $(COMPACT_RESET_RTL_FILES) \
    $(EQ_PREPARE) tools/tools.mk FORCE
	$(content_stamp)

$(EQ_DIR)/compact-reset/passed: PHYSICAL_CELLS += $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
$(EQ_DIR)/compact-reset/passed: RTL_FILES = $(COMPACT_RESET_RTL_FILES)
$(EQ_DIR)/compact-reset/passed: $(STAMPS)/equivalence-compact-reset.sha
	@echo "equivalence: $(COMPACT_RESET_LAYOUT).v against the patched RTL"
	$(call run_equivalence,$(@D),$(COMPACT_RESET_LAYOUT).v,)
	@touch $@

own-checks-compact-reset: $(COMPACT_RESET_VIEWS) $(compact_reset_CHAINS)
	$(MAKE) --no-print-directory compact-reset-changes
	$(MAKE) --no-print-directory mask-layers mask-layers-fault
	$(MAKE) --no-print-directory equivalence-compact-reset
	$(MAKE) --no-print-directory scan-shift vt-share SCAN_NETLIST=$(COMPACT_RESET_LAYOUT).v VT_LAYOUT=$(COMPACT_RESET_LAYOUT).v \
	    SCAN_CHAIN_LIST=$(compact_reset_CHAINS)
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(COMPACT_RESET_RTL_FILES)" BENCH_MODELS="$(COMPACT_RESET_BENCH_MODELS)" \
	    RESET_XCHECK_BENCH=$(COMPACT_RESET_SOURCE)/tests/reset_xcheck_tb.sv
	$(call compact_floorplan_check,$(COMPACT_RESET_LAYOUT).def)
	@echo "own-checks-compact-reset: passed"

# ---------------------------------------------------------------------------
# Low-power revision of the base
# ---------------------------------------------------------------------------

# The revision's RTL changes are a patch on a copy of the frozen sources, kept with its
# settings, which are read after the base's. It is laid out afresh from the patched RTL's
# netlist with the base's die, pins, macros and grid, in its own build folder.
LOW_POWER_DIR := build/low_power
LOW_POWER_SOURCE := $(LOW_POWER_DIR)/source
LOW_POWER_PATCHES := $(sort $(wildcard flow/low_power/sgm_low_power_*.patch))
LOW_POWER_DESIGN := $(LOW_POWER_DIR)/design.json
LOW_POWER_RTL_FILES := $(RTL_FILES:%=$(LOW_POWER_SOURCE)/%)
LOW_POWER_SYNTH_DIR := $(LOW_POWER_DIR)/synth
LOW_POWER_NETLIST := $(LOW_POWER_SYNTH_DIR)/$(TOP).v
LOW_POWER_BENCH_MODELS = $(patsubst sim/%,$(LOW_POWER_SOURCE)/sim/%,$(BENCH_MODELS))

$(eval $(call patched_revision,low-power,LOW_POWER,low-power revision,--revision-id 1))

# Layout of the revision's netlist with the base's floorplan
LOW_POWER_SETTINGS := flow/low_power/settings.tcl
LOW_POWER_STAMPS := $(STAMPS)/low_power
LOW_POWER_VIEWS := $(addprefix $(LOW_POWER_DIR)/,final.def final.v final.sdc final.gds scan_chains.txt)

low_power_floorplan_check = $(FLOORPLAN_CHECK) $(1) --settings flow/settings.tcl $(LOW_POWER_SETTINGS) \
    --regions $(LOW_POWER_DIR)/regions.tsv

low_power_LABEL := low-power revision
low_power_SIGNOFF_CONFIG ?= signoff/sgm_low_power.toml
low_power_SIGNOFF ?= build/signoff-low-power
low_power_SIGNOFF_LOG ?= build/signoff-logs/signoff-low-power.log
low_power_LAYOUT ?= $(LOW_POWER_DIR)/final
low_power_CHAINS ?= $(LOW_POWER_DIR)/scan_chains.txt
low_power_ECO :=

$(eval $(call layout_stages,$(LOW_POWER_STAMPS),$(LOW_POWER_DIR),$(LOW_POWER_SETTINGS),$(LOW_POWER_NETLIST)))
$(eval $(call layout_targets,low-power,$(LOW_POWER_DIR),$(low_power_SIGNOFF_CONFIG),$(LOW_POWER_DESIGN)))

.PHONY: signoff-low-power own-checks-low-power

signoff-low-power: $(LOW_POWER_VIEWS) $(LOW_POWER_DESIGN)
	@mkdir -p build/signoff-logs
	signoff run $(low_power_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(low_power_SIGNOFF) 2>&1 \
	    | tee $(low_power_SIGNOFF_LOG)

# Lockstep of the revision with the base at the ports, in every cycle of random traffic
# The revision's files are copied with their modules and package prefixed lp_, so both tops
# run in one simulation on the same SRAM and kit cell models.
LOCKSTEP_RUN = python3 scripts/lockstep.py --base $(DESIGN_JSON) --revision $(LOW_POWER_DESIGN) --bench verify/lockstep_tb.sv \
    $(addprefix --model ,$(BENCH_MODELS))
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_LONG_SEEDS ?= 11 12 13 14 15 16 17 18
LOCKSTEP_LONG_CYCLES ?= 3000000
# Two runs at once, since each simulation keeps about two CPUs busy
LOCKSTEP_JOBS ?= 2
LOCKSTEP_FAULT_DIR := build/lockstep-fault

.PHONY: lockstep lockstep-long lockstep-fault

lockstep: $(LOW_POWER_DESIGN)
	$(LOCKSTEP_RUN) --out build/lockstep --seeds $(LOCKSTEP_SEEDS) --cycles $(LOCKSTEP_CYCLES) --jobs $(LOCKSTEP_JOBS) \
	    -- $(LOCKSTEP_SIMULATOR)

lockstep-long: $(LOW_POWER_DESIGN)
	$(LOCKSTEP_RUN) --out build/lockstep-long --seeds $(LOCKSTEP_LONG_SEEDS) --cycles $(LOCKSTEP_LONG_CYCLES) \
	    --jobs $(LOCKSTEP_JOBS) --timeout 1800 -- $(LOCKSTEP_SIMULATOR)

# A revision that skips the row buffers' writes of column 31 must fail on a result beat,
# because the next row's top and top-right paths read that column
lockstep-fault: $(LOW_POWER_DESIGN)
	@mkdir -p $(LOCKSTEP_FAULT_DIR)
	@echo "lockstep-fault: revision without the writes of column 31, log in $(LOCKSTEP_FAULT_DIR)/lockstep.log"
	@if $(LOCKSTEP_RUN) --out $(LOCKSTEP_FAULT_DIR) --seeds 1 --cycles $(LOCKSTEP_CYCLES) --plant row-write-31 \
	    -- $(LOCKSTEP_SIMULATOR) > $(LOCKSTEP_FAULT_DIR)/lockstep.log 2>&1; then \
	    echo "lockstep-fault: FAILED, the planted revision ran in step with the base"; exit 1; \
	fi
	@grep -A 2 'lockstep: difference in res_data' $(LOCKSTEP_FAULT_DIR)/lockstep.log \
	    || { echo "lockstep-fault: FAILED, the run failed for another reason"; tail -n 5 $(LOCKSTEP_FAULT_DIR)/lockstep.log; exit 1; }
	@echo "lockstep-fault: passed, the planted difference was caught"

.PHONY: power-breakdown power-breakdown-faults

# Breakdown of the workload power, of the base and of the revision against it
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits signoff/sgm.limits.toml

power-breakdown:
	$(POWER_BREAKDOWN) --signoff build/signoff --netlist $(FINAL_NETLIST) --out build/power-breakdown/base
	$(POWER_BREAKDOWN) --signoff build/signoff --netlist $(FINAL_NETLIST) --out build/power-breakdown/compare \
	    --compare $(low_power_SIGNOFF) $(LOW_POWER_DIR)/final.v

power-breakdown-faults:
	$(POWER_BREAKDOWN) --self-test --signoff build/signoff --netlist $(FINAL_NETLIST) --out build/power-breakdown/faults

# Own checks of the revision
# The four-state reset test runs on the patched RTL, and the scan shift and the floorplan
# check on the revision's layout.
own-checks-low-power: $(LOW_POWER_VIEWS) $(LOW_POWER_DESIGN)
	$(MAKE) --no-print-directory scan-shift vt-share SCAN_NETLIST=$(LOW_POWER_DIR)/final.v VT_LAYOUT=$(LOW_POWER_DIR)/final.v \
	    SCAN_CHAIN_LIST=$(low_power_CHAINS)
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(LOW_POWER_RTL_FILES)" BENCH_MODELS="$(LOW_POWER_BENCH_MODELS)" \
	    RESET_XCHECK_BENCH=$(LOW_POWER_SOURCE)/tests/reset_xcheck_tb.sv
	$(call low_power_floorplan_check,$(LOW_POWER_DIR)/final.def)
	$(MAKE) --no-print-directory lockstep lockstep-fault
	$(MAKE) --no-print-directory equivalence-low-power
	@echo "own-checks-low-power: passed"

# Equivalence of the revision's placed netlist with its patched RTL
equivalence-low-power: $(EQ_DIR)/low-power/passed

$(STAMPS)/equivalence-low-power.sha: $(LOW_POWER_DIR)/place.v $(LOW_POWER_NETLIST) $(LOW_POWER_RTL_FILES) $(EQ_PREPARE) \
    tools/tools.mk FORCE
	$(content_stamp)

$(EQ_DIR)/low-power/passed: RTL_FILES = $(LOW_POWER_RTL_FILES)
$(EQ_DIR)/low-power/passed: $(STAMPS)/equivalence-low-power.sha
	@echo "equivalence: $(LOW_POWER_DIR)/place.v against the patched RTL"
	$(call run_equivalence,$(@D),$(LOW_POWER_DIR)/place.v,$(LOW_POWER_SYNTH_DIR)/stages)
	@touch $@


# ---------------------------------------------------------------------------
# 1.0 GHz low-power revision
# ---------------------------------------------------------------------------

# A timing ECO of the low-power revision's routed layout, made as the base's: same script,
# its placement, pins, grid, clock tree and SRAM clock gates held. Its changes are counted
# against the revision's own cells, and its equivalence, scan shift and floorplan checks
# take the revision's patched RTL, netlist, chains and settings.
low_power_ghz_LABEL := 1.0 GHz low-power revision
low_power_ghz_ECO_BUILD := build/low_power_eco
low_power_ghz_ECO_NAME := sgm_low_power_ghz
low_power_ghz_ECO_SCRIPT := eco/sgm_low_power_ghz.tcl
low_power_ghz_PERIOD_PS := 1000
low_power_ghz_SIGNOFF_CONFIG ?= signoff/sgm_low_power_ghz.toml
low_power_ghz_SIGNOFF ?= build/signoff-low-power-ghz
low_power_ghz_SIGNOFF_LOG ?= build/signoff-logs/signoff-low-power-ghz.log
low_power_ghz_START := $(LOW_POWER_DIR)
low_power_ghz_SETTINGS := $(LOW_POWER_SETTINGS)
low_power_ghz_CHANGE_BASE := $(LOW_POWER_DIR)/final.def
low_power_ghz_RTL := $(LOW_POWER_RTL_FILES)
low_power_ghz_REFERENCE := $(LOW_POWER_NETLIST)
low_power_ghz_STAGES := $(LOW_POWER_SYNTH_DIR)/stages
low_power_ghz_CHAINS ?= $(LOW_POWER_DIR)/scan_chains.txt
low_power_ghz_FLOORPLAN_ARGS := --settings flow/settings.tcl $(LOW_POWER_SETTINGS) --regions $(LOW_POWER_DIR)/regions.tsv
low_power_ghz_LAYOUT ?= $(call eco_file,low_power_ghz)
low_power_ghz_ECO ?= eco/sgm_low_power_ghz.tcl eco/timing_eco.tcl $(call eco_file,low_power_ghz,_changes.txt) \
    $(low_power_ghz_ECO_BUILD)/changes.tsv

ECO_REVISIONS += low_power_ghz
$(eval $(call eco_revision,low_power_ghz))

.PHONY: low-power-ghz
low-power-ghz: eco-low_power_ghz
eco: eco-low_power_ghz
eco-changes: eco-changes-low_power_ghz
equivalence-eco: equivalence-eco-low_power_ghz

# ---------------------------------------------------------------------------
# 16-disparity derivative
# ---------------------------------------------------------------------------

# The derivative is the low-power revision with the power-up fix, at 16 disparities on
# memories sized for them: one fakeram_256x64 a volume slot and two row buffers a path. Its
# RTL, benches and cases are one patch series on a copy of the frozen sources: the
# low-power revision's patch, the power-up fix's patches, then the derivative's top, its
# memories and its benches. Its top is quartzite_sgm_d16, so that its views can sit in one
# library beside the base's, and it is laid out afresh in an outline of its own.
D16_DIR := build/d16
D16_SOURCE := $(D16_DIR)/source
D16_TOP := quartzite_sgm_d16
D16_MACROS := fakeram_256x64 fakeregfile_128x64
D16_OWN_PATCHES := flow/d16/sgm_d16_rtl.patch flow/d16/sgm_d16_memory.patch flow/d16/sgm_d16_tests.patch
D16_PATCHES := $(LOW_POWER_PATCHES) $(COMPACT_RESET_PATCHES) $(D16_OWN_PATCHES)
D16_DESIGN := $(D16_DIR)/design.json
D16_RTL_FILES := $(RTL_FILES:%=$(D16_SOURCE)/%)
D16_SYNTH_DIR := $(D16_DIR)/synth
D16_NETLIST := $(D16_SYNTH_DIR)/$(D16_TOP).v
# The volume slots' model and the checker bound to it come from the test patch
D16_BENCH_MODELS = $(patsubst sim/%,$(D16_SOURCE)/sim/%,$(BENCH_MODELS)) $(D16_SOURCE)/sim/fakeram_256x64.sv \
    $(D16_SOURCE)/sim/volume_access_check.sv

$(eval $(call patched_revision,d16,D16,16-disparity derivative,--revision-id 3))

$(D16_NETLIST): TOP = $(D16_TOP)
$(D16_NETLIST): MACROS = $(D16_MACROS)

# Layout of the derivative in its own outline, with the low-power revision's settings and its own
D16_SETTINGS := $(LOW_POWER_SETTINGS) flow/d16/settings.tcl
D16_STAMPS := $(STAMPS)/d16
D16_VIEWS := $(addprefix $(D16_DIR)/,final.def final.v final.sdc final.gds scan_chains.txt)
D16_UTILIZATION_PCT := 52.0
D16_ASPECT := 1.893
d16_floorplan_check = $(FLOORPLAN_CHECK) $(1) --settings flow/settings.tcl $(D16_SETTINGS) \
    --utilization $(D16_UTILIZATION_PCT) --aspect $(D16_ASPECT) --regions $(D16_DIR)/regions.tsv

d16_LABEL := 16-disparity derivative
d16_POWER_UP_ORDER := free
d16_SIGNOFF_CONFIG ?= signoff/sgm_d16.toml
d16_SIGNOFF ?= build/signoff-d16
d16_SIGNOFF_LOG ?= build/signoff-logs/signoff-d16.log
d16_LAYOUT ?= $(D16_DIR)/final
d16_CHAINS ?= $(D16_DIR)/scan_chains.txt
d16_ECO :=

# The hand-off folder names the derivative's top, and its views read its own SRAMs' timing
handoff-d16: TOP = $(D16_TOP)
handoff-d16: HANDOFF_SETTINGS = $(D16_SETTINGS)

$(eval $(call layout_stages,$(D16_STAMPS),$(D16_DIR),$(D16_SETTINGS),$(D16_NETLIST)))
$(eval $(call layout_targets,d16,$(D16_DIR),$(d16_SIGNOFF_CONFIG),$(D16_DESIGN)))

.PHONY: signoff-d16 own-checks-d16 equivalence-d16

signoff-d16: $(D16_VIEWS) $(D16_DESIGN)
	@mkdir -p build/signoff-logs
	signoff run $(d16_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(d16_SIGNOFF) 2>&1 | tee $(d16_SIGNOFF_LOG)

# Equivalence of every netlist of the derivative's flow with its patched RTL
# The routed netlist holds the fill cells, which carry no logic, as the taps do.
D16_EQUIVALENCE := synth:$(D16_NETLIST) place:$(D16_DIR)/place.v final:$(D16_DIR)/final.v

define d16_equivalence
$(STAMPS)/equivalence-d16-$(1).sha: $(2) $(D16_NETLIST) $(D16_RTL_FILES) $(EQ_PREPARE) tools/tools.mk FORCE
	$$(content_stamp)

$(EQ_DIR)/d16-$(1)/passed: TOP = $(D16_TOP)
$(EQ_DIR)/d16-$(1)/passed: MACROS = $(D16_MACROS)
$(EQ_DIR)/d16-$(1)/passed: RTL_FILES = $(D16_RTL_FILES)
$(EQ_DIR)/d16-$(1)/passed: PHYSICAL_CELLS += $(if $(filter final,$(1)),$(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)))
$(EQ_DIR)/d16-$(1)/passed: $(STAMPS)/equivalence-d16-$(1).sha
	@echo "equivalence: $(2) against the patched RTL"
	$$(call run_equivalence,$$(@D),$(2),$(D16_SYNTH_DIR)/stages)
	@touch $$@
endef

$(foreach entry,$(D16_EQUIVALENCE),$(eval $(call d16_equivalence,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

equivalence-d16: $(foreach entry,$(D16_EQUIVALENCE),$(EQ_DIR)/d16-$(word 1,$(subst :, ,$(entry)))/passed)

# Own checks of the derivative
# The scan shift and the flavour count read the derivative's design file, whose top and SRAMs
# are the patched copy's. The lockstep with its reference runs here too, so that a release
# run covers it.
own-checks-d16: $(D16_VIEWS) $(D16_DESIGN)
	$(MAKE) --no-print-directory scan-shift vt-share DESIGN_JSON=$(D16_DESIGN) \
	    MACRO_MODELS="$(filter $(D16_SOURCE)/sim/%,$(D16_BENCH_MODELS))" SCAN_NETLIST=$(D16_DIR)/final.v \
	    VT_LAYOUT=$(D16_DIR)/final.v SCAN_CHAIN_LIST=$(d16_CHAINS)
	$(MAKE) --no-print-directory reset-xcheck-d16
	$(MAKE) --no-print-directory lockstep-d16
	$(call d16_floorplan_check,$(D16_DIR)/final.def)
	$(MAKE) --no-print-directory equivalence-d16
	$(MAKE) --no-print-directory clock-tree-d16 hold-buffers-d16
	@echo "own-checks-d16: passed"

# Clock tree, hold buffers by class and their cause, on sign-off's parasitics
.PHONY: clock-tree-d16 hold-buffers-d16
clock-tree-d16:
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_DIR=build/clock-tree-d16 \
	    CLOCK_TREE_LAYOUTS=d16:$(D16_DIR)/final.odb:$(d16_SIGNOFF)/parasitics:1041.6:$(subst $(space),$(comma),$(D16_SETTINGS))

hold-buffers-d16:
	@mkdir -p $(OWN_CHECK_LOGS)
	python3 scripts/hold_buffers.py $(D16_DIR)/final.v --tsv $(OWN_CHECK_LOGS)/hold_buffers_d16.tsv
	$(MAKE) --no-print-directory hold-cause HOLD_CAUSE_LAYOUTS=d16:$(D16_DIR)/final HOLD_CAUSE_SETTINGS='$(D16_SETTINGS)'

# Reference of the derivative for the lockstep: the derivative's patch series without its
# memory patch, so the low-power revision with the power-up fix at 16 disparities on the
# base's memories (fakeram_256x128 volume slots, three row buffers a path), which its
# design file lists.
D16_REFERENCE_DIR := build/d16_reference
D16_REFERENCE_SOURCE := $(D16_REFERENCE_DIR)/source
D16_REFERENCE_PATCHES := $(filter-out flow/d16/sgm_d16_memory.patch,$(D16_PATCHES))
D16_REFERENCE_DESIGN := $(D16_REFERENCE_DIR)/design.json
D16_REFERENCE_RTL_FILES := $(RTL_FILES:%=$(D16_REFERENCE_SOURCE)/%)
D16_REFERENCE_SYNTH_DIR := $(D16_REFERENCE_DIR)/synth
D16_REFERENCE_NETLIST := $(D16_REFERENCE_SYNTH_DIR)/$(D16_TOP).v
D16_REFERENCE_BENCH_MODELS = $(patsubst sim/%,$(D16_REFERENCE_SOURCE)/sim/%,$(BENCH_MODELS))

$(eval $(call patched_revision,d16-reference,D16_REFERENCE,16-disparity reference,--revision-id 3))

$(D16_REFERENCE_NETLIST): TOP = $(D16_TOP)

# Lockstep of the derivative with its reference
# Both copies share module names, so each is prefixed. Event pairs draw disparities up to
# 17, so that some fall at or above DISPARITIES and are ignored.
D16_LOCKSTEP_RUN = python3 scripts/lockstep.py --base $(D16_REFERENCE_DESIGN) --base-prefix ref_ --reference-name reference \
    --revision $(D16_DESIGN) --revision-prefix d16_ --bench verify/lockstep_tb.sv \
    $(addprefix --model ,$(D16_BENCH_MODELS)) --plusarg +pair_disparities=18
D16_LOCKSTEP_SEEDS ?= 1 2 3 4
D16_LOCKSTEP_CYCLES ?= 2000000
D16_LOCKSTEP_LONG_SEEDS ?= 11 12 13 14 15 16 17 18 19 20 21 22
D16_LOCKSTEP_LONG_CYCLES ?= 10000000
D16_LOCKSTEP_FAULT_DIR := build/lockstep-d16-fault
D16_LOCKSTEP_PLANTS := row-mask-short volume-bit-0

.PHONY: lockstep-d16 lockstep-d16-long lockstep-d16-fault

lockstep-d16: $(D16_DESIGN) $(D16_REFERENCE_DESIGN)
	$(D16_LOCKSTEP_RUN) --out build/lockstep-d16 --seeds $(D16_LOCKSTEP_SEEDS) --cycles $(D16_LOCKSTEP_CYCLES) \
	    --jobs $(LOCKSTEP_JOBS) -- $(LOCKSTEP_SIMULATOR)

lockstep-d16-long: $(D16_DESIGN) $(D16_REFERENCE_DESIGN)
	$(D16_LOCKSTEP_RUN) --out build/lockstep-d16-long --seeds $(D16_LOCKSTEP_LONG_SEEDS) --cycles $(D16_LOCKSTEP_LONG_CYCLES) \
	    --jobs $(LOCKSTEP_JOBS) --timeout 3600 -- $(LOCKSTEP_SIMULATOR)

# Each planted fault in the derivative's memories must fail on a result beat: the last row
# buffer's mask one bit short, so lane 15 keeps bit 5 of its path cost unwritten, and bit 0
# of the volume word taken from bit 63, so lane 0 stores a cost bit of lane 15
lockstep-d16-fault: $(D16_DESIGN) $(D16_REFERENCE_DESIGN)
	@for plant in $(D16_LOCKSTEP_PLANTS); do \
	    folder=$(D16_LOCKSTEP_FAULT_DIR)/$$plant; mkdir -p $$folder; \
	    echo "lockstep-d16-fault: derivative with $$plant, log in $$folder/lockstep.log"; \
	    if $(D16_LOCKSTEP_RUN) --out $$folder --seeds 1 --cycles $(LOCKSTEP_CYCLES) --plant $$plant \
	        -- $(LOCKSTEP_SIMULATOR) > $$folder/lockstep.log 2>&1; then \
	        echo "lockstep-d16-fault: FAILED, the derivative with $$plant ran in step with its reference"; exit 1; \
	    fi; \
	    grep -A 2 'lockstep: difference in res_data' $$folder/lockstep.log \
	        || { echo "lockstep-d16-fault: FAILED, $$plant failed for another reason"; tail -n 5 $$folder/lockstep.log; exit 1; }; \
	done
	@echo "lockstep-d16-fault: passed, every planted difference was caught"

# Four-state reset test on the derivative's patched RTL
.PHONY: reset-xcheck-d16

reset-xcheck-d16: $(D16_DESIGN)
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(D16_RTL_FILES)" BENCH_MODELS="$(D16_BENCH_MODELS)" \
	    RESET_XCHECK_BENCH=$(D16_SOURCE)/tests/reset_xcheck_tb.sv RESET_XCHECK_DIR=build/reset-xcheck-d16

# Planted failure of the reset test: logic_reset tied low in a copy of the synchronizer, so
# the volume slots' access checks fire in every cycle. The run must stop at the log's cap.
RESET_XCHECK_FAULT_DIR := build/reset-xcheck-d16-fault
RESET_XCHECK_FAULT_RTL := $(RESET_XCHECK_FAULT_DIR)/rtl/sgm_reset_sync.sv

.PHONY: reset-xcheck-d16-fault
reset-xcheck-d16-fault: $(D16_DESIGN)
	@rm -rf $(RESET_XCHECK_FAULT_DIR) && mkdir -p $(dir $(RESET_XCHECK_FAULT_RTL))
	@sed -e 's/\.Y(logic_reset)/.Y()/' -e "s/^endmodule/    assign logic_reset = 1'b0;\n\nendmodule/" \
	    $(D16_SOURCE)/rtl/sgm_reset_sync.sv > $(RESET_XCHECK_FAULT_RTL)
	@grep -q "assign logic_reset = 1'b0" $(RESET_XCHECK_FAULT_RTL) && ! grep -q '\.Y(logic_reset)' $(RESET_XCHECK_FAULT_RTL) \
	    || { echo "reset-xcheck-d16-fault: the synchronizer copy was not changed"; exit 1; }
	@echo "reset-xcheck-d16-fault: logic_reset tied low, log in $(RESET_XCHECK_FAULT_DIR)/make.log"
	@if $(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_DIR=$(RESET_XCHECK_FAULT_DIR) \
	    RTL_FILES="$(patsubst $(D16_SOURCE)/rtl/sgm_reset_sync.sv,$(RESET_XCHECK_FAULT_RTL),$(D16_RTL_FILES))" \
	    BENCH_MODELS="$(D16_BENCH_MODELS)" RESET_XCHECK_BENCH=$(D16_SOURCE)/tests/reset_xcheck_tb.sv \
	    > $(RESET_XCHECK_FAULT_DIR)/make.log 2>&1; then \
	    echo "reset-xcheck-d16-fault: FAILED, the planted fault passed"; exit 1; \
	fi
	@grep -Fxq '$(RESET_XCHECK_CAPPED)' $(RESET_XCHECK_FAULT_DIR)/make.log \
	    && tail -n 1 $(RESET_XCHECK_FAULT_DIR)/simulation.log | grep -Fx '$(RESET_XCHECK_CAPPED)' \
	    || { echo "reset-xcheck-d16-fault: FAILED, the run failed for another reason"; tail -n 5 $(RESET_XCHECK_FAULT_DIR)/make.log; exit 1; }
	@echo "reset-xcheck-d16-fault: passed, the log stopped at $$(stat -c %s $(RESET_XCHECK_FAULT_DIR)/simulation.log) bytes"


# ---------------------------------------------------------------------------
# 1.0 GHz revision of the 16-disparity derivative
# ---------------------------------------------------------------------------

# A timing ECO of the derivative's routed layout, made as the base's: same stage, with the
# derivative's settings, so that it reads its top and SRAM views, and its placement, pins,
# grid, clock tree and SRAM clock gates held. Its changes are counted against the
# derivative's own cells, and its equivalence, scan shift, vt, floorplan, clock-tree and
# hold-buffer checks take the derivative's patched RTL, netlist, models, chains and settings.
d16_ghz_LABEL := 1.0 GHz revision of the 16-disparity derivative
d16_ghz_ECO_BUILD := build/d16_eco
d16_ghz_ECO_NAME := sgm_d16_ghz
d16_ghz_ECO_SCRIPT := eco/sgm_d16_ghz.tcl
d16_ghz_PERIOD_PS := 1000
d16_ghz_POWER_UP_ORDER := free
d16_ghz_SIGNOFF_CONFIG ?= signoff/sgm_d16_ghz.toml
d16_ghz_SIGNOFF ?= build/signoff-d16-ghz
d16_ghz_SIGNOFF_LOG ?= build/signoff-logs/signoff-d16-ghz.log
d16_ghz_START := $(D16_DIR)
d16_ghz_SETTINGS := $(D16_SETTINGS)
d16_ghz_CHANGE_BASE := $(D16_DIR)/final.def
d16_ghz_RTL := $(D16_RTL_FILES)
d16_ghz_REFERENCE := $(D16_NETLIST)
d16_ghz_STAGES := $(D16_SYNTH_DIR)/stages
d16_ghz_CHAINS ?= $(D16_DIR)/scan_chains.txt
d16_ghz_SCAN_ARGS = DESIGN_JSON=$(D16_DESIGN) MACRO_MODELS="$(filter $(D16_SOURCE)/sim/%,$(D16_BENCH_MODELS))"
d16_ghz_FLOORPLAN_ARGS := --settings flow/settings.tcl $(D16_SETTINGS) --utilization $(D16_UTILIZATION_PCT) \
    --aspect $(D16_ASPECT) --regions $(D16_DIR)/regions.tsv
d16_ghz_OWN_EXTRA := clock-tree-d16_ghz hold-buffers-d16_ghz
d16_ghz_LAYOUT ?= $(call eco_file,d16_ghz)
d16_ghz_ECO ?= eco/sgm_d16_ghz.tcl eco/timing_eco.tcl $(call eco_file,d16_ghz,_changes.txt) \
    $(d16_ghz_ECO_BUILD)/changes.tsv

$(eval $(call eco_revision,d16_ghz))

$(EQ_DIR)/eco-d16_ghz/passed: TOP = $(D16_TOP)
$(EQ_DIR)/eco-d16_ghz/passed: MACROS = $(D16_MACROS)
handoff-d16_ghz: TOP = $(D16_TOP)
handoff-d16_ghz: HANDOFF_SETTINGS = $(D16_SETTINGS)

.PHONY: d16-ghz clock-tree-d16_ghz hold-buffers-d16_ghz
d16-ghz: eco-d16_ghz

clock-tree-d16_ghz:
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_DIR=build/clock-tree-d16-ghz \
	    CLOCK_TREE_LAYOUTS=d16_ghz:$(call eco_file,d16_ghz,.odb):$(d16_ghz_SIGNOFF)/parasitics:$(d16_ghz_PERIOD_PS):$(subst $(space),$(comma),$(D16_SETTINGS))

hold-buffers-d16_ghz:
	@mkdir -p $(OWN_CHECK_LOGS)
	python3 scripts/hold_buffers.py $(call eco_file,d16_ghz,.v) --tsv $(OWN_CHECK_LOGS)/hold_buffers_d16_ghz.tsv
