# Tool command lines

# Versions, part of every content stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null; poppy --version 2>/dev/null)

# Slow-corner libraries in every flavour, macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
# Macros of the design, as its design file lists them; a derivative with other macros sets its own
MACROS := $(call json," ".join(d["macros"]))
MACRO_LIBS = $(MACROS:%=$(LIB_DIR)/%.lib)

# Synthesis: gatesyn runs tools/synth.tcl
define run_synthesis
SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_SDC='$(FUNC_SDC)' \
SYNTH_MACROS='$(MACROS)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_THREADS='$(THREADS)' gatesyn tools/synth.tcl
endef

# Place and route: laypnr runs one stage script, with its own options from pnr_options.tcl
PNR_FILES := tools/pnr_options.tcl
RUN_PNR = PNR_OPTIONS=tools/pnr_options.tcl laypnr -exit -no_splash -threads $(THREADS)
# The router's own checks, for a stage that asks for them
PNR_CHECKS := tools/pnr_checks.tcl

# Simulator: Poppy runs each testbench run of design.json
run_bench = python3 tools/bench.py --design $(DESIGN_JSON) --out $(1) $(addprefix --model ,$(BENCH_MODELS)) -- poppy sim --seed 1 -nospecify

# Simulator: the base and a revision side by side in one run, for scripts/lockstep.py
LOCKSTEP_SIMULATOR = poppy sim --seed 1 -nospecify --threads 1 --build-threads 1

# Equivalence: eqcheck against a flat reference of the RTL, in a real folder with the inputs one level down
# $(1) job folder, $(2) netlist, $(3) synthesis stages as hints, or none
EQ_PREPARE := tools/eqcheck/prepare.py
define run_equivalence
set -e; folder=$$(realpath -m $(1)); rm -rf "$$folder"; mkdir -p "$$folder/inputs"; \
gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
    $(addprefix -I ,$(RTL_INCLUDES)) --findings "$$folder/inputs/ref.findings" -o "$$folder/inputs/ref.v" $(RTL_FILES); \
python3 $(EQ_PREPARE) --folder "$$folder" --netlist $(2) --top $(TOP) $(if $(3),--stages $(3)) \
    --remove $(SCAN_OUTPUTS) --clock $(CLOCK_PORTS) --constant $(SCAN_HOLD) \
    --lib $(CELL_LIBS) $(MACRO_LIBS) --ignore $(PHYSICAL_CELLS) --threads $(EQ_THREADS) --wall $(EQ_WALL_S); \
cd "$$folder" && eqcheck --config job.yaml
endef

# Simulator: scan shift through a gate-level netlist, and the reset check from an unknown state
SCAN_SIMULATOR = poppy sim --seed 1 -nospecify
run_reset_xcheck = poppy sim --seed 1 -nospecify $(addprefix -v ,$(BENCH_MODELS)) $(RTL_FILES) $(RESET_XCHECK_BENCH) --top reset_xcheck_tb
